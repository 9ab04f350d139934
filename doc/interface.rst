=====================================
ATVD analog TV demodulator: interface
=====================================

1 Ports
=======

The block has four clock inputs, one asynchronous chip reset, a valid flag for
each stoppable clock and five interfaces. Budgets count from the mean clock
arrival at the port registers, every port is driven by sg13g2_buf_2 and loaded
with 15 fF, and the minimum input and output delay is 0.0 ns. The ports are
listed in the following table. A reset value applies while the logic behind
the port is in reset.

===============  =====  ===  ========  ======  ===================  ==============
port             width  dir  clock     side    budget (ns)          reset value
===============  =====  ===  ========  ======  ===================  ==============
clk_dsp          1      in   -         north   -                    -
clk_adc          1      in   -         west    -                    -
clk_vid          1      in   -         east    -                    -
clk_aud          1      in   -         east    -                    -
rst_n            1      in   async     north   max-delay to first   -
                                                stage
valid_clk_adc    1      in   async     north   max-delay to first   -
                                                stage
valid_clk_vid    1      in   async     north   max-delay to first   -
                                                stage
valid_clk_aud    1      in   async     north   max-delay to first   -
                                                stage
adc_i            12     in   clk_adc   west    input 8.3            -
adc_q            12     in   clk_adc   west    input 8.3            -
adc_valid        1      in   clk_adc   west    input 8.3            -
adc_ovr          1      in   clk_adc   west    input 8.3            -
agc_gain         10     out  clk_dsp   west    output 4.3           0x200 (512)
agc_strobe       1      out  clk_dsp   west    output 4.3           0
reg_addr         8      in   bundled   north   17.39 to capture     -
reg_wdata        16     in   bundled   north   17.39 to capture     -
reg_write        1      in   bundled   north   17.39 to capture     -
reg_req          1      in   async     north   max-delay to first   -
                                                stage
reg_rdata        16     out  clk_dsp   north   8.695 from register  0x0000
reg_ack          1      out  clk_dsp   north   8.695 from register  0
cvbs_data        10     out  clk_vid   east    output 14.8          0
cvbs_valid       1      out  clk_vid   east    output 14.8          0
cvbs_sync        1      out  clk_vid   east    output 14.8          0
aud_ch1          16     out  clk_aud   east    output 40.7          0
aud_ch2          16     out  clk_aud   east    output 40.7          0
aud_strobe       1      out  clk_aud   east    output 40.7          0
test_mode        1      in   static    north   case analysis        -
scan_en          1      in   static    north   case analysis        -
scan_in_dsp      8      in   tester    north   input 10.0 (scan)    -
scan_out_dsp     8      out  tester    north   output 10.0 (scan)   chain end
scan_in_adc      1      in   tester    west    input 10.0 (scan)    -
scan_out_adc     1      out  tester    west    output 10.0 (scan)   chain end
scan_in_vid      1      in   tester    east    input 10.0 (scan)    -
scan_out_vid     1      out  tester    east    output 10.0 (scan)   chain end
scan_in_aud      1      in   tester    east    input 10.0 (scan)    -
scan_out_aud     1      out  tester    east    output 10.0 (scan)   chain end
===============  =====  ===  ========  ======  ===================  ==============

The ADC and AGC pins sit on the west side north of the keep-out, the CVBS pins
in the lower half of the east side and the audio pins in its upper half. The
clk_adc, clk_vid and clk_aud pins sit beside their data. rst_n is active low.
A valid flag is high while its clock runs. adc_i, adc_q, aud_ch1 and aud_ch2
are signed two's complement, and agc_gain and cvbs_data are unsigned. The
scan outputs are driven 0 until scan insertion and then carry the last flop of
their chain, which has no defined value in functional mode. NYQ_TAPS (a
multiple of 8 from 24 to 48, set to 24) is the only parameter of the block.

2 Registers
===========

2.1 Register map
----------------

The registers are 16 bits wide at 8-bit addresses. Unused addresses read 0 and
ignore writes, and every access is acknowledged. The access types are RW (read
and write), RO (read only, writes ignored) and RC (read, and cleared by a
write of any value). A read never clears a register. The register file is
reset by rst_n only, so a soft reset of any domain leaves it as it is. The map
is given below.


