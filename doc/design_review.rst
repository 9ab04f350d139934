=========================================
ATVD analog TV demodulator: design review
=========================================

1 Findings of the plan review
=============================

The plan was reviewed before design work, against the requirements, for
ordinary operation, limits, errors and mode changes, and its budgets were
recomputed. Each finding below gives the failing case, its severity, the fix
that the design takes and the test or run that covers it. Testbench runs are
named by their test name.

====  ========  ============================================  ============================================  ================================
no.   severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ================================
R1    high      FM sound demodulated at 48 ksps. An A2        CIC by 25 to 540 ksps, channel filter by 2    sound model (THD+N -73.9 to
                carrier at 50 kHz deviation is about 130 kHz  to 270 ksps with its delay line in the        -76.2 dB at full deviation with a
                wide, and a 50 kHz step is 6.5 rad per        carrier's SRAM, discriminator at 270 ksps,    15 kHz tone), sound unit
                sample at 48 ksps, so the discriminator       then the 8/45 resampler to 48 kHz             testbench, test=standards
                wraps and every FM standard fails
R2    high      The LMS error settles on the sound carrier.   The estimator cancels the sound carrier in    estimator model, test=standards
                In centred B/G the main sound carrier         its error by comparing two picture levels     (B/G with an unmodulated sound
                (+2.75 MHz) sits on the picture carrier's     on each line, as set out in the second        carrier on the mirror and a known
                mirror, and E[y^2] = 0 gives a weight that    review, case 1                                imbalance)
                injects a -13 dB image
R3    high      No rate matching to clk_vid and clk_aud. At   A word inside a sync tip is skipped above     test=ppm (CVBS slips, trim
                100 ppm the CVBS FIFO drifts 2,700 words per  80 words or repeated below 48 (start level    sign), sound model FIFO timing
                second and runs empty from its 64-word start  64), at most once per line. The resampler's   study for the audio trim
                in 24 ms                                      step is trimmed (at most 500 ppm, dead band
                                                              at nominal), driven as in case 4 below
R4    high      rst_n pulses while clk_adc is stopped. The    rst_n alone clears both sides of every        test=chip_reset_adc_stopped,
                read pointer clears, the write pointer keeps  FIFO, pointers and pointer synchronizers      four-state simulation with
                its old value, and old words are read again.  included, asynchronously. Valid loss and      clk_adc held still through reset
                At power-up with clk_adc still the pointers   soft resets only hold
                are unknown
R5    high      The clock restarts before valid returns, or   Capture is blocked at the D input of the      test=valid_glitch, Murphi
                valid glitches for 2 ns with the clock        adc_valid register by the domain reset        write-pipeline model
                running. A delayed FIFO-path reset still      itself. Enable and pointer stop one
                reads run, so junk is captured and written,   registered stage after assertion and run
                and two good samples are dropped after the    from the domain's own release edge
                release
R6    high      In scan shift the eight regional clk_dsp      The test_mode mux sits at each copy's         scan shift simulation,
                reset copies are chain flops, and a 0         output, and the copies stay off the           recovery and removal report in
                shifted through one resets about 750 flops    chains. rst_n is timed to the reset pins in   scan mode
                and wipes the chain                           the scan SDC
R7    medium    The resampler emits frames unevenly. Taking   The first strobe fires a fixed delay after    test=restart
                the strobe phase from the first frame         the first frame is visible, covering the      (bench_restart_aud_latency at
                underflows on most restarts, and a fixed      longest gap and the synchronizers. The        most 512, no missed or repeated
                256-cycle wait is really longer               latency is derived from the final sound       strobe)
                                                              chain
R8    high      A 64-sample window (4.74 us) is longer than   At most 48 samples inside the flat tip        model, test=standards (output
                the 4.7 us sync tip, and equalizing pulses    after the detected edge, gated by level.      and weights against the model on
                are 2.35 us, so half a window sits at         Equalizing and broad-pulse lines are          normal, equalizing and
                blanking                                      skipped. The estimator keeps 8 lines of 30    broad-pulse lines). Open: the
                                                              capture samples per buffer                    window end passes the flat tip
                                                                                                            in the model (block
                                                                                                            specification, section 2.5)
R9    medium    Random clk_adc stops overlap an audio         Budgets are handshake plus first-sample       test=restart schedule (block
                restart wait about 1.5 times per run, and a   wait plus start delay. clk_adc stops last     specification, section 9.7)
                stop over about 13 us there pushes the        at most 2 us and lie outside the 512-cycle
                clk_aud latency past 512                      windows after each clk_vid and clk_aud
                                                              valid return
R10   medium    7,000 scan flops of 63.5 um2 take 0.44 mm2    Cell area about 0.72 mm2, die about 2.06 by   first synthesis and scan
                alone, so with 25,000 logic cells a           1.29 mm. The outline at RTL freeze comes      insertion, floorplan check
                2.0 by 1.25 mm die is at 54 to 56%            from the scan-inserted netlist's area         script at RTL freeze. Open: the
                                                                                                            first full synthesis has 88,879
                                                                                                            cells, above the ceiling of
                                                                                                            64,000 (block specification,
                                                                                                            section 2.3)
R11   medium    Goals of 26.9 and 53.9 Msps allowed empty     Goals at 27.0 and 54.0, counted over whole    test=workload against the
                clk_vid cycles and refused samples, and       own-clock cycles. Uncertainties 1.112 and     goals, SDC check at sign-off
                1.111 and 2.441 ns are below 3% of 37.037     2.442 ns
                and 81.380 ns
R12   medium    The 512x32 sync-tip buffers take 6.4 to       Read registers at the macro pins. Both        placed timing of the sync-tip
                6.5 ns clock-to-output at the slow corner,    access figures are stated                     buffer read paths
                not 5.3, leaving about 0.8 ns
R13   low       Gating the 13.5 Msps units once per slot      Clock gates only on sample and delay-line     carrier-loop round-trip
                would stall their 8-cycle time sharing and    registers. Lanes and the carrier loop run     assertion in the testbench
                the 9-cycle carrier loop                      on the free clock
====  ========  ============================================  ============================================  ================================

2 Points not adopted
====================

Three points of the plan review were not adopted. They are listed with the
reason.

============================================  ==============================================================
point                                         reason
============================================  ==============================================================
lock the cell count at 32,000                 The locked count is a ceiling at twice the estimate, because
                                              synthesis settings alone move the count by half. The size is
                                              met by setting NYQ_TAPS nearest 32,000 cells, and every run
                                              records the count.
lock insertion delay and skew as sign-off     The sign-off figures count one level's registers and not the
goals                                         macros' clock pins. The project's clock report measures both
                                              per domain, macro pins included, at the slow corner, and a
                                              miss fails the sign-off make target.
lock the asynchronous inputs as crossings     Crossing entries name the implementation's instances, so they
                                              belong in the project's sign-off configuration, which lists
                                              rst_n, the three valid flags and the register-port inputs.
============================================  ==============================================================

3 Second review
===============

A second review worked five cases through the corrected plan. All five held
for the plan, and the design takes the fixes below.

====  ========  ============================================  ============================================  ================================
case  severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ================================
1     high      Subtracting the sound carrier also removes    The estimator separates the sound carrier     estimator model (exact mirror:
                the image. The first sound mixer's window     from the image by their different             about -45 dB image from three
                average is S + r conj(P), so subtracting it   dependence on picture level. It forms the     starting weights), test=standards
                leaves no error term for any residual r and   moment y[n]^2 - y[n-1] y[n+1] on the sync     (case mirror_bg). Open: a sound
                the weight never moves                        tip and on the back porch, and weights each   carrier 3 kHz off the mirror
                                                              by the other range's picture amplitude, so    leaves -18.9 dB (A2 FM) and
                                                              the sound carrier term cancels and the        -33.5 dB in the model
                                                              image term remains
2     high      The carrier loop locks at a multiple of the   A frequency detector measures the phase       carrier-loop model (offsets of
                line frequency. At 15.625 kHz error the       slope across each window and corrects the     one to four line frequencies and
                phase turns once per line and only about 20   integrator until the residual is well below   steps of one and two lock within
                degrees inside the window, so the error sums  half the line frequency                       26 lines, within 7 Hz),
                to zero while the carrier rotates                                                           test=standards (starting offsets
                                                                                                            of one and several line
                                                                                                            frequencies)
3     high      The dsp soft reset clears a FIFO write        The soft reset is wrapped in a synchronous    test=resets (dsp soft reset in
                enable asynchronously near an edge while the  quiesce. FIFO enables, pointer steps and      mid-traffic), Murphi FIFO model,
                pointer still steps, so a stale word becomes  updates of surviving registers stop before    testbench assertion that no FIFO
                a sample, or a binary pointer jumps           the reset asserts and stay stopped until      enable or pointer step occurs
                                                              after its release                             under dsp_quiesce
4     high      The audio trim never acts. With output        The trim is driven by the time from a         sound model FIFO timing study
                starting on one stored frame the fill only    frame's write to its read in clk_dsp          (1 s at nominal and at 200 ppm
                alternates between 0 and 1, which the dead    cycles, averaged over the resampler's         each way, no underflow), sound
                band must include. At 200 ppm a read finds    8-frame pattern, with the dead band centred   unit trim runs against the model,
                the FIFO empty after about 93 ms and clicks   on the value set by the start delay           test=ppm (trim sign and audio
                every 104 ms                                                                                continuity)
5     high      A domain reset zeroes a captured ADC sample.  The data and overrange capture registers      test=restart (sample values
                After a stop the pending write stores zero    take no domain reset and hold until the       compared, not only counted),
                and steps the pointer, so a sample is lost    pending write is done                         test=valid_glitch, Murphi
                while the count still matches                                                               write-pipeline model, which
                                                                                                            must catch the variant with
                                                                                                            cleared data registers
====  ========  ============================================  ============================================  ================================

The audio trim acts over tens of milliseconds, so its long-term behaviour is
covered by the sound model, while the RTL runs cover the mechanism and its
direction. The CVBS fill leaves its band within about 1.5 ms at 200 ppm, so
the ppm run covers the CVBS slips directly if it runs that long.
