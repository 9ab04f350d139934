=========================================
ATVD analog TV demodulator: design review
=========================================

1 Findings of the plan review
=============================

The plan was reviewed before design work, against the requirements, for
ordinary operation, limits, errors and mode changes, and its budgets were
recomputed. Each finding below gives the failing case, its severity, the fix
that the design takes, its status and the test or run that covers it.
Top-level testbench runs are named test=NAME, and the unit testbenches by
their make target.

====  ========  ==========================================  ==========================================  =========  ================================
no.   severity  failing case                                fix                                         status     covered by
====  ========  ==========================================  ==========================================  =========  ================================
R1    high      FM sound demodulated at 48 ksps. An A2      CIC by 25 to 540 ksps, channel filter by 2  fixed      sound model (THD+N -73.9 to
                carrier at 50 kHz deviation is about        to 270 ksps with its delay line in the                 -76.2 dB at full deviation with
                130 kHz wide, and a 50 kHz step is 6.5 rad  carrier's SRAM, discriminator at 270 ksps,             a 15 kHz tone), unit_sound,
                per sample at 48 ksps, so the               then the 8/45 resampler to 48 kHz                      test=standards (standard_bg)
                discriminator wraps and every FM standard
                fails
R2    high      The LMS error settles on the sound          The estimator cancels the sound carrier in  see case   estimator model, test=standards
                carrier. In centred B/G the main sound      its error by comparing two picture levels   1          (mirror_bg)
                carrier (+2.75 MHz) sits on the picture     on each line (second review, case 1)
                carrier's mirror, and E[y^2] = 0 gives a
                weight that injects a -13 dB image
R3    high      No rate matching to clk_vid and clk_aud.    A word inside a sync tip is skipped above   fixed      test=ppm (CVBS slips in both
                At 100 ppm the CVBS FIFO drifts 2,700       80 words or repeated below 48 (start                   directions), unit_fifo at
                words per second and runs empty from its    level 64), at most once per line. The                  500 ppm each way, audio trim as
                64-word start in 24 ms                      resampler's step is trimmed (at most                   in case 4
                                                            500 ppm, dead band at nominal), driven as
                                                            in case 4
R4    high      rst_n pulses while clk_adc is stopped. The  rst_n alone clears both sides of every      fixed      test=chip_reset_adc_stopped
                read pointer clears, the write pointer      FIFO, pointers and pointer synchronizers               (power-up with clk_adc held
                keeps its old value, and old words are      included, asynchronously. Valid loss and               still), unit_fifo, Murphi
                read again. At power-up with clk_adc still  soft resets only hold                                  write-pipeline model. The
                the pointers are unknown                                                                           four-state run with clk_adc held
                                                                                                                   through reset (check-xprop)
                                                                                                                   passes, but it cannot tell the
                                                                                                                   fix from a synchronous
                                                                                                                   write-pointer reset
R5    high      The clock restarts before valid returns,    Capture is blocked at the D input of the    fixed      test=valid_glitch, unit_fifo,
                or valid glitches for 2 ns with the clock   adc_valid register by the domain reset                 Murphi write-pipeline model
                running. A delayed FIFO-path reset still    itself. Enable and pointer stop one
                reads run, so junk is captured and          registered stage after assertion and run
                written, and two good samples are dropped   from the domain's own release edge
                after the release
R6    high      In scan shift the eight regional clk_dsp    The test_mode mux sits at each copy's       fixed      scan shift simulation
                reset copies are chain flops, and a 0       output, and the copies stay off the                    (check-scan-shift, all 11 chains
                shifted through one resets about 750 flops  chains. rst_n is timed to the reset pins               bit for bit on the final netlist
                and wipes the chain                         in the scan SDC                                        of r06, two-state and shift
                                                                                                                   only) and the sign-off slack
                                                                                                                   check of r06, recovery and
                                                                                                                   removal met in scan mode
R7    medium    The resampler emits frames unevenly.        The first strobe fires a fixed delay        fixed      test=restart (clk_aud latency
                Taking the strobe phase from the first      (160 + 3 cycles) after the first frame is              367 against 512, no missed or
                frame underflows on most restarts, and a    visible, covering the longest gap and the              repeated strobe)
                fixed 256-cycle wait is really longer       synchronizers. The latency is derived from
                                                            the final sound chain
R8    high      A 64-sample window (4.74 us) is longer      32 samples after the detected edge (18 to   fixed but  unit_frontend (every window
                than the 4.7 us sync tip, and equalizing    49, L porch 80 to 111), ending inside the   one line   against the flat range of its
                pulses are 2.35 us, so half a window sits   flat tip of every standard, gated by        per lock   line), unit_frontend_flat,
                at blanking                                 level. Equalizing and broad-pulse lines     open       test=standards (vertical). The
                                                            are skipped once a broad pulse has been                first equalizing line after lock
                                                            seen. The estimator keeps 8 lines of 30                is a listed miss (block
                                                            capture samples per buffer                             specification, section 2.5)