=====  ============  ======  ===========  ==============================================
addr   name          access  reset        content
=====  ============  ======  ===========  ==============================================
0x00   ID            RO      0xA7D1       block identifier
0x01   CONTROL       RW      0x0F00       soft resets, standard, enables (section 2.2)
0x02   STATUS        RO      0x0000       run and lock status (section 2.3)
0x03   ADC_DROP      RC      0x0000       ADC samples refused because the ADC FIFO
                                          was full
0x04   CVBS_DROP     RC      0x0000       CVBS words discarded while the clk_vid side
                                          is in reset or the FIFO is full
0x05   AUD_DROP      RC      0x0000       audio frames discarded while the clk_aud side
                                          is in reset or the FIFO is full
0x06   CVBS_SLIP     RC      0x0000       CVBS words repeated or skipped by vid_out
0x07   ADC_OVR       RC      0x0000       samples read from the ADC FIFO with the
                                          overrange bit set
0x08   CARRIER_FREQ  RO      0x0000       carrier loop frequency offset, top 16 bits
                                          of the integrator, signed
0x09   IQ_WEIGHT_RE  RO      0x0000       real part of the corrector weight, signed
0x0A   IQ_WEIGHT_IM  RO      0x0000       imaginary part of the corrector weight,
                                          signed
0x0B   AGC_LEVEL     RO      0x0200       [9:0] current agc_gain, [15:10] 0
0x0C   DC_I          RO      0x0000       DC estimate of I, fe_dc scale, signed
0x0D   DC_Q          RO      0x0000       DC estimate of Q, fe_dc scale, signed
0x0E   AUD_TRIM      RO      0x0000       resampler trim, signed
0x0F   LINE_COUNT    RO      0x0000       line starts of the sync detector since the
                                          chip reset, one per line, locked or not and
                                          whether or not a sync is found, wrapping
=====  ============  ======  ===========  ==============================================

The RC counters are 16 bits and saturate at 0xFFFF. When a write and an
increment fall in the same clk_dsp cycle, the clear applies and the increment
of that cycle is kept, so the counter reads 1. A read returns the value that
the register holds in the cycle before edge 3 of the transfer (section 3.1),
and an increment at edge 3 is seen by the next read. ADC_DROP and CVBS_SLIP
count events of another clock domain, and a read made after that traffic has
been idle for 16 clk_dsp cycles returns the exact count. A sample refused at
the last clk_adc edge before the clock stops is counted at the first edge
after it restarts.

CARRIER_FREQ is the top 16 bits of the carrier loop's 24-bit integrator, one
LSB being 3.219 Hz (four LSBs of the 0.8047 Hz NCO word). IQ_WEIGHT_RE and
IQ_WEIGHT_IM are Q15 (w = value / 2^15) and stay within plus or minus 1/2.
DC_I and DC_Q are the applied DC estimates on the fe_dc scale (ADC code times
8). AUD_TRIM is the resampler trim, 1.356 ppm per LSB within plus or minus
368, and a positive value lowers the frame rate. CARRIER_FREQ, IQ_WEIGHT_RE,
IQ_WEIGHT_IM, AGC_LEVEL, DC_I and DC_Q show surviving state and keep their
values through a dsp soft reset.

IQ_WEIGHT_RE and IQ_WEIGHT_IM show the estimator's latest weight word, which
changes at each weight load. The corrector applies that word 480 of its input
samples later (about 9 us at 54 Msps), so the registers lead the applied
weight by that interval. A dsp soft reset inside the interval cancels the
application, and the corrector then keeps its previous weight until the next
load, while the registers already show the new word.

2.2 CONTROL
-----------

CONTROL holds the four soft resets, the standard and the enables. Its fields
are listed in this table.