R9    medium    Random clk_adc stops overlap an audio       Budgets are handshake plus first-sample     fixed      test=restart schedule (block
                restart wait about 1.5 times per run, and   wait plus start delay. clk_adc stops last              specification, section 9.7)
                a stop over about 13 us there pushes the    at most 2 us and lie outside the
                clk_aud latency past 512                    512-cycle windows after each clk_vid and
                                                            clk_aud valid return
R10   medium    7,000 scan flops of 63.5 um2 take 0.44 mm2  The outline at RTL freeze comes from the    fixed      first synthesis (89,207 cells at
                alone, so with 25,000 logic cells a 2.0 by  scan-inserted netlist's area. The planned              32 taps), first placement run,
                1.25 mm die is at 54 to 56%                 size is corrected to the synthesized                   floorplan check script. The
                                                            figure, and NYQ_TAPS is set to 24, the                 ceiling of 172,000 cells is met
                                                            value nearest 32,000 cells                             (85,957 cells in r10, 88,842 in
                                                                                                                   r11, 89,239 in r12)
R11   medium    Goals of 26.9 and 53.9 Msps allowed empty   Goals at 27.0 and 54.0, counted over whole  fixed      test=workload (54.0015 and
                clk_vid cycles and refused samples, and     own-clock cycles. Uncertainties 1.112 and              27.0000 Msps), SDC check at
                1.111 and 2.441 ns are below 3% of 37.037   2.442 ns                                               sign-off
                and 81.380 ns
R12   medium    The 512x32 sync-tip buffers take 6.4 to     Read registers at the macro pins. Both      fixed      r11, routed, slow corner
                6.5 ns clock-to-output at the slow corner,  access figures are stated                              with the 1.12 capacitance
                not 5.3, leaving about 0.8 ns                                                                      corner: read paths +1.019 ns
                                                                                                                   (6.73 ns clock-to-output with
                                                                                                                   the derate, one sram_out buffer,
                                                                                                                   the macro clock 0.12 ns later
                                                                                                                   than the register's)
R13   low       Gating the 13.5 Msps units once per slot    Clock gates only on sample and delay-line   fixed      round-trip assertion in the
                would stall their 8-cycle time sharing and  registers. Lanes and the carrier loop run              carrier-loop unit testbench
                the 9-cycle carrier loop                    on the free clock                                      (unit_video, 8 cycles)
====  ========  ==========================================  ==========================================  =========  ================================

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
for the plan. Their fixes and status are listed below.

====  ========  ==========================================  ==========================================  =========  ================================
case  severity  failing case                                fix                                         status     covered by
====  ========  ==========================================  ==========================================  =========  ================================
1     high      Subtracting the sound carrier also          Release 1.0 weighted the level difference   fixed in   lms-e1 (make unit_frontend_lms):
                removes the image. The first sound mixer's  of the two tip ranges by the other range's  1.1, one   the nine 1.0 cases pass at -45.8
                window average is S + r conj(P), so         picture amplitude, which holds only on the  case       to -70.6 dB, 12 of 14 new cases
                subtracting it leaves no error term for     exact mirror. Release 1.1 forms the error   open       pass the run's -44.4 dB limit,
                any residual r and the weight never moves   line by line, turns the porch sum back by              and the 3.9 kHz case (-43.3 dB)
                                                            the picture's measured turn, notches the               meets -40 dB. A2 FM at 50 kHz
                                                            second carrier and keeps only lines that               deviation with a -100 kHz offset
                                                            pass a phase test (block specification,                reaches -36.5 dB, a listed miss.
                                                            section 3.2)                                           test=standards, test=signals
                                                                                                                   (mirror_bg), tb_lms_corners
2     high      The carrier loop locks at a multiple of     A frequency detector measures the phase     fixed      carrier-loop model (starts from
                the line frequency. At 15.625 kHz error     slope across each window and corrects the              0, 3 kHz, -5 kHz and +-1, +2, +3
                the phase turns once per line and only      integrator until the residual is well                  and -4 line frequencies lock
                about 20 degrees inside the window, so the  below half the line frequency                          within 26 lines), test=signals
                error sums to zero while the carrier                                                               (vertical, one line
                rotates                                                                                            frequency off, compared word for
                                                                                                                   word with the model)
3     high      The dsp soft reset clears a FIFO write      The soft reset is wrapped in a synchronous  fixed      unit_fifo (reset control and
                enable asynchronously near an edge while    quiesce. FIFO enables, pointer steps and               FIFO benches: no FIFO enable or
                the pointer still steps, so a stale word    updates of surviving registers stop before             pointer step under dsp_quiesce),
                becomes a sample, or a binary pointer       the reset asserts and stay stopped until               test=resets. The physical margin
                jumps                                       after its release                                      rests on recovery and removal
                                                                                                                   timing of the routed design
4     high      The audio trim never acts. With output      The trim is driven by the time from a       fixed      unit_trim (rule and audio FIFO
                starting on one stored frame the fill only  frame's write to its read in clk_dsp                   benches), test=trim (clk_aud
                alternates between 0 and 1, which the dead  cycles, averaged over the resampler's                  8,000 ppm slow, AUD_TRIM rises
                band must include. At 200 ppm a read finds  8-frame pattern, with the dead band                    once per block to 368), sound
                the FIFO empty after about 93 ms and        centred on the start delay                             model at +-200 ppm over 1 s
                clicks every 104 ms                                                                                without underflow. The
                                                                                                                   unit_sound trim runs hid a fault
                                                                                                                   of the RTL resync (block
                                                                                                                   specification, section 10.4),
                                                                                                                   and test=ppm checks continuity
                                                                                                                   only
5     high      A domain reset zeroes a captured ADC        The data and overrange capture registers    fixed      Murphi write-pipeline model,
                sample. After a stop the pending write      take no domain reset and hold until the                which must catch the variant
                stores zero and steps the pointer, so a     pending write is done                                  with cleared data registers,
                sample is lost while the count still                                                               unit_fifo (ADC FIFO bench
                matches                                                                                            compares sample values)
====  ========  ==========================================  ==========================================  =========  ================================

4 Release 1.1 changes
=====================

The estimator, the training window, the level-step case and the layout of
release 1.1 were worked through the same kinds of cases against the model, the unit
benches and the sign-off. The cases that failed are listed below.

====  ========  ==========================================  ==========================================  =========  ================================
case  severity  failing case                                fix                                         status     covered by
====  ========  ==========================================  ==========================================  =========  ================================
E1    medium    STANDARD written as L 81 samples into a     The interface gives the rule as the first   fixed      test=standards (L written 5.2 us
                locked line, without a soft reset, comes    70 samples of the line, and the testbench              into the line, AGC step within
                after the new L window opens at 80, so      writes L 5.2 us into the line                          the line)
                that line has no L window and the AGC
                does not step within two lines
E2    medium    The first equalizing line after each lock   None. Holding the training until the first  open       unit_frontend_flat (16 windows),
                is not skipped, because the skip starts     broad pulse would delay carrier lock by                unit_frontend_rtl (5 window-flat
                with the first broad pulse, and its window  about 20 ms                                            assertions), listed miss
                runs 4 to 7 samples onto the pulse's
                trailing edge
E3    medium    A2 FM at 50 kHz deviation with a -100 kHz   Three attempts (radial term once and 1.5    open       lms-e1, listed miss
                tuner offset lies 50 to 150 kHz from the    times, a zero that follows the offset)
                fixed zero, which weakens it by only 4 to   missed -40 dB
                10 dB, and the image stays at -36.5 dB
E4    low       The pin placer follows the logic, so the    The 1.1 place stage takes every pin shape   fixed      frozen check of r11 (pins and
                rebuilt 1.1 layout moved 55 pins and        of the 1.0 layout from eco/pins_1_0.tcl                pin order against the rebuilt
                changed the order of 42 against 1.0                                                                1.0 database)
E5    high      Synthesis recodes the phase detector's      The register keeps its binary code and the  fixed      rtl in r12 (three passes) and
                level register one-hot under its own name   bit a flop with a power-up value of 0                  rel-r12, 7 of 7 items
                and replaces the resampler's address bit 7  (specification section 7.9)
                by a constant, so the rtl check pairs
                flops of another meaning and fails 37
                registers and 2 macro inputs
E6    medium    The eco stage read the nominal SPEF and     The eco stage reads corner copies of the    fixed      slack in r12, +0.296 ns
                repaired no setup, so an estimator path     SPEF and repairs setup with a 0.10 ns
                read +0.302 ns in the flow and -0.323 ns    margin
                at sign-off
E7    medium    In B/G with LMS_ENABLE high, FM sound       None yet. The weight noise must stay under  open       trace-bg, unit_video_tip, listed
                makes each estimator update noisy, the      about 150 LSBs at the first step size                  miss
                weight folds the FM carrier onto the
                picture carrier, and the tip code wanders
                over 10 to 20. Without sound the weight
                drifts from zero.
====  ========  ==========================================  ==========================================  =========  ================================