=======  ===============  ======  =====================================================
bits     field            reset   function
=======  ===============  ======  =====================================================
0        SOFT_RESET_DSP   0       write 1 to reset the clk_dsp datapath, clears itself
1        SOFT_RESET_ADC   0       level, 1 holds the clk_adc domain in reset
2        SOFT_RESET_VID   0       level, 1 holds the clk_vid domain in reset
3        SOFT_RESET_AUD   0       level, 1 holds the clk_aud domain in reset
6:4      STANDARD         0       0 B/G, 1 D/K, 2 I, 3 L, 4 M/N, 5 to 7 treated as B/G
7        -                0       reads 0
8        LMS_ENABLE       1       0 freezes the corrector weight
9        CARRIER_ENABLE   1       0 holds the carrier loop integrator
10       AGC_ENABLE       1       0 holds agc_gain and stops agc_strobe
11       SOUND_ENABLE     1       0 stops the sound input, so no frames are written
15:12    -                0       read 0
=======  ===============  ======  =====================================================

SOFT_RESET_DSP reads 1 from the write until it clears itself. A write of 1
while a sequence runs, the cycle of the self-clear included, leaves the bit at
1, so a further sequence follows, counting its cycle 0 from cycle 11 of the
running one (block specification, section 9.5). STANDARD reads back as
written, and the reserved codes run as B/G. A stoppable domain stays in reset
while its soft reset bit or its valid flag holds it. The standard is read by
the units continuously. A change of STANDARD is best written together with
SOFT_RESET_DSP, so that the datapath restarts under the new standard, while
the surviving loop state is kept.

A change of STANDARD written without SOFT_RESET_DSP keeps the sync detector's
lock and line position. From its next sample the detector uses the training
window and level rule of the new standard, but the sync threshold and porch
bound that it set at the last line start from the old standard's rule stay in
force until the next line start. When L replaces a negative-modulation
standard in the first 70 samples (13.5 Msps) of a locked line, the L training
window of that line (positions 80 to 111) therefore takes every sample above
the old porch bound (a quarter of the line's peak envelope), which a back
porch at 0.75 of the sync-tip amplitude exceeds, and the AGC steps toward the
L target before that line ends.

2.3 STATUS
----------

STATUS shows the state of the domains and loops. Every bit is synchronized to
clk_dsp on its own. ADC_RUN, VID_RUN and AUD_RUN pass two clk_dsp stages, so a
read shows the domain reset as it stood 2 to 3 cycles before edge 3 of the
transfer (section 3.1). The fields are listed below.

=====  ============  =====================================================
bits   field         meaning
=====  ============  =====================================================
0      ADC_RUN       clk_adc domain out of reset
1      VID_RUN       clk_vid domain out of reset
2      AUD_RUN       clk_aud domain out of reset
3      DSP_RESET     dsp soft reset in progress, from the write until
                     dsp_quiesce falls
4      SYNC_LOCK     sync detector locked (8 lines with a hit, lost
                     after 16 without)
5      CARRIER_LOCK  carrier loop in its tracking mode
6      LMS_ACTIVE    estimate running or weight load pending
15:7   -             read 0
=====  ============  =====================================================

The lock criteria are given in the block specification (sections 2.5 and
3.1).

3 Register port
===============

3.1 Protocol
------------

The register port is a four-phase request and acknowledge handshake with
bundled data. reg_req is synchronized into clk_dsp by two stages, and the
port and the register file run on clk_dsp. A transfer goes as follows.

1. The host drives reg_addr, reg_write (1 write, 0 read) and, for a write,
   reg_wdata, and raises reg_req no earlier than those values are stable at
   the pins.
2. The block captures the request two edges after the first edge that
   samples reg_req high (edge 0). It performs the access at edge 3, where a
   write updates its register and a read loads reg_rdata, and it raises
   reg_ack at edge 4. A write leaves reg_rdata unchanged.
3. The host keeps reg_addr, reg_write and reg_wdata stable until it sees
   reg_ack high, then takes reg_rdata and lowers reg_req.
4. The block lowers reg_ack at the second edge after the first edge that
   samples reg_req low. reg_rdata holds until the next read loads it.
5. The host starts the next transfer only after it sees reg_ack low.

reg_ack therefore rises within five clk_dsp periods after reg_req rises at the
pin and falls within three periods after reg_req falls, one period more in
each case when the first synchronizer stage resolves late.

3.2 Timing
----------

The bundled inputs (reg_addr, reg_wdata, reg_write) must reach their capture
flops within two clk_dsp periods (17.39 ns) of reaching the pins. reg_rdata
and reg_ack leave registers and reach the pins within one clk_dsp period
(8.695 ns), so reg_rdata is settled at the pins whenever reg_ack is seen high
there.

3.3 Reset
---------

The port and the register file are reset by rst_n only. While the port is in
reset, reg_ack stays low and no request is taken. The port leaves reset at the
third clk_dsp edge after rst_n rises, and the fourth edge is the first that
can sample reg_req (edge 0 of section 3.1). A transfer cut by rst_n is
abandoned. If reg_req is still high after the release, the port serves it as
a new transfer, performs the access at the seventh edge after rst_n rises and
raises reg_ack at the eighth, one edge later in each case when the first
stage of the reset synchronizer resolves late. A write cut by rst_n therefore
lands once more after the reset. A dsp soft reset and the domain resets do not
touch the port.

4 ADC interface
===============

The ADC delivers one complex sample at every rising clk_adc edge at which
adc_valid is high. adc_i and adc_q are 12-bit signed samples, and adc_ovr marks
a sample at which the ADC was over range. All four arrive at most 8.3 ns after
the edge, counted from the mean clock arrival, and are held until the edge.

A sample is taken at every edge at which adc_valid is high and the clk_adc
domain is out of reset. adc_valid may stay high in every cycle. While the
domain is in reset adc_valid is ignored. The domain leaves reset at the second
rising clk_adc edge after its last reset source is removed, so the first
sample after valid_clk_adc rises can be taken at the third edge. A sample is
written into the ADC FIFO at the clk_adc edge after its capture. A sample
taken at the last edge before a stop is kept with its value and written at
the first edge after the clock restarts, once, even if the domain is still in
reset then.

A sample arriving while the ADC FIFO (256 entries) is full is refused and
counted in ADC_DROP. The write side judges this by its copy of the read
pointer, which after a stop still holds its value from before the stop, so a
sample pending from before the stop can be refused and counted even if the
clk_dsp side has drained the FIFO meanwhile. The clk_dsp side reads a visible
sample in every second clk_dsp cycle, so the datapath takes at most 57.5 Msps
and the FIFO holds only a few words at 54 Msps. A faster clk_adc fills the
FIFO, and the samples it then refuses are counted in ADC_DROP. No sample is
lost inside the datapath.

5 CVBS interface
================

cvbs_data carries the composite video as a 10-bit unsigned code at one word
per clk_vid cycle. cvbs_valid is high with every word, and cvbs_sync is 1 when
the word lies in a sync tip. The sync tip is clamped to code 16, and with the
AGC settled blanking lies at code 256 and peak white at code 816. With the AGC
loop open, the codes above the tip (for L, the codes around blanking) scale
with the input level and with the Nyquist filter's gain at the picture
carrier, which is within the slope error given in the block specification
(section 2.6.1). All three outputs change only at rising clk_vid edges, except
for the asynchronous fall at reset, and they are valid at the pins within
37.037 - 14.8 = 22.2 ns of the edge, counted from the mean clock arrival.

Output starts when the CVBS FIFO holds 64 words and the first three words have
been fetched, and from then on one word leaves in every cycle. To follow
clk_vid, a word with cvbs_sync high may be skipped when the fill exceeds 80
words or repeated when it falls below 48, at most once per line. A word with
cvbs_sync low appears exactly once and in order, unless it meets a full FIFO
(section 10). If the FIFO runs empty, cvbs_valid falls, and output starts
again at 64 words with the words already fetched sent first, so no word is
lost at an underflow. While cvbs_valid is low, cvbs_data and cvbs_sync hold
the last word sent. They are 0 only during and after a clk_vid reset or rst_n,
until the first word. A dsp soft reset stops the words, and the outputs then
hold the last word sent.

While the clk_vid domain is in reset, cvbs_valid, cvbs_data and cvbs_sync are
0. After valid_clk_vid returns, the first word follows the restart handshake
and the 64-word threshold, within 512 clk_vid cycles when samples are
arriving. Words written before the reset are dropped.

6 Audio interface
=================

aud_ch1 and aud_ch2 carry one 16-bit signed audio frame at 48 kHz. aud_strobe
is a one-cycle pulse at the edge at which a new frame appears, and the frame
holds until the next strobe. In steady state the strobe comes every 256
clk_aud cycles. The outputs are valid at the pins within
81.380 - 40.7 = 40.7 ns of the edge, counted from the mean clock arrival.

With two FM carriers (A2) aud_ch1 carries carrier 0 and aud_ch2 carrier 1 as
received, and the stereo matrix is left to the system. With one carrier (I,
L) both channels carry the same audio. FM audio is scaled so that 50 kHz of
deviation (25 kHz for M/N) gives 24272, and full scale is 67.5 kHz (33.75 kHz
for M/N). While SOUND_ENABLE is low no frames are written, so the strobe stops
once the FIFO runs empty and returns by the start rule.

While the clk_aud domain is in reset aud_ch1, aud_ch2 and aud_strobe are 0.
After valid_clk_aud returns, the first strobe comes 163 clk_aud cycles (the
start delay of 160 and a strobe stage of 3) after the first new frame is
visible on the clk_aud side, within 512 clk_aud cycles when samples are
arriving. If the FIFO runs empty at a strobe time, no strobe is given and
output starts again by the same rule.

7 AGC interface
===============

agc_gain is the 10-bit unsigned IF gain word for the tuner, and a larger word
asks for more gain. It resets to 512 and moves by at most 8 codes once per
line (twice in the line of a change of STANDARD to L without SOFT_RESET_DSP,
section 2.2), and each change comes with exactly one one-cycle agc_strobe in
the clk_dsp cycle in which the new value appears. agc_strobe never pulses
without a change. Both are valid at the pins within 8.695 - 4.3 = 4.395 ns of
the clk_dsp edge, counted from the mean clock arrival. AGC_ENABLE low holds
the gain and gives no strobe. The gain is reset by rst_n only. It holds
through a dsp soft reset, in which agc_strobe can pulse up to cycle 2 of the
sequence (block specification, section 9.5) and not from cycle 3 to cycle 12.
No strobe marks the reset value, which the tuner must take after rst_n.

8 Reset and clock stop at the ports
===================================

No port accepts a transfer while the logic behind it is in reset. The
resulting port behaviour is summarized below.

=================  ===========================================================
condition          port behaviour
=================  ===========================================================
rst_n low          adc_valid ignored, cvbs_valid and aud_strobe low, reg_ack
                   low, agc_strobe low, every output at its reset value
dsp soft reset     register port works, agc_gain takes no new step, CVBS and
                   audio outputs drain and then stop until their start rules
                   are met again, cvbs_data and cvbs_sync hold the last word
clk_adc reset      adc_valid ignored, other ports unaffected
clk_vid reset      cvbs_valid, cvbs_data and cvbs_sync 0
clk_aud reset      aud_strobe, aud_ch1 and aud_ch2 0
=================  ===========================================================

9 Requests that meet
====================

Where two requests can meet on one register, FIFO entry or reset, the outcome
is fixed as listed below, or the order is stated to be free.

===============================  ===================================================
case                             outcome
===============================  ===================================================
register write and hardware      RC counter: the clear applies and the increment of
update in the same cycle         the same cycle is kept, so the counter reads 1.
                                 RO registers ignore writes. SOFT_RESET_DSP: a write
                                 of 1 in the cycle of its self-clear wins, and a
                                 further sequence follows.
read and increment at the edge   the read returns the value before the increment
that loads reg_rdata
soft-reset write during a        the access completes and is acknowledged, because
register transfer                the port is not reset. The datapath resets by the
                                 sequence of the specification's section on the dsp
                                 soft reset.
dsp soft reset while a FIFO      ADC FIFO: a read issued before dsp_quiesce rose
word is in flight                completes with its pointer step, and the word is
                                 lost with the datapath. The first word read after
                                 dsp_quiesce falls is the oldest unread entry. CVBS
                                 and audio FIFOs: a word that meets dsp_quiesce is
                                 dropped and not counted, and a write accepted
                                 before it rose is complete.
domain reset while a sample is   the sample is written exactly once with its own
captured but not yet written     value at the next clk_adc edge, whether or not the
                                 domain is in reset by then. A FIFO full by the
                                 write side's read pointer, which holds its value
                                 from before a stop, refuses it and counts it in
                                 ADC_DROP.
FIFO entry read and written      never the same entry. The read side reads only
                                 entries that the synchronized write pointer has
                                 passed, and the write side writes only entries that
                                 the synchronized read pointer has freed
two soft-reset bits written at   each domain follows its own reset rule. The order
once                             in which the domains enter and leave reset is free.
                                 A FIFO restart handshake completes once both of its
                                 sides are out of reset, because its state is
                                 cleared by rst_n only.
soft reset bit and valid flag    the domain is in reset while either holds it, and it
of one domain                    releases after both are removed
valid drop during a register     the access completes normally. Each STATUS bit
access                           shows its value before or after the change, each on
                                 its own.
valid glitch with the clock      the domain enters reset at once, no sample is taken
running                          until its release, and a pending sample is written
                                 once at the next edge
clock restart before its valid   no sample is taken and no output given until the
flag returns                     valid flag has returned and the domain is released.
                                 A sample pending from before the stop is written at
                                 the first edge of the restarted clock.
FIFO full and read side in       the word is discarded and counted once
reset together
IQ_WEIGHT_RE and IQ_WEIGHT_IM    read in two transfers, the two halves may come
read during an update            from different weight loads (order free). Each
                                 shows the estimator's latest word, not yet
                                 necessarily applied (section 2.1)
rst_n during anything            every domain enters reset at once, every FIFO is
                                 emptied on both sides, the register file takes its
                                 reset values, a register transfer is abandoned with
                                 reg_ack low, and every output takes its reset value
                                 at once. Nothing that was in flight is kept. A
                                 reg_req still high after the release is served as a
                                 new transfer.
===============================  ===================================================

10 FIFO limits
==============

The CVBS slips follow clk_vid within about 580 ppm (one word per line of 1,728
words), and the audio rate trim follows clk_aud within 499 ppm (its limit of
368). A clock further off nominal, or a clock that stops while its valid flag
stays high, drives the FIFO behind it to a limit. The outcomes are listed in
the following table, and that of a full ADC FIFO in section 4. In every case
the output returns to normal operation without a reset, and every word or
frame that never reaches the output is counted.

=================  ==================================================================
limit              outcome
=================  ==================================================================
CVBS FIFO full     A word that arrives while the FIFO holds 512 words is discarded
(clk_vid slow)     and counted in CVBS_DROP. cvbs_valid stays high in every cycle,
                   and every other word leaves once and in order, apart from the
                   slips of section 5, so the output misses exactly the words
                   counted in CVBS_DROP. Once clk_vid is back within 580 ppm, the
                   skips lower the fill by about one word per line, so the fill
                   returns to its band about 430 lines (28 ms) after the FIFO was
                   full, with no gap in the output.
CVBS FIFO empty    cvbs_valid falls and output starts again at 64 words with the
(clk_vid fast)     words already fetched sent first, as in section 5. No word is
                   lost or repeated and CVBS_DROP does not count. The underflow
                   recurs while clk_vid stays fast, and from the first start after
                   clk_vid is back within 580 ppm the output runs without a gap.
audio FIFO full    A frame that arrives while the FIFO holds 256 frames is discarded
(clk_aud slow)     and counted in AUD_DROP. aud_strobe keeps its spacing of 256
                   cycles, and the 256 frames held leave first, in order and each
                   once, followed by the frames written once space is free. The
                   trim measures at reads, so it takes no step while clk_aud is
                   stopped. At nominal clk_aud it reaches its limit of 368 after
                   the first block of eight reads, which drains about 24 frames a
                   second, so the output lags by up to 5.3 ms for about 10 s. A
                   faster clk_aud drains the FIFO sooner.
audio FIFO empty   No strobe is given when the FIFO is empty at a strobe time, and
(clk_aud fast)     output starts again by the start rule of section 6. No frame is
                   lost or repeated and AUD_DROP does not count. The underflow
                   recurs while clk_aud stays fast, and from the first strobe after
                   clk_aud is back within 499 ppm a strobe comes every 256 cycles.
=================  ==================================================================
