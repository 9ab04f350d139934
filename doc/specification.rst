===============================================
ATVD analog TV demodulator: block specification
===============================================

1 Design
========

The ``atvd`` block demodulates one analog TV channel of the B/G, D/K, I, L or
M/N standard from the zero-IF I/Q samples of the tuner's ADC. It delivers
composite video (CVBS) at 27 Msps on its own clock and two audio channels at
48 kHz on the audio clock, and it drives the tuner's IF gain. The block is one
flat level in IHP SG13G2 with four mutually asynchronous clock domains and
seven SRAM macros.

All signal processing runs in clk_dsp. The three stoppable domains hold only
their side of a FIFO and their port registers, so the main work of the block
around the datapath is reset distribution and the stop and restart of those
three clocks without losing or repeating a sample.

1.1 Clocks
----------

The four clocks enter on their own pins and the block generates no clock.
Rate changes inside a domain use clock enables and clock gates only. The
clocks and the specification's setup uncertainty (3% of each period) are
listed below.

========  ==============  ==========  ===========  ===========  ===============
clock     source          frequency   period (ns)  setup unc.   stops
                                                   (ns)
========  ==============  ==========  ===========  ===========  ===============
clk_dsp   system PLL      115 MHz     8.695        0.261        never
clk_adc   sampling PLL    54 MHz      18.518       0.556        every retune
clk_vid   video decoder   27 MHz      37.037       1.112        video standby
clk_aud   audio PLL       12.288 MHz  81.380       2.442        relock
========  ==============  ==========  ===========  ===========  ===============

Hold uncertainty is 0.05 ns on every clock. Timing is signed off at
slow_1p08V_125C for setup and hold and at fast_1p32V_m40C for hold, with 5%
OCV derates. The SRAM fast views are characterised at -55 C, and how they
pair with the -40 C cell corner is recorded with the first timing run.

1.2 Standards
-------------

The standard is selected by the STANDARD field of CONTROL. The tuner centres
the channel on DC, so the picture carrier lies at a standard-dependent offset,
which the nominal NCO frequency removes. The sound mixers work after the
carrier mixer, where the picture carrier is at DC, so each sound carrier sits
at its standard spacing. Every mixer turns by a 24-bit phase word
round(f / 13.5 MHz x 2^24). The standards are listed below.

=====  ========  =====  ==========  =========  =========  =========  =====  ===========
code   standard  lines  picture     picture    carrier 0  carrier 1  sound  de-emphasis
                        modulation  offset     (MHz)      (MHz)
                                    (MHz)
=====  ========  =====  ==========  =========  =========  =========  =====  ===========
0      B/G       625    negative    -2.75      5.5        5.7421875  FM     50 us
1      D/K       625    negative    -2.75      6.5        6.2578125  FM     50 us
2      I         625    negative    -2.75      6.0        6.0        FM     50 us
3      L         625    positive    -2.75      6.5        6.5        AM     none
4      M/N       525    negative    -1.75      4.5        4.724212   FM     75 us
=====  ========  =====  ==========  =========  =========  =========  =====  ===========

The picture carrier lies 1.25 MHz above the lower channel edge in every
standard, so its offset from the channel centre is 1.25 MHz less half the
channel width. That gives -2.75 MHz on the 8 MHz raster and -1.75 MHz for M/N
on the 6 MHz raster. B on a 7 MHz VHF raster would need -2.25 MHz, but
STANDARD has one code for B/G, and the B/G mirror case assumes the 8 MHz
raster. Codes 5 to 7 are reserved and run as B/G. A line holds 864 samples at
13.5 Msps (858 for M/N). With two FM carriers (A2) carrier 0 feeds aud_ch1
and carrier 1 feeds aud_ch2, and the stereo matrix and the pilot are left to
the system. D/K uses the A2 second carrier at 6.2578125 MHz, because STANDARD
has one D/K code. The mono standards (I and L) run both sound mixers on their
one carrier, so both channels carry the same audio. Pre-emphasis is defined
for FM only, so L has no de-emphasis and removes the carrier level instead.

2 Signal processing
===================

2.1 Data flow and the slot rule
-------------------------------

Samples flow from west to east. The front end takes one complex sample in
every clk_dsp cycle in which the ADC FIFO offers one, and there is no
back-pressure in the datapath. At 54 Msps the FIFO offers a sample in
54 / 115 = 47% of the clk_dsp cycles, 2 or 3 cycles apart. Two half-band
stages decimate to 27 Msps and then to 13.5 Msps.

After the second half-band stage a two-entry skid buffer issues the 13.5 Msps
stream as slots. Consecutive slot_valid pulses are at least 8 clk_dsp cycles
apart, and every 13.5 Msps unit accepts a new sample 8 cycles after the
previous one. The mean slot spacing is 115 / 13.5 = 8.52 cycles, which leaves
6% of the slot capacity as margin against clk_adc running fast and against the
read jitter of the ADC FIFO, which the skid buffer absorbs.

The ADC FIFO read side is paced to every second clk_dsp cycle. Four ADC
samples make one slot, so slots can never come closer than 8 cycles, and the
datapath takes at most 57.5 Msps. A clk_adc faster than that fills the ADC
FIFO, and every sample that the full FIFO refuses is counted in ADC_DROP. The
skid buffer therefore cannot overflow. The few words that collect during the
11 cycles of a dsp soft reset are read at the paced rate afterwards.

Every unit has a fixed latency from its input valid to its output valid, and
loop updates take effect at sample-defined points. The output sequence is
therefore a function of the input sample sequence alone, and the reference
model is bit-exact. The only exceptions are the audio rate trim (section 5.2)
and the moment at which a dsp soft reset cuts the stream (section 9.5).

2.2 Streams
-----------

Every stream between units is a one-cycle ``<name>_valid`` pulse with data,
registered at the producer's output. All samples are signed two's complement
unless stated. The streams and their word widths are given in this table.

===========  ===============================  ==================  =====================
stream       producer to consumer             rate                format
===========  ===============================  ==================  =====================
fe_in        ADC FIFO read side to dc_remove  up to 1 per cycle   i, q s12, ovr 1 bit
fe_dc        dc_remove to iq_correct          up to 1 per cycle   i, q s16
fe_iq        iq_correct to half-band 1        up to 1 per cycle   i, q s16
hb1          half-band 1 to half-band 2       27 Msps mean        i, q s16
hb2          half-band 2 to skid buffer       13.5 Msps mean      i, q s16
slot         skid buffer to sync_detect,      13.5 Msps, pulses   i, q s16 (pre-mixer)
             synctip_store, carrier_loop      8 or more apart
sync flags   sync_detect to carrier_loop,     one set per slot    window, line_start,
             synctip_store, iq_lms                                skip_line, capture,
                                                                  capture_last, level_ok
bb           carrier_loop to nyquist_filter,  1 per slot          i, q s16, picture
             sound_path                                           carrier at DC, window,
                                                                  line_start
vid          nyquist_filter to if_agc,        1 per slot          s16 real, window,
             synctip_clamp                                        line_start
clamp        synctip_clamp to interp2         1 per slot          s16 real (code x 32),
                                                                  sync
cvbs_wr      interp2 to CVBS FIFO write side  2 per slot          data u10, sync 1 bit
aud_wr       audio_resampler to audio FIFO    48 kHz mean         ch1, ch2 s16
===========  ===============================  ==================  =====================

The sync flags are registered and valid exactly 3 cycles after slot_valid.
They enter the carrier loop and the estimator only, and the window and
line-start flags travel on with the bb stream and, delayed to the Nyquist
filter's group delay, with the vid stream.
The window flag marks a carrier training sample, line_start the first sample
of a line and skip_line a line that is not used. The capture flags mark the
estimator's two sample ranges and the last sample of each, and level_ok a
sample that passed the level check (section 2.5).

A full-scale ADC code (plus or minus 2047) maps to plus or minus 16376 on fe_dc
and the complex streams after it, because the input is shifted left by 3 and
every filter on them has a DC gain of 1 to within rounding. Rounding is half
up (add half an LSB, then shift arithmetically) unless a unit's model states
otherwise.

2.3 Units
---------

The units are listed below with their latency from input valid to output valid
where it is fixed, the first cell estimate made before the RTL and, where a
unit has been synthesized on its own, the count of that quick synthesis (Yosys
synth, dfflibmap and abc on the typical library, without buffering, macros as
black boxes). These counts are estimates, and the synthesis of the block
replaces both columns.

===================  ===========================  ===================  =======  ==========
unit                 modules                      latency (cycles)     first    unit
                                                                       cells    synthesis
===================  ===========================  ===================  =======  ==========
ADC capture          adc_capture                  1 capture, 1 write   300
two-clock FIFO (3x)  cdc_fifo, sram_2p            pointer sync 2       750
DC removal           dc_remove                    1                    600      1,444
I/Q corrector        iq_correct                   5                    2,400    7,187
decimator            halfband_dec (2x)            5 each, from the     4,500    12,044
                                                  odd input
skid buffer          slot_buffer                  2 at least           -        256
sync detector        sync_detect                  flags 3 after slot   900      4,133
sync-tip store, LMS  synctip_store, iq_lms        section 3.2          2,600    9,893
carrier loop         carrier_loop (nco, cmixer,   bb 4 after slot,     4,000    10,081
                     phase_detect, pi_filter,     round trip 8
                     freq_detect)
Nyquist filter       nyquist_filter               15                   7,000    9,766 at
                                                                                24 taps
IF AGC               if_agc                       4 after the 32nd     800      589
                                                  window sample
sync-tip clamp       synctip_clamp                3                    500      1,136
interpolator         interp2                      13 and 14            1,500    2,535
sound path           sound_path                   section 4            7,000    18,265
CVBS output          vid_out                      -                    300
audio output         aud_out                      -                    250
register port, file  reg_port, reg_file           4 cycles to ack      1,800
resets, gates        reset_ctrl, sync_reset,      -                    150
                     sync_bit, clock_gate
total                                                                  35,350   76,633 for
                                                                                the units
                                                                                above
===================  ===========================  ===================  =======  ==========

The size parameter is NYQ_TAPS, a multiple of 8 from 24 to 48, and it is set
to 24. Each group of 8 taps adds one multiply lane of two multipliers and 256
delay-line flops, and the taps are time-shared over the 8-cycle slot, so
throughput is the same at every tap count. A tap count outside that set stops
elaboration, because the filter then instantiates a module named
nyq_taps_not_a_multiple_of_8_from_24_to_48, which does not exist.

NYQ_TAPS takes the value whose synthesized block comes nearest the planned
32,000 cells. The first synthesis of the block at 32 taps (netlist 7d93bb94)
gave 89,207 cells and 11,121 flops, and a group of 8 taps costs about 2,960
cells (the Nyquist filter alone gives 9,766, 12,766, 15,726 and 18,643 cells
at 24, 32, 40 and 48 taps in make unit_video_cells). A lane's pair of 16 x 12
multipliers takes about 2,400 of those cells. Every tap count therefore lies
far above the plan, and 24 comes nearest. The planned size is corrected to the
synthesized figure, and the design is neither padded nor cut to meet it. The
synthesized count at 24 taps is kept in the run records, and the outline of
section 7.1 is derived from it. The planned size was 86,000 cells, the
first synthesis at 24 taps, for release 1.0 (85,957 cells in run r10). The
estimator of release 1.1 (section 3.2) adds 2,885 cells (88,842 in run
r11), and the synthesis rules of section 7.9 another 397, so the planned size
was corrected to 89,200 cells (89,239 in run r12). The L sound zero of the
sync detector and the carrier loop's level and error rules (sections 2.5 and
3.1) add about 790 cells, and the estimator's quiet-line rule 186 (90,217
in run r15). The frequency detector's image zeros and pull-back with their
two-stage multipliers (section 3.1.3) add 12,379 (102,596 in the synthesis of
run r16), the registered partial products of the zero multipliers 775, and
the lock test over four windows with the zeros of section 3.1.3 another
1,379, so the planned size is now 104,800 cells (104,750 in the synthesis of
run r19). The ceiling of 172,000 cells is met by every release.
Of the other large units, the carrier loop spends about 5,000 cells on the
mixer's four multipliers.

Every multiplier is pipelined over two stages (the coefficient split into a
signed upper part and an unsigned lower part, so the second stage adds at
most 24 bits), no adder is wider than 24 bits in one cycle, and every SRAM
read port feeds a register with no logic between them. The frequency
detector's zeros and pull-back are the exception: their 21 x 12 product
pairs add 28 bits in the second stage, the zero that takes a result rounds
and subtracts it in the same cycle, and the pull-back is scaled in a 41-bit
sum (section 3.1.3). The zeros' two product pairs register the four partial
products in the first stage and sum them in the second. Pure delay-line
registers carry no reset. Loop, control and status registers do.

After any reset, a chip reset or a dsp soft reset that leaves the delay lines
holding old data, every unit's output depends only on samples taken after the
reset. Only the surviving state of section 3.4 is exempt, because it is meant
to be. The delay lines take no reset, so each unit holds back the outputs
whose taps still reach older samples, and the model drops the same outputs.
The outputs held back are listed below.

===============  ======================  ===========================================
unit             outputs held back       reason
===============  ======================  ===========================================
halfband_dec     11 in each stage        23-tap delay line without reset
nyquist_filter   NYQ_TAPS - 1 samples    delay line of NYQ_TAPS samples
interp2          15 samples (30 words)   delay line of 16 samples
CIC decimator    3 outputs per carrier   comb delays without reset
                 (75 bb samples)
channel filter,  none                    taps older than the reset read as zero
resampler
synctip_store    none                    a buffer counts as filled only when every
                                         word was written after the reset
other units      none                    registers read only under a valid that
                                         takes the reset
===============  ======================  ===========================================

The first slot after a reset therefore comes after the 70th input of
iq_correct, and slot k (counted from 0) after input 4k + 69. The sound mixer
phase steps one cycle after each sample, so a sample in the first cycle
after a reset meets the phase word of the selected standard and not the reset
value of the word register. The timing of the first audio frame after a reset
is derived in section 4.6. No unknown value reaches an output port or a
surviving register once reset has acted.

2.4 Front end
-------------

The ADC FIFO read side issues fe_in whenever the FIFO holds a word, at most in
every second cycle (section 2.1).

DC removal shifts the s12 input left by 3 to the s16 scale and subtracts a DC
estimate from a leaky integrator that runs at the block rate. Each block of
256 samples gives a rounded mean, (sum + 128) >> 8, and a 24-bit accumulator
steps by mean - (acc >> 8). The estimate acc >> 8 of one block applies from
the last sample of the next block, so the time constant is 65,536 samples
(1.2 ms at 54 Msps) and no adder exceeds 24 bits. The output cannot leave s16,
because both terms lie in the shifted s12 range, so no saturation is built.
The latency is 1 cycle.

Until the estimate has settled, an ADC offset d beats with the picture carrier
in the sync detector's envelope and can break the sync tip into short pulses.
The first SYNC_LOCK comes about 10 lines after the remaining offset
d exp(-t / 1.2 ms) has fallen below a fifth of the peak carrier a, so up to
19 ln(5d / a) lines (and for an offset near a / 5 about 3 lines) later than
without it, and the estimator's weight is free in that time. On B/G with its
A2 sound and no imbalance, offsets of 100 to 300 codes moved the weight to
2,000 to 3,500 LSBs (about -20 dB), and with a carrier of 1024 codes it stayed
within 328 LSBs only from line 102 (200 codes) or 162 (300 codes) on
(tests/unit/frontend/offset_settling.py, the front-end model from reset).

The I/Q corrector forms y = x + w conj(x), where w is the Q15 weight pair
(IQ_WEIGHT_RE, IQ_WEIGHT_IM, w = value / 2^15). Each of the four products is
floor-shifted by 8 before the sum, the sum is rounded half up by the remaining
7 bits and added to the delayed input, and the result saturates to s16. The
latency is 5 cycles. A new weight applies from a counted input sample (a
10-bit count from reset), so the model stays bit-exact (section 3.2).

Both half-band stages use one 23-tap filter from a Kaiser window (beta 6.5),
quantized to Q15 with a DC gain of exactly 1. The centre tap is 1/2, the other
even offsets are zero, and the odd offsets are given in the following table
with the signed-digit exponents from which each coefficient is built.

==========  ======  ===============================
tap offset  Q15     signed digits (exponents)
==========  ======  ===============================
+-1         10174   +13 +11 -6 -1
+-3         -2773   -12 +10 +8 +6 -4 -2 -0
+-5         1089    +10 +6 +0
+-7         -387    -9 +7 -2 +0
+-9         98      +7 -5 +1
+-11        -9      -3 -0
==========  ======  ===============================

Each digit term of each pair sum is kept to 2^-6 of an LSB (floor), the terms
and the centre tap are summed in 24 bits, and the total is rounded half up by
6 bits and saturated to s16. The polyphase delay lines hold 12 odd and 6 even
samples per rail and take no reset. The passband ripple
is 0.004 dB up to 4.1 MHz at 27 Msps and the stopband rejection is 67 dB from
9.4 MHz, which passes the sound carriers up to +4 MHz (D/K) and the vestige
down to -4 MHz. Each stage gives one output on every second input, 5 cycles
after the odd input.

The skid buffer holds two entries and issues one when at least 8 cycles have
passed since the last issue. With the paced FIFO reads it cannot find both
entries full.

2.5 Sync detection and training window
---------------------------------------

The sync detector works on an envelope, the sum of the last 8 powers
((i >> 4)^2 + (q >> 4)^2) >> 3 of the slot stream. For L the powers are
those of f = (16 x[n] + (3 - 16j) x[n-1]) / 32 (floor), where
x = (i >> 4) + j (q >> 4), taken one sample late. This is a zero on the L
sound carrier at +3.75 MHz. The thresholds come from the envelope peak and
floor of the previous line, and for L from its floor and the blanking level.
Positions on a line count
in slot samples from the detected leading edge (position 0, the line_start
flag), which lies 13 samples (0.96 us) after the 50% point of the sync edge at
the ADC because of the half-band delay and the envelope average. The
thresholds and sample ranges are listed below.

=============================  =================================  ====================
quantity                       negative modulation                L (positive)
=============================  =================================  ====================
sync threshold                 peak x 49/64 (0.875 amplitude)     floor + (blanking -
                                                                  floor) / 2
porch bound                    peak x 3/8 (0.61 amplitude)        as sync threshold
carrier training window        positions 18 to 49, sync tip       80 to 111, porch
estimator capture, level 1     28 to 42 (M/N 20 to 34), sync tip  14 to 28, sync
estimator capture, level 2     109 to 123 (M/N 101 to 115),       95 to 109, porch
                               back porch
=============================  =================================  ====================

The training window holds 32 samples (2.4 us), exactly the samples that the
AGC and the clamp average, and it must lie inside the flat part of the sync
tip. It is gated by level. For L, whose modulation is positive, it lies on the
back porch, because the sync tip carries almost no carrier.

Without the zero the L sound carrier alone would fill the L sync tip. It is
amplitude modulated, and at 0.316 of the peak carrier and 80% its amplitude
changes by up to 0.316 x 0.8 x 2 pi f x 64 us from one line to the next (0.30
of the peak carrier at 3 kHz). At 15 kHz its power changes by up to 0.09 of
the peak carrier power within one 4.7 us sync pulse, against about 0.1 for the
blanking level. A threshold taken from the levels of the previous line, or of
the same line, therefore cannot separate the tip from the porch while the
sound is in the envelope. The zero passes the picture carrier with a gain of
1.0, so the L envelope keeps the scale of the others, and it leaves 0.010 of
the sound carrier's amplitude against the picture's (0.031 at a tuner offset
of 105 kHz). The L floor is then the picture's own sync level.

The L threshold lies halfway between the floor and the blanking level, which
is the envelope 24 samples after the end of each line sync (a pulse of 48 to
80 samples), on the back porch. A threshold taken from the line's peak would
follow the picture: 1/16 of the peak power lies just below the blanking
power after a line with white but near the floor after a blank line, and the
8-sample envelope crosses the two about 6 samples apart on the sync edge.
Every line after such a change would then fall outside the 4-sample hit range
of a locked detector, which does not move position 0 by more than one sample,
and 16 such lines would drop the lock after each vertical interval. Until the
first line sync has been measured, and again once 16 lines in a row have
missed, the threshold is the floor plus 1/16 of the line's spread, which lies
below the blanking level for every picture, so the first line syncs are found
as before. The zero's output is 13 bits wide and
enters the envelope one sample late, so that its adders do not lie ahead of
the squaring multiplier. This places the L position 0 about one sample later
than it would be otherwise.

The window is placed by the flat range of the training level in the slot
stream, which includes the delay of the half-band filters and the placement of
position 0 by the envelope. A sample counts as flat when its carrier lies
within 2% in level and 2 degrees in phase of the sync tip (for L, of the
blanking level). The flat range is the first run of at least 8 such samples
from position -12 (for L from 20, which passes over the front porch ahead of
the sync), so that a short flat stretch in the ringing of an edge does not
count. The ranges below come from make unit_frontend_flat
(tests/unit/frontend/flat_tip.py), which runs the model front end on the model
stimulus across both vertical intervals of a frame, with the line edge at four
phases of the slot grid. The video is flat grey for negative modulation and
colour bars for L, whose white step at the start of the active line is the
worst case for the porch. Each line is measured on a copy of its signal
without sound, noise, imbalance or DC, at the positions that the detector
found on the signal with them. The range given is flat on every line of that
type.

========  ==========  =====  ==============  ===========  ===============
standard  line        lines  flat range      windows      window
                             (every line)
========  ==========  =====  ==============  ===========  ===============
B/G       normal      388    -1 to 53        380          18 to 49
B/G       equalizing  40     -1 to 22        4            18 to 28
B/G       broad       20     -1 to 359       0            skipped
D/K       normal      384    -1 to 54        376          18 to 49
D/K       equalizing  40     -1 to 23        4            18 to 29
D/K       broad       20     -1 to 360       0            skipped
I         normal      388    -2 to 54        380          18 to 49
I         equalizing  40     -3 to 23        4            18 to 28
I         broad       20     -3 to 360       0            skipped
L         normal      380    72 to 119       372          80 to 111
L         equalizing  40     36 to 420       4            80 to 111
L         broad       20     373 to 420      0            skipped
M/N       normal      376    0 to 53         368          18 to 49
M/N       equalizing  48     -1 to 21        4            18 to 28
M/N       broad       24     -1 to 356       0            skipped
========  ==========  =====  ==============  ===========  ===============

The 50% points of a line sync lie at positions -7 to -4 and 57 to 59, 63.5
samples (4.7 us) apart, and the tip leaves the flat band about 3 to 5 samples
ahead of its trailing 50% point. The last flat position of a line sync is
therefore 53 in B/G and M/N and 54 in D/K and I. The window must end short of
53 by the edge's movement that the flywheel does not follow (it moves position
0 only for an error of 2 or more) and by a sync pulse shorter than 4.7 us (0.2
us, 2.7 samples, in the 625-line standards). It therefore ends at the fixed
position 49, 4 samples inside the flat tip, and its 32 samples start it at 18,
where the 8-sample envelope of the level gate already lies on the tip. With
the window of release 1.0 (22 to 69) the level gate, which looks at the
lagging envelope, let it run to 63 or 64, so the last 10 or 11 samples lay on
the trailing edge, down to 0.75 of the tip amplitude.

The margin is checked by the same target on short sync pulses in the model
stimulus and on line timing that drifts against the slot grid in the unit-test
signal, where the flywheel follows the edge in steps of one sample. The
results are given below, with the least distance from the last window sample
to the flat end of its line. A window 22 to 53 fails the first three cases (by
2, 1 and 1 samples).

=========================  =====  ===========  ============
case                       lines  flat end     least margin
=========================  =====  ===========  ============
B/G, sync 4.5 us           50     51 to 52     2
M/N, sync 4.6 us           50     52 to 53     3
B/G, line timing +300 ppm  170    52 to 55     3
B/G, line timing -300 ppm  170    54 to 56     5
=========================  =====  ===========  ============

The L porch is flat from 72, after the end of the sync at 59 to 60, to 119,
ahead of the white step at 137 to 138 (50% points), which rings about 18
samples (1.3 us) ahead of its 50% point. The L window lies on the flat porch
at 80 to 111, 8 samples from both ends, and both edges of the porch move with
the sync width and the picture. In the L signals of make
unit_frontend_rtl a grey picture and a ramp that starts at black leave the
porch flat well past the window.

The estimator's capture ranges (section 3.2) hold 15 samples each, and the
porch range starts 81 samples after the tip range. The leading 50% point of
the sync lies at position -7 to -4 (table above), so a slot sample at
position p shows the signal about p + 5.5 samples after that point. At
standard timing the 625-line burst ends 7.85 us after it (position 100) and
the active line starts at 10.5 us (position 136), and the 525-line burst
ends at 7.8 us (position 100) and the active line starts at 9.4 us (position
121). The 625-line porch range, 109 to 123, therefore starts 9 samples after
the burst and ends 13 samples ahead of the active line. The 525-line porch
is short, and its range, 101 to 115, fills it with 1 sample to spare after
the burst and 6 ahead of the active line. L has no burst on its porch, and its
range, 95 to 109, ends 6 samples before the flat porch does ahead of a white
step. The tip ranges end 11 (28 to 42) and 19 (20 to 34) samples inside the
flat tip. The level check of a capture sample reads the envelope, which holds
the 8 samples before it, so it cannot see a picture that starts within the
last samples of a range, and the ranges keep that distance from the active
line. For negative modulation a porch sample passes when its envelope lies
between the porch bound and the sync threshold. The bound of 3/8 of the peak
(0.61 of the tip amplitude) lies below the blanking level (about 0.75 of the
tip amplitude) and above a picture brighter than about 20% of white. For L a
porch sample passes when its envelope lies at or above the sync threshold,
because an L picture is never darker than the porch and the line extremes give
no upper level that holds for every picture.

Equalizing pulses are flat only to position 21 to 23 and cannot hold a window,
and broad pulses cover the L window at sync level. Both are skipped as
described below, with two exceptions. For L the detector does not skip every
equalizing line (4 of 40 in the runs above), but there the window lies on the
blanking level after the pulse, which is flat from 34, so such a line trains
like a normal one. For negative modulation, in the first vertical interval
after lock, before the detector has seen a broad pulse, a line that starts
with an equalizing pulse and follows a line without one is not skipped. Its
window opens at 18 and the level gate closes it at 27 to 29, so 4 to 7 of its
10 to 12 samples lie on the trailing edge of the pulse (the equalizing rows
above). This happens at most once per lock, in the field whose equalizing
pulses begin at a line start rather than at mid-line, when that field's
interval is the first after lock. Such a window holds at most five
frequency-detector products and fewer than 32 samples, so the AGC and the
clamp take no reference from it, and the carrier loop takes no level, step or
mode decision from it (section 3.1.4). Its only effect is, when the loop
already tracks, proportional and integral terms from 10 to 12 samples.

Pulses are measured between threshold crossings. A width of 48 to 80 samples
is a line sync, 16 to 47 an equalizing pulse and 160 or more a broad pulse,
and shorter pulses are ignored. A line sync whose edge lies within 4 samples
of position 0 is a hit, and an error of 2 or more moves the flywheel by one
sample. Eight lines with a hit lock the detector (SYNC_LOCK), and 16 lines
without one unlock it. With the standard's sound carriers and an I/Q image,
beats in the envelope can break the tip on some lines, so the first
SYNC_LOCK can come up to 13 lines later. While unlocked, a line sync moves position 0 onto its
edge. A line is skipped (skip_line) when the detector is unlocked, when the
previous line carried a pulse other than a line sync, or from 306 lines (625)
or 255 lines (525) after the last broad pulse until the next one. Once a
broad pulse has been seen, equalizing and broad-pulse lines are therefore
never used.

Every flag refers to the state left by the samples before it. The detector
works through each sample in the 8 cycles of its slot, and the next sample
reads the state in its own second cycle, 9 cycles after the first at the
earliest, so nothing is bypassed.

2.6 Video path
--------------

The video path turns the bb stream into CVBS words in three units, the
Nyquist filter, the sync-tip clamp and the interpolator, with the IF AGC
(section 3.3) reading the Nyquist filter's output.

2.6.1 Nyquist filter
^^^^^^^^^^^^^^^^^^^^

The Nyquist filter forms the real video from the bb stream as
vid[n] = sum(h_re[k] i[n-k] - h_im[k] q[n-k]) over NYQ_TAPS complex taps. The
taps are conjugate-symmetric, h[N-1-k] = conj(h[k]), so the response has linear
phase with a group delay of (NYQ_TAPS - 1) / 2 samples. They are a weighted
least-squares fit to the response below, in which the slope makes the two
sidebands of the vestigial region add to a flat response and the gain of 2 in
the single-sideband region gives unity gain for the video. The stopbands have
weight 5.

===================  ==============  =====================================
region               response        band
===================  ==============  =====================================
lower stopband       0               below -1.75 MHz
Nyquist slope        1 + f/0.75 MHz  -0.75 to +0.75 MHz
passband             2               0.75 MHz to the passband edge
upper stopband       0               from the stopband edge
===================  ==============  =====================================

Three coefficient sets serve the standards. B/G passes to 4.8 MHz and stops
from 5.4 MHz. D/K, I and L pass to 5.0 MHz and stop from 5.8 MHz, which also
covers NICAM at 5.85 MHz. M/N passes to 3.9 MHz and stops from 4.4 MHz. The
upper stopband rejects the sound carriers and the lower one the adjacent
channel. The taps are quantized to 12 bits with 11 fraction bits. The figures
of the quantized sets, as the table generator reports them for every tap
count, are given below. The slope error is the largest deviation of the
summed vestigial response from 1, and the sound rejection is given at 5.5 and
5.742 MHz (B/G), at 5.85, 6.0, 6.5 and 6.552 MHz (D/K, I, L) and at 4.5 MHz
(M/N).

====  =========  ========  =======  ===========  ====================
taps  set        stopband  ripple   slope error  sound rejection (dB)
====  =========  ========  =======  ===========  ====================
24    B/G        -22.5 dB  2.19 dB  0.015        35, 33
24    D/K, I, L  -26.9 dB  1.26 dB  0.010        32, 38, 41, 40
24    M/N        -20.0 dB  2.85 dB  0.020        30
32    B/G        -26.6 dB  1.23 dB  0.028        59, 45
32    D/K, I, L  -33.9 dB  0.54 dB  0.006        44, 43, 67, 54
32    M/N        -23.7 dB  1.74 dB  0.044        53
40    B/G        -31.5 dB  0.68 dB  0.030        45, 46
40    D/K, I, L  -40.6 dB  0.30 dB  0.018        59, 52, 70, 100
40    M/N        -27.6 dB  1.10 dB  0.017        43
48    B/G        -36.2 dB  0.41 dB  0.016        47, 54
48    D/K, I, L  -45.5 dB  0.19 dB  0.011        69, 57, 62, 56
48    M/N        -31.7 dB  0.67 dB  0.017        42
====  =========  ========  =======  ===========  ====================

At the chosen 24 taps the passband ripple exceeds 2 dB for B/G (2.19 dB) and
M/N (2.85 dB), because the transition from passband to sound carrier is only
0.5 to 0.6 MHz wide.

Each tap term is (i h_re - q h_im + 256) >> 9. A lane of two multipliers
handles 8 taps, one per cycle of the slot, and accumulates them in 23 bits.
The lane sums are added in two stages to 24 bits, and the output is
saturate16((sum + 2) >> 2). The generator shows that no lane and no sum can
wrap for a full-scale input with any table, so only the output saturates. The
multipliers split the coefficient into a signed upper and an unsigned lower
part of 6 bits, which keeps every adder within 24 bits. The delay line and the flag delay are clocked through a clock gate enabled by
bb_valid, while the lanes, the sequencer and the sums run on the free clock.
The output valid rises from the NYQ_TAPS-th sample after the reset, and the
window and line-start flags are delayed by NYQ_TAPS / 2 samples to follow the
group delay.

2.6.2 Levels and clamp
^^^^^^^^^^^^^^^^^^^^^^

The CVBS codes fix the sync amplitude at 240 codes. For negative modulation
the carrier is at 100% at the sync tip and 75% at blanking. For L it is at 0%
at the sync tip, 30% at blanking and 100% at peak white, which is why the
window lies on the back porch. The levels are given below. The clamp stream
carries the code times 32.

========  =====  ======  ==========================================
level     code   clamp   Nyquist output (s16)
========  =====  ======  ==========================================
sync tip  16     512     8192 (negative), 0 (L)
blanking  256    8192    6144 (negative), 2458 (L)
white     816    26112   1365 (negative, 16.7%), 8192 (L)
========  =====  ======  ==========================================

The clamp reference R is the rounded mean of the first 32 window samples of a
line. The first one is taken as it is, each later one moves R by a quarter of
the difference (rounded), and a new reference applies from the sample after
the 32nd window sample. The output is 512 + (((R - vid) 15 + 2) >> 2) for
negative modulation and 8192 + (((vid - R) 25 + 4) >> 3) for L, saturated to
s16. A clamp sample is marked sync when it lies at positions 0 to 63 of the
line (the line-start sample counts as 0) and its clamp value, before any
rounding to a code, is below 4352 (code 136, midway between sync tip and
blanking), so a CVBS word of 136 can carry the flag. The position limit keeps
colour undershoots in the picture out of the flag.

The windows open when the sync detector locks, 4 to 6 lines before the
carrier loop locks in the standard cases (7 to 11 lines with release 1.0), so
the first references are means of an unlocked carrier and lie far from the
tip. After the carrier locks, each line removes a quarter of the remaining
error, and an error of about 9,000 vid units at lock takes about 25 lines to
fall within one code (8.5 vid units).

The settling is measured by make unit_video_tip
(tests/unit/video/tip_settling.py), which runs the standard cases extended to
96 lines. The tip code of a line is the median of its CVBS codes marked sync,
rounded. A case has settled from the line after the last tip outside code 16
plus or minus 2, and it counts as not settled when a tip after line 60 lies
outside that band. Lines are counted from the start of the case, and the
carrier lock line is the line of the first sample in the tracking mode. The
B/G case with the default level and sound is standard_case("bg") in
model/gen_cases.py, and standard_bg is the strong signal with both FM carriers
at full deviation (section 10.3). The results are given below, from run
tip-e5 on the model of release 1.3 at NYQ_TAPS 24.

========  ===================  ==========  =========  ===========  ==========
standard  case                 LMS_ENABLE  lock line  lines to     tips after
                                                      settle       60
========  ===================  ==========  =========  ===========  ==========
D/K       standard_dk          1           14         23           16 to 17
M/N       standard_mn          1           15         not settled  15 to 19
I         standard_i           1           15         23           15 to 17
I         standard_i           0           15         23           15 to 17
B/G       standard_case("bg")  0           15         23           15 to 17
B/G       standard_case("bg")  1           15         not settled  12 to 20
B/G       standard_bg          0           15         43           14 to 18
B/G       standard_bg          1           15         not settled  12 to 19
========  ===================  ==========  =========  ===========  ==========

Every case with LMS_ENABLE low but standard_bg, and D/K and I with it high,
are within the band from line 23 on, and standard_bg with LMS_ENABLE low from
line 43. M/N with LMS_ENABLE high leaves it by one code after line 60.
A test case shorter than about 40 lines ends inside this settling.

B/G with LMS_ENABLE high still does not settle, although its tip codes now
wander over 10 to 20 instead of 5 to 33. In 96 lines the estimator makes ten
updates, all at the first step size (section 3.2.2). The stimulus has no
imbalance, yet the weights reach about 600 LSBs (-35 dB) in standard_bg and
750 LSBs (-33 dB) in the release 1.0 case.

A trace in the 1.1 model (run trace-bg, with scripts that are not in the
repository) found the weight to be the cause of the wander. Any weight folds
B/G's main FM carrier onto the picture carrier, which adds to the sync tip a
term in proportion to the weight, with a new phase on every line. The
tip code then varies by 0.0056 codes rms per LSB of weight in the 1.0 case
and 0.0073 in standard_bg. A fixed weight of -531-535j with LMS_ENABLE low
reproduces the wander (tips 8 to 23 and 5 to 25 after line 40), and the same
weight with the sound off leaves 15 to 17. The weight moves away from zero
because the FM sound makes each update noisy, not because of a steady bias.
At zero weight one update adds about 230 to 270 LSBs of noise, and the loop
takes back only 0.3 to 0.4 of the weight a step. With the same carriers
unmodulated the weight stays under 70 LSBs. In the 1.0 case the coherence
test passes lines whose sound term turned by up to 14 degrees between the tip
and porch ranges, and in standard_bg the magnitude path is off by 15% rms
with both carriers. D/K and I reach 290 and 684 LSBs without wander, because
their sound carriers do not fold onto the picture carrier. With every update
at the later step size the largest weights fall to 248 and 203 LSBs, and the
tips to 14 to 18 and 10 to 19. A fix must keep the weight noise under about
150 LSBs with FM sound at the first step size.

The same trace found further weaknesses, which are listed and not fixed.
With no sound at all the weight drifts from zero to 300 to 550 LSBs, because
the estimator's loop gain near zero has the wrong sign (-0.21 at 300 LSBs in
the 1.0 case). The 96 lines of the settling test never reach
the second step size, which starts after 12 updates.

With release 1.0 the tip codes of I spread from 10 to 20 with LMS_ENABLE high
and from 11 to 20 with it low. The cause is the 48-sample window of release
1.0, which the level gate let run onto the trailing edge of the sync (section
2.5). The release 1.0 model with only the window length changed gives 14 to 17
for I with LMS_ENABLE low with 32 samples from 18 or from 22, and 11 to 21
with 48 samples from 18. The clamp averages only the first 32 window samples,
but the carrier loop trains on all of them. With the long window the carrier
phase at the tip of I varied by 0.78 degrees rms from line to line, against
0.30 degrees with 32 samples, and the mean tip level at the Nyquist output
followed it with about 21 vid units (2.5 codes) per degree. These checks,
and the weights above, come from model runs outside the committed scripts and
are not part of the target.

The release 1.0 specification gave 26 lines to settle for D/K, 25 for M/N
and 23 for B/G with LMS_ENABLE low. Those figures were taken with a 32-tap
Nyquist filter, before NYQ_TAPS was set to 24, and run tip-r10-t32 (the
release 1.0 model with --taps 32) reproduces every figure of that table. For
L the tip code depends on the input level until the AGC has settled, because
the clamp holds the back porch, so L is not part of the run.

2.6.3 Interpolator
^^^^^^^^^^^^^^^^^^

The interpolator doubles the rate with a half-band filter. Its even phase is
the input delayed by 8 samples and rounded by (x + 16) >> 5, and its odd
phase is sum(((x[k] + x[15-k]) c[k] + 32) >> 6) over 8 coefficient pairs,
rounded by (acc + 512) >> 10. The coefficients (12 bits, 11 fraction bits)
are -5, 15, -34, 65, -117, 207, -400 and 1292, a least-squares fit up to
5.4 MHz that rejects the image by 49.3 dB there. Both words are limited to 0
to 1023. Each input from the 16th on gives two cvbs_wr words on consecutive
cycles, the even one first. The even word carries the sync flag of its input,
and the odd word the AND of the flags of the two samples around it.

Every CVBS word carries this sync flag, and the output side may repeat or
skip a word with the flag set (section 5.1) and never touches any other.

3 Loops
=======

3.1 Carrier loop
----------------

The carrier loop turns the pre-mixer slot stream into the bb stream, with the
picture carrier at DC and in phase (sync tip on the positive real axis). It
is a second-order phase-locked loop that updates on every training-window
sample, aided by a frequency detector that measures the phase slope across
each window. It is built from cmixer, phase_detect, freq_detect, pi_filter and
nco, and the bb stream leaves it 4 cycles after slot_valid.

3.1.1 NCO and mixer
^^^^^^^^^^^^^^^^^^^

The phase accumulator has 24 bits for one turn (0.805 Hz per LSB). Its top 10
bits address a quarter-wave table of 256 entries, 11 bits plus sign with an
amplitude of 2047, sampled at the middle of each step so that the truncation
error is centred. The mixer forms (x_i + j x_q)(cos - j sin), adds 1024 and
shifts right by 11. The frequency word is nominal + integ / 64 + 32 e, where
the nominal word of the standard is 0xCBDA13 (-2.75 MHz) or 0xDED098 for M/N
(-1.75 MHz).

3.1.2 Round trip
^^^^^^^^^^^^^^^^

The round trip from the mixer input register to the updated NCO phase is at
most 9 clk_dsp cycles. The budget and the registers that meet it are set out
below. Cycle 0 is the mixer input register, one cycle after slot_valid, and
the sync flags arrive in cycle 2 together with the mixer output.

======  ============================================  ========================================
cycle   budget                                        register
======  ============================================  ========================================
0       mixer input register                          mixer input (slot_i, slot_q)
1-2     complex multiply by the NCO's cosine and      partial products, then mixer output
        sine                                          (18 bits, rounded)
3       phase detector, sum of two normalized Q       bb output, phase error, detector
        samples                                       operands, previous normalized Q
4       proportional and integral terms               integrator
5       frequency word                                NCO frequency word
6       NCO phase accumulate (updated phase)          NCO phase
7-8     sine and cosine lookup for the next sample    quarter-wave lookup, then cosine and
                                                      sine
======  ============================================  ========================================

The cosine and sine that carry the correction from sample n are in their
register in cycle 8, which is the earliest cycle 0 of sample n+1, so the round
trip is 8 cycles against the limit of 9 and the correction applies from
sample n+1. The frequency detector runs beside the loop and acts only at the
sample after the end of a window. The round trip is asserted on every sample
in the carrier-loop unit testbench (make unit_video), because the top-level
testbench cannot see it at the ports.

3.1.3 Detectors
^^^^^^^^^^^^^^^

The loop works on normalized samples. The mixer output is shifted so that the
leading one of the level lands on bit 12, which holds the amplitude A of the
picture carrier in the window (the sync tip, or the porch for L) between 4096
and 8191 whatever the input level. The level is measured on the smoothed
samples of the frequency detector (below), which carry the picture carrier
without the sound carrier. The OR of their ones'-complement magnitudes is
collected over the window, and at the end of a full window the level moves by
the distance of its leading one from bit 9, within bits 4 to 16. The smoothed
samples are limited to plus or minus 2047, so a level more than one bit above
the current one is reached one bit per window. The level after a chip reset
is 12, and a full-scale carrier has its leading one on bit 13, so the first
full window measures every input level. That window only measures the level.

The phase error is the mean of two consecutive normalized quadrature samples,
e = floor((Q[n] + Q[n-1]) / 2), on every window sample whose predecessor is
also in the window, in the tracking mode, and zero otherwise. On a sync tip it
equals A sin(phi). The two-sample sum has its zero at half the sample rate
(6.75 MHz) and keeps the sound carriers, which lie above the picture carrier,
out of the proportional and integral terms. Its attenuation at each sound
carrier is listed below.

=========  ===================  =============
carrier    frequency (MHz)      attenuation
=========  ===================  =============
M/N        4.5, 4.724           6.0, 6.9 dB
B/G        5.5, 5.742           10.8, 12.7 dB
I          6.0                  15.2 dB
D/K        6.258, 6.5           18.8, 24.7 dB
L          6.5                  24.7 dB
=========  ===================  =============

On the L porch the AM sound reaches 1.9 times the picture carrier at its
peak, and the sum leaves 0.11 of it.

A loop that acts only in a 32-sample window of every 64 us line cannot see
whole turns made between windows. With the NCO off by k times 15.625 kHz the
phase turns k times per line, every window starts at the same phase, the
phase error sums to zero and the integrator holds the wrong frequency while
the carrier rotates once per line. The phase inside the window still moves by
22 x 2 pi k f_line / 13.5 MHz over the products of the frequency detector
(0.16 rad for k = 1). At the equilibrium of the integral path the
proportional corrections inside the window also sum to zero, so the frequency
detector reads the true frequency error of such a false lock.

The frequency detector works on the normalized samples shifted right by 3 and
limited to plus or minus 4095, so that the L sound on the porch (up to 2.9
times the carrier there) reaches its filter without clipping. Each window
sample passes a 7-tap binomial filter (1, 6, 15, 20, 15, 6, 1)/64 and then
three complex zeros of its standard, and each filtered sample from the
eleventh on forms the cross product I[n-1] Q[n] - Q[n-1] I[n] with its
predecessor. The filters run only inside the window. The products (22 in a
32-sample window) are added into a 24-bit accumulator fd that saturates at
plus or minus (2^23 - 1). A window is full when it holds 22 products. Only a
full window acts, the level at its end and the acquisition step and mode at
the next sample, when the last product has arrived, because the gains and
thresholds of section 3.1.4 hold for 22 products. A shorter window,
such as one that the level gate cuts short, ends without effect.

The sum of cross products telescopes to the phase change between the first
and last samples. A component of relative amplitude s that lies w radians per
sample from the carrier, and that the filters pass with gain h relative to
the carrier, therefore adds up to 2sh abs(sin(11 w)) rad of error at the two
ends (0.45 rad for the B/G main sound without the filters, a false reading of
up to 44 kHz). The binomial response ((1 + cos w) / 2)^3 is -65 dB at 5.5 MHz,
-36 dB at 4.5 MHz and below -90 dB at 6.0 and 6.5 MHz, but 0.27 at 2.75 MHz.

Three more kinds of component reach the filter. The mixer places an ADC
offset 2.75 MHz above the picture carrier (1.75 MHz for M/N) less the tuner
offset d, and the offset stays until the DC estimate has removed it (section
2.4). An I/Q imbalance adds images of the sound carriers below the picture
carrier (on it for the B/G main carrier, 0.24 MHz below it for the B/G
second carrier and 0.5 to 1.22 MHz below it for the others) and the picture
carrier's own image at +5.5 MHz (+3.5 MHz for M/N). A tuner offset d moves
every image by -2d against the picture carrier, so by up to 210 kHz over the
pull-in range.

Each standard has one zero on the ADC offset, zeros on the sound images that
lie 0.5 MHz or more below the picture carrier, and the rest on its sound
carriers above it, as listed below. No zero lies nearer the carrier, so the
response stays within 21% of its carrier gain over the pull-in range, and the
ADC offset, always within 105 kHz of its zero, passes at 0.0003 to 0.16 of
the carrier gain. Each zero forms z[n] - c z[n-1] with c = (re + j im) / 128,
and the gain g brings the cascade to unity at DC. The binomial sum is
multiplied by g / 2048 and carries three fraction bits through the zeros,
and the result is rounded to 12 bits and limited to plus or minus 2047 for
the product. The zeros are applied in the order listed, which keeps every
stage within 21 bits for any input. A two-stage complex multiplier serves
the gain and the three zeros in turn, from cycles 1, 3, 5 and 7 after the
sample, each result being taken two cycles after its operands, so the last
comes before the next sample's first. The multiplier's two product pairs
register their four partial products in the first stage and sum them in the
second. The cross and dot products and the pull-back below have a two-stage
product pair each.

========  =========================  ==================================  =====
standard  zeros (MHz from picture)   coefficients (re, im)               g
========  =========================  ==================================  =====
B/G       +2.75, +5.5, +5.742        (37, 123) (-107, 70) (-114, 58)     58
D/K       -0.758, +2.75, -1.0        (120, -44) (37, 123) (114, -57)     1337
I         -0.5, +2.75, +6.0          (125, -30) (37, 123) (-120, 44)     462
L         -1.0, +2.75, +6.5          (114, -57) (37, 123) (-127, 15)     234
M/N       -1.05, +1.75, +4.5         (113, -60) (88, 93) (-64, 111)      387
========  =========================  ==================================  =====

The error that the acquisition signals leave, with the image 22.8 dB below
each carrier (section 3.2.5), is the sum of 2sh abs(sin(11 w)) over the
sound carriers, their images and the picture carrier's image, read as a
frequency over the 22 products. The table below gives it with the carrier on
nominal and at the worst tuner offset within plus or minus 105 kHz, with the
L sound at its 80% peak against the porch, and the error of an ADC offset of
a fifth of the peak carrier at its worst tuner offset. The last column gives
the same two errors on nominal for the binomial filter alone. The B/G images
lie within 0.45 MHz of the carrier, where a zero would also take the
carrier, so B/G keeps the error of the binomial filter alone. On nominal the
image of the B/G main carrier lies on the picture carrier, and its FM turns
it by at most 0.26 rad in a window, which leaves up to 400 Hz more. The beats
of these images with the carrier change phase from line to line, which the
lock test of section 3.1.4 relies on.

========  ==========  =============  ==========  =======================
standard  nominal     worst tuner    ADC offset  binomial alone, nominal
          (Hz)        offset (Hz)    (Hz)        and offset (Hz)
========  ==========  =============  ==========  =======================
B/G       1,460       4,210          170         1,330 and 10,490
D/K       35          460            5,080       3,340 and 10,490
I         43          1,470          1,560       1,670 and 10,490
L         270         4,870          3,260       20,960 and 35,030
M/N       1,400       2,560          2,170       4,400 and 20,980
========  ==========  =============  ==========  =======================

In the tracking mode the proportional corrections inside the window turn the
detector's samples as well. At the equilibrium of the integral path they sum
to zero, but when the loop enters tracking off in phase, or while the
integrator recovers from the kick of a pull-in (about 1 kHz per radian
pulled in), they pull back the phase drift of the whole line since the last
window, and fd reads many times the frequency error (up to 800,000 for 6 to
8 windows after a lock taken 180 degrees off). The lock-loss test therefore
adds the pull-back to fd. The phase errors of window positions 4 to 25, which
reach the products through the filters' delay of about 5 samples, are
summed, and the sum times the last product's dot product
I[n-1] I[n] + Q[n-1] Q[n], shifted right by 12, times 201 / 4096
(32 x 2 pi / 2^24 at that shift, floor) is added to fd with saturation. The
acquisition test and step read fd alone, because no proportional term acts in
that mode.

3.1.4 Gains, modes and lock
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The integrator has 24 bits with its LSB at 2^-6 of the NCO word's LSB
(0.0126 Hz), a range of plus or minus 105.5 kHz, and it saturates. The gains
that follow from these formats are listed below, with A the normalized
amplitude (4096 to 8191) and A_f = A / 8.

=========================  ==========================  ========================
term                       definition                  value
=========================  ==========================  ========================
proportional, per sample   32 A 2 pi / 2^24            0.049 to 0.098 rad/rad
integral, per sample       A 2 pi / 2^30               2.4e-5 to 4.8e-5
integral, per line         Ki 864 / Kp                 0.42
frequency step, per        22 x 4 A_f^2 2 pi / 2^30    0.135 to 0.54
window (acquisition)
=========================  ==========================  ========================

The proportional term settles the phase inside a window with a time constant
of 10 to 20 samples, so a window spans 1.6 to 3.2 of them. A correction
acts from the next sample (section 3.1.2), and the two-sample sum adds half a
sample of delay, so the open-loop phase is -90 degrees less w radians at a
frequency of w radians per sample. At the crossover of 0.049 to 0.098 rad per
sample the phase margin is 84 to 87 degrees with the integral term, and the
gain margin is a factor of 20. The integral gain per line does not depend on
the level, because both terms scale with A. The
acquisition step is a first-order frequency loop with a gain between 0.135
and 0.54 per window, so it converges without overshoot. The two modes are
decided at the sample after every full window, on the thresholds below.

===========  ==============================================  =====================
mode         action                                          leave when
===========  ==============================================  =====================
acquire      integ += 4 fd (saturating) at the sample        abs(sum of fd over the
             after a full window, no P or I term             last 4 full windows)
                                                             < 32768, a mean below
                                                             8192 (760 to 3050 Hz)
track        P and I terms on every window sample after      abs(fd + pull-back)
             the first                                       >= 32768 for 8 full
                                                             windows in a row
                                                             (3.05 to 12.2 kHz)
===========  ==============================================  =====================

The lock test reads the mean of the last four full windows in the
acquisition mode, since a single B/G window can read up to 4.2 kHz from the
images alone (section 3.1.3), while their beats change phase from line to
line and largely cancel in the mean. The windows count from the last change
of mode. The lock threshold lies below half the line frequency (7.8 kHz) at
every level, and a false lock at one line frequency reads at least 41,900, above the
lock-loss threshold. At the lowest level the lock-loss threshold corresponds
to 12.2 kHz, above half the line frequency, so a tracking loop pushed more
than 7.8 kHz off may first settle into a false lock at one line frequency,
which then reads above the threshold and is dropped. The frequency step
enters the integrator only and at the sample after the window, a
sample-defined point, so it does not lengthen the round trip. CARRIER_LOCK reads 1 in the
tracking mode. The pull-in range is that of the integrator, plus or minus
105 kHz about the nominal carrier.

The acquisition check of make unit_video_model starts the carrier-loop model
from a carrier offset, or locks it and then steps the carrier after 40 lines.
Its test signal marks a 32-sample window on eight lines of every nine. Every
case must lock within 40 lines, stay locked, end within 100 Hz of the carrier
and hold the mean window phase within 3 degrees. The results are given below,
with the lines to lock that the 48-sample window of release 1.0 gave in the
same check.

==============  ========  ============  =============  =========  ==========  ===========
case            standard  offset (Hz)   lines to lock  release    error (Hz)  phase (deg)
                                                       1.0
==============  ========  ============  =============  =========  ==========  ===========
zero            B/G       0             4.7            4.7        -2.4        -0.03
3 kHz           B/G       3000          5.7            8.7        -3.4        -0.01
-5 kHz          D/K       -5000         6.7            6.7        -0.3        -0.29
+1 line         B/G       15625         8.7            18.7       -3.5        -0.03
-1 line         I         -15625        9.7            13.7       0.6         0.03
+3 lines        B/G       46875         11.7           18.7       -2.9        -0.03
-4 lines        D/K       -62500        12.7           19.7       0.0         -0.24
+2 lines        L         31250         10.8           18.8       0.4         -0.64
+1 line         M/N       15734         8.7            6.7        5.1         0.24
step +1 line    B/G       0, then       17.7 after     20.7       -3.1        -0.04
                          +15625        the step
step -2 lines   B/G       1000, then    18.7 after     25.7       -3.1        -0.03
                          -31250        the step
==============  ========  ============  =============  =========  ==========  ===========

Every case locks within 20 lines of its start or step. The same target also
runs the two step cases with the lock-loss threshold raised out of reach.
They then end 15,627 and 31,279 Hz off the carrier while the window phase
stays within 1.7 degrees, which is the false lock that the frequency detector
removes.

The same target runs the front end and the carrier loop together from a chip
reset on a continuous signal at the ADC with the standard's own sound
carriers (main at -13 dB, for B/G, D/K and M/N the second at -20 dB, FM with
25 kHz deviation, 12.5 kHz for M/N, and for L one AM carrier at -10 dB, 80%)
and an imbalance of -1.0 dB and -5 degrees (image at -22.8 dB), at tuner
offsets of 0, plus or minus 1.5 and plus or minus 3 kHz, with LMS_ENABLE low
and high (--image). Each case must lock within 40 lines of SYNC_LOCK, stay
locked to the end of 110 lines and end within 100 Hz. All 50 cases pass. The
results per standard are given below, in lines from SYNC_LOCK to
CARRIER_LOCK over the five offsets, with the largest final error.

========  ==========  ================  ==========
standard  LMS_ENABLE  lines to lock     error (Hz)
========  ==========  ================  ==========
B/G       low         4.1 to 9.1        18.1
B/G       high        4.1 to 9.1        3.1
D/K       low         4.1 to 6.1        4.6
D/K       high        4.1 to 6.1        1.5
I         low         4.1 to 5.1        12.0
I         high        4.1 to 5.1        1.7
L         low         4.1 to 7.1        9.0
L         high        4.1 to 7.1        1.9
M/N       low         4.1 to 5.1        13.6
M/N       high        4.1 to 5.1        8.5
========  ==========  ================  ==========

Two more runs of the same target use that signal and those rules. The
offset run (--offset) adds a constant ADC offset of 0.07 to 0.2 of the peak
carrier (up to 205 codes at 1024) from the chip reset in 26 cases without
imbalance, and in 30 more cases an offset of (+70, -70), (+100, -100) or
(+140, -140) codes appears 60 lines after the reset, on a lock held for at
least 30 lines, which must then hold to the end of 140 lines. The pull-in
run (--pull-in) takes B/G with the image and LMS_ENABLE low from -100 to
+100 kHz in 10 kHz steps, B/G without imbalance and LMS_ENABLE high from -80
to -100 kHz on a flat picture and on colour bars with field sync, and 60
drawn cases of every standard anywhere within 100 kHz, with the image and
LMS_ENABLE low or without imbalance and LMS_ENABLE high. The results are
given below.

=====================================  =====  ===============  ==========
group                                  cases  lines to lock    error (Hz)
=====================================  =====  ===============  ==========
ADC offset from the reset              26     4.1 to 6.1       4.9
ADC offset after lock                  30     held             12.5
B/G with the image, -100 to +100 kHz   21     5.1 to 17.1      26.0
B/G without imbalance, -80 to -100     10     9.1 to 13.1      1.6
kHz, flat picture and colour bars
drawn pull-in cases                    60     4.1 to 22.1      14.2
=====================================  =====  ===============  ==========

The top-level testbench starts the loop one line frequency off in its signals
run (section 10.3).

3.1.5 Reset and enable
^^^^^^^^^^^^^^^^^^^^^^

The phase accumulator, integrator, mode, window counters, level, frequency
accumulator and detector history are reset by rst_keep_n only, so lock
survives valid loss and the dsp soft reset, and none of them changes while
dsp_quiesce is high. The pipeline valids take the region reset, and the data
stages have none. With CARRIER_ENABLE low the NCO runs at the nominal word
plus the held integrator, and the P and I terms, the acquisition step and the
mode stay still, while the level and the detector sum keep running.

3.2 LMS imbalance estimator
---------------------------

The estimator trains the corrector weight w on pre-mixer slot samples, where
the picture carrier is a tone at its offset, so the carrier loop's rotation
does not enter the error and the estimator takes no signal from the carrier
loop. It uses two sample ranges of 15 samples on every good line (section
2.5), at two different picture levels (the sync tip and the back porch for
negative modulation, the sync and the porch for L). The porch range lies after
the colour burst, whose cross term with the picture would not cancel, and
ahead of the active line, whose level would bias the level difference. Each line
gives 30 words, and one sync-tip buffer holds 8 lines (240 of its 512 words)
while the estimator reads the other. A line is good when all 30 samples passed
the level check, and lines are kept in pairs of consecutive good lines.

3.2.1 Level difference
^^^^^^^^^^^^^^^^^^^^^^

A sound carrier on the mirror of the picture carrier is the difficult case.
For a centred B/G channel the main sound carrier (+2.75 MHz) lies exactly on
the mirror of the picture carrier (-2.75 MHz). A plain E[y^2] = 0 error then
settles on a weight that cancels the sound carrier and injects a -13 dB image.
Subtracting the sound carrier taken as the window average of the first sound
mixer's output does not help, because that average is S + r conj(P) and its
subtraction also removes the image, so the error no longer depends on r.

The estimator separates the sound carrier from the image by their different
dependence on picture level. After correction the window signal is
y = A e^(jwn) + B e^(-jwn), with A = a P + r conj(S) and B = a S + r conj(P),
where P is the picture carrier, S a sound carrier on its mirror, a is close to
1 and r = v + w conj(u) is the residual image of an imbalance
x = u s + v conj(s). The operator::

    q[n] = y[n]^2 - y[n-1] y[n+1]

is free of every term at twice a carrier frequency, sample by sample, and its
mean is 4 sin(w)^2 A B. With picture amplitudes p1 and p2 in the two ranges
and the same S::

    e = p2 Q(p1) - p1 Q(p2) = 4 sin(w)^2 a r (p1 - p2)(p1 p2 - |S|^2),

so the sound carrier cancels exactly, and the factor in front of r is real
and positive both for negative modulation (p1 > p2, p1 p2 > abs(S)^2) and for L
(p1 < p2, p1 p2 < abs(S)^2).

The cancellation needs the product P S, which q sees at the sum frequency, to
have the same phase in both ranges, 81 samples (6 us) apart. Release 1.0
formed e from the sums of all 8 lines and failed two of the nine convergence
cases for that reason. With the tuner off by f the product turns by
2 f x 6 us between the ranges, and an FM carrier adds its phase swing over
6 us. The convergence run of make unit_frontend_lms takes the release 1.0
error in floating point on the same windows with and without the sound
carriers, at weight 0, and gives the residual in weight units against the
useful term, as listed below.

===================  =======  =================  ====================  ==============
case                 useful   residual per       residual turn per     alias on the
                              block, mean / max  block, median /       update rate
                                                 spread
===================  =======  =================  ====================  ==============
B/G, mirror, 3 kHz   0.039    0.053 / 0.071      +0.073 / 0.014 turn   +142 Hz
B/G, A2 FM, 3 kHz    0.072    0.292 / 0.523      +0.034 / 0.313 turn   none
===================  =======  =================  ====================  ==============

In the offset case the residual is larger than the useful term and turns by
+142 Hz at the block rate (6 kHz folded on the 1,953 Hz rate of 512 us
blocks predicts +141 Hz). That is slow against the update loop, which follows
it and leaves the weight about a third of the residual away (-33.9 dB). Where
2 f is a multiple of the line frequency (f = 7,812.5 Hz) the residual does not
turn at all. In the FM case the residual is four times the useful term and its
phase is random from block to block.

3.2.2 Error of one line
^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 forms the error line by line and turns the porch sum back by the
square of the picture's own turn between the ranges. A sound carrier at the
standard's spacing from the picture keeps its frequency offset from the
picture's mirror, so after that turn its product with the picture has the same
phase in both ranges at any tuner offset. Where an FM carrier has moved its
phase all the same, the line compares only the magnitudes of its two sums,
which a carrier of constant envelope leaves in the ratio of the picture
levels.

A line can also fail the phase test while its sound carrier keeps its phase.
A range sum is about 4 sin(w)^2 a p (a S + r p), so the sound term grows with
the picture amplitude p and the imbalance term with p^2. Where the two are of
similar size, q1 and q2 differ in phase. The comparison of magnitudes then
reads zero wherever abs(a S + r p1) = abs(a S + r p2), which is a circle
through the target weight with diameter 2 abs(S) / (p1 + p2), and the loop can
settle anywhere on it. D/K at zero tuner offset is the case in point. Its main
sound carrier lies at 416 times the line frequency from the picture, so its
product with the picture (+1 MHz in the slot stream) has the same phase on
every line, does not cancel over a range and leaves a term of about 0.01 of
weight in every range sum. The circle's diameter is then about 0.011
(360 LSBs), against the limit of 328 LSBs (-40 dB).

A quiet line, whose range sums are small against its picture power, therefore
keeps the level difference at the nominal porch range when no phase test
passes. A sound term of fixed phase then cancels exactly. An FM carrier that
moved its phase leaves a term of about the line's own size, with a new phase
on every line, which the block sum and the step size average out. The quiet
test compares bit lengths only. A line is quiet when the bit length of the
largest part of its four range sums, less the bit length of its larger picture
power, plus T shift, is -3 or less. The range sums stand for a weight of about
c abs(q) 2^(T shift) / P, where P is the larger picture power and c lies
between 0.11 and 0.30 (an estimate from single-tone lines of every standard
at 0.01 of weight through the model's line error). The test is therefore always met below 0.007 of weight, never above
0.075, and typically at 0.025 (-32 dB). In make unit_frontend_lms the limits
-4, -3 and -2 pass and fail the same cases, with the D/K pictures within 153
LSBs of the target, while -1 leaves the I FM case at -23.6 dB. The limit of -3
therefore has a factor of 2 of margin on either side.

Each line is worked through in the following steps, all of them bit-exact in
the model.

1. The notch output g = (1 - cs z^-1)(1 - cc z^-1) y, with zeros on the
   nominal main sound carrier and on the chroma subcarrier and scaled down by
   4, carries the picture alone. It is formed in both ranges for j = 2 to 14.
   The powers of g give the amplitudes a1 (tip) and a2 (porch) as 15-bit roots
   under a common even exponent, and X = sum g_porch[j] conj(g_tip[j]) is the
   picture's turn from the tip range to the porch range.
2. X is scaled to a 12-bit mantissa and t = conj(X)^2 / abs(X)^2 is formed
   in Q13 by a divider that gives one quotient bit per cycle. Twice the
   picture offset and the sound spacing both make whole turns in 81 samples
   in every standard, so t carries only the tuner offset's part.
3. The samples of each range pass f = (y[n] - z y[n-1]) / 2, where z is a
   zero on the nominal second sound carrier of the standard, and q of f is
   summed over the 12 values of each range into q1 (tip) and q2 (porch). The
   zero keeps the product of the picture with the second A2 carrier, which the
   pairs of lines cancel only without tuner offset, out of the sums.
4. q1 and q2 are scaled to a common 14-bit mantissa and q2 is turned by t.
   The line is coherent when rho = q2 conj(q1) has Re rho > 0 and
   abs(Im rho) <= Re rho / 4. A flywheel step of the sync detector between
   the ranges moves the porch range by one sample, which turns the sound
   carrier's product by the sound spacing against t. A porch range one
   sample late and one sample early are therefore tried in turn, with q2
   turned back or forward by the sound spacing per sample.
5. A coherent line gives the level difference a2 q1 - a1 q2, and so does a
   quiet line that failed every phase test, with q2 at the nominal porch
   range. Any other line gives
   2 q1 (a2 abs(q1) - a1 abs(q2)) / max(abs(q1), abs(q2)), with the sizes as
   roots and their ratio from the divider. Only the projection of this term
   on q1 acts on the weight, so it counts twice.
6. The line error is shifted right by 17 + cube - shift + shift_q bits, at
   least 4, and added to the block sum, where shift and shift_q are the
   exponents of the powers and of the sums, and cube (0 to 2) compares the
   larger amplitude with 20642 and 26008. This divides the error by the cube
   of the picture amplitude and keeps eight lines within 31 bits.

A line whose powers, turn, sums or tip size are zero gives no error. At the
end of the block the sum is scaled to a 16-bit mantissa, turned by the
constant T of the standard and shifted by (T shift - mantissa shift) bits, or
2 bits fewer after the first 12 updates from a chip reset. T is
conj(F) / abs(F)^2 in Q13 with its shift, where F = H(w) H(-w) is the gain
that the zero z puts on the useful term at the picture offset w. The
update is limited to 2^26 and subtracted from the Q31 weight accumulator,
which is limited to plus or minus 1/2, and the weight word is the accumulator
shifted right by 16. The constants of the standards are listed below (Q13,
the notch constants k1 and k2 as in release 1.0).

========  ==============  ==============  =========  ============================
standard  zero z          turn T          T shift    sound spacing per sample
========  ==============  ==============  =========  ============================
B/G       1452 + 8062j    -827 + 4600j    5          -6844 + 4502j
D/K       -506 + 8176j    364 + 5864j     3          -8137 + 951j
I         0               8192            2          -7698 + 2802j
L         0               8192            2          -8137 + 951j
M/N       1519 + 8050j    -1517 + 8037j   2          -4096 + 7094j
========  ==============  ==============  =========  ============================

The notch and prefilter constants assume the picture offsets of section 1.2
and change with them.

3.2.3 Sequence and timing
^^^^^^^^^^^^^^^^^^^^^^^^^

An update computed from a buffer filled at slot k becomes due at the first
line start at or after slot k + 1700, and it applies from the I/Q corrector
input sample 4 (slot + 120) of that line, which lies after its porch range.
The 1700 slots (at least 13,600 cycles) bound the sequential computation.
It works through a buffer with one 17 x 17 multiplier over three register
stages. Ten sum registers are split into 24 low and 8 high bits, and the high
part adds the registered carry one cycle after the low part, so no adder in
the unit is wider than 24 bits, and the divider makes one 17-bit subtraction
per cycle. The steps of one line and of the block are listed below with their
largest cycle counts, as counted from the sequencer.

======================  =================================================  ===========
step                    method                                             cycles
======================  =================================================  ===========
picture pass            tip and porch sample j in turn, 28 products per j  492
amplitudes              power exponent, two-bit shifts, 15 root digits     up to 67
picture turn            mantissa, 5 products, two 14-bit divisions         up to 95
range pass              prefilter (6) and q (7) products per sample        516
line error              mantissas, turn, up to three phase tests, then     up to 430
                        level difference or sizes, ratio and radial term,
                        shift to the block sum
block end               mantissa, turn T, step shift, limits               up to 160
======================  =================================================  ===========

The longest estimate measured was 11,512 cycles from the filled pulse to the
end (make unit_frontend_rtl and unit_frontend_start, every case and start
state), which leaves 2,088 cycles of the 13,600. A quick synthesis of iq_lms with the settings of section
2.3 gives 9,485 cells against 6,072 for the release 1.0 estimator. The power
of one range of one line stays below 2^30, so the exponent shift of the
amplitudes is never negative, and the RTL shifts only left there, while the
model keeps the general case.

The store writes each capture sample to the macro in cycle 4 after its
slot_valid, and the filled pulse also comes in cycle 4, so a read requested
from cycle 5 on sees the whole buffer. Read data returns 3 cycles after the
read request. A buffer counts as filled only when four pairs of lines have
passed with all 30 words of each line written in that pass. The weight words
change with weight_load, one cycle after the flags of the line start, with
the index 4 (slot + 120) mod 1024 of the input sample from which the corrector
applies them, 480 input samples later (about 9 us at 54 Msps). A dsp soft
reset between the two cancels that application, and the corrector keeps its
previous weight until the next load. The slot counter behind the index counts
flags_valid from the region reset, as the corrector's input counter counts its
samples, and both are released in the same cycle.

3.2.4 Time scales
^^^^^^^^^^^^^^^^^

The estimator takes no signal from the carrier loop, so the two cannot form a
loop and chase each other. The estimator updates once per filled buffer, at
least 8 lines (6,911 slots) apart, by at most 2^26 of the Q31 accumulator
(0.031), while the carrier loop updates on every window sample, 26.6 samples
a line on average, so at least 213 carrier updates lie between two weight
updates. The convergence run also passes a B/G signal with A2 FM sound, a
3 kHz offset and a 0.5 dB, 3 degree imbalance through the front end and the
carrier loop, with 10,000 ADC samples (185 us) left out at line 107 for a
clk_adc stop and a carrier step of one line frequency at line 167 for a
re-acquisition. In make unit_frontend_lms on the sources of this
specification the image was -37.2 dB before the stop and -45.8 dB after it,
-44.4 dB before the step and -46.7 dB after it, and -48.4 dB at the end. The
carrier loop locked again 25.7 lines after the step with the estimator
running and 24.7 lines with the weight held at the true value, and while both
tracked, their integrators differed by a median of 1.1 Hz and at most 12.9 Hz.

3.2.5 Convergence
^^^^^^^^^^^^^^^^^

The estimator convergence run (make unit_frontend_lms) runs the front-end
model over 240 lines with VSB shaping, burst and ADC noise and counts a case
as passed when the weight error after the last update is below 0.006
(-44.4 dB) and below a quarter of the start error. The image left is 20 log10
of the weight error. The release 1.3 column comes from make
unit_frontend_lms on the sources of this specification, and the release 1.0
column from the same run on the release 1.0 model (commit 45e7de3). The
release 1.0 figures differ by up to 6.9 dB (L) from the table of the release
1.0 specification, which named the same command, and the difference was not
traced. The estimator is held to -40 dB in every case, and the run's own
limit of -44.4 dB is tighter. The first nine cases are those of release 1.0. A
sound entry gives the carrier levels and the FM deviation or AM depth, and an
entry without either is unmodulated.

======================  =====================  =========  ======  ========  ========  ========
case                    sound                  tuner      start   release   release   result
                                               offset     weight  1.0 (dB)  1.3 (dB)
======================  =====================  =========  ======  ========  ========  ========
B/G, sound on mirror    -13 dB                 0          0       -45.7     -54.9     pass
B/G, sound on mirror    -13 dB                 0          a       -45.4     -52.7     pass
B/G, sound on mirror    -13 dB                 0          b       -45.8     -48.1     pass
B/G, A2 FM              -13, -20 dB, 25 kHz    3 kHz      0       -20.3     -53.1     pass
B/G, mirror and A2      -13, -20 dB            3 kHz      0       -33.9     -61.5     pass
D/K                     -13, -20 dB            -2 kHz     0       -47.5     -65.1     pass
I                       -10 dB                 0          0.02j   -48.5     -60.1     pass
L                       -10 dB                 1 kHz      0       -72.8     -57.1     pass
M/N                     -13 dB                 0          0       -69.7     -59.9     pass
B/G, A2 FM              -13, -20 dB, 50 kHz    -5 kHz     0       -20.4     -40.3     fail
B/G, mono FM            -10 dB, 50 kHz         2 kHz      0       -39.8     -60.3     pass
B/G, sound on mirror    -10 dB                 0          a       -42.1     -56.0     pass
B/G, sound on mirror    -20 dB                 0          b       -51.6     -45.6     pass
B/G, mirror and A2      -13, -20 dB            3.9 kHz    0       -20.6     -41.4     fail
B/G, mirror and A2      -13, -20 dB            7.8 kHz    0       -11.7     -52.8     pass
B/G, A2 FM              -13, -20 dB, 25 kHz    -20 kHz    0       -20.8     -53.6     pass
B/G, A2 FM              -13, -20 dB, 50 kHz    50 kHz     0       -19.3     -62.2     pass
B/G, A2 FM              -13, -20 dB, 50 kHz    -100 kHz   0       -22.4     -34.7     fail
D/K, A2 FM              -10, -17 dB, 50 kHz    1 kHz      0       -28.5     -51.2     pass
I, FM                   -10 dB, 50 kHz         4 kHz      0       -19.2     -67.6     pass
L, AM                   -10 dB, 80%            -6 kHz     0       -68.9     -82.8     pass
M/N, FM                 -7 dB, 25 kHz          3 kHz      0       -44.4     -47.1     pass
M/N, FM                 -7 dB, 25 kHz          100 kHz    0       -25.4     -60.4     pass
======================  =====================  =========  ======  ========  ========  ========

The same run trains on grey pictures at 50% and 30% luma and on colour bars
in every standard, each with the standard's own sound carriers (the mirror
carrier alone for B/G), the imbalance and tuner offset of the first case and
a start weight of zero, and counts a picture case as passed when the weight
error after 240 lines is at most 328 LSBs. All 15 pass. The largest errors
are 287 LSBs (L, bars), 153 LSBs (D/K) and at most 51 LSBs in B/G, I and
M/N.

The start weights a and b are -0.05 + 0.04j and 0.06 + 0.06j. The imbalance
is 0.5 dB and 3 degrees, except -0.9 dB and -4 degrees with start weight b,
-1.0 dB and -5 degrees in the 25 kHz A2 cases and the mono FM case, and
0.3 dB and 6 degrees (D/K), 0.6 dB and -2 degrees (I), -0.8 dB and 2 degrees
(L) and 1.0 dB and -3 degrees (M/N) in the cases of those standards. Section 1.2 gives no range for the tuner offset, so the offsets span
the carrier loop's pull-in range of plus or minus 105 kHz (section 3.1.4),
with 3,906.25 Hz and 7,812.5 Hz where twice the offset is half and all of the
line frequency. The L cases give 25 updates in 240 lines.

Three cases fail the run's limit. The 3,906.25 Hz case reaches -41.4 dB and
the 50 kHz A2 case at -5 kHz -40.3 dB, both of which meet -40 dB. The latter
lay between -44 and -49 dB at every fourth block of its second half. The
-100 kHz case reaches -34.7 dB and is the one case that misses -40 dB. At
-100 kHz the second A2 carrier, frequency
modulated by plus or minus 50 kHz, lies 50 to 150 kHz from the zero z, where
the zero weakens it by only 4 to 10 dB against the mirror band, and its
product with the picture enters the comparison of magnitudes. With the
capture ranges of release 1.1 the best figure was -42.5 dB, with the radial
term counted once in a trial model that was not kept, which left the 25 kHz A2
case at -40.4 dB. Counted one and a half times, the two cases gave -38.5 dB
and -44.0 dB. At 3,906.25 Hz the second carrier's product with the picture
keeps its phase from line to line and passes the zero 3.9 kHz off its null,
which leaves a bias near -42 dB.
Both limits come from the zero sitting on the nominal frequency. A zero that
follows the tuner offset, taken from the picture's turn per sample, was
tried in a floating-point model only and did not help at -100 kHz.

The same run checks two points of the derivation. With a window-average sound
carrier subtracted, the error changes by 1.1e8 per unit weight against
2.9e10 for the q sum, so that error cannot steer the weight. On a balanced
signal without sound, the plain sum of y^2 over the tip ranges is 6.4e-2 of
the window power (the picture's own term at twice its frequency), while the
q sum is 2.1e-4.

LMS_ENABLE low freezes the weight at its value. The weight accumulator, the
active weight and the count of updates are reset by rst_n only and survive a
dsp soft reset and every clock stop.

3.3 IF AGC
----------

The AGC compares the mean of the first 32 training-window samples of each line
(the same mean as the clamp's) with a target of 8192 for the sync tip or 2458
for the L back porch. A 16-bit accumulator, reset to 0x8000, adds
clamp((target - mean) >> 4, -512, 512) once per line and saturates at 0 and
0xFFFF. agc_gain is its top 10 bits (reset 512), so one line moves the gain by
at most 8 codes, and a rising word asks for more gain. agc_strobe pulses for
one cycle together with the new agc_gain whenever the word changes, 4 cycles
after the 32nd window sample. Every change carries exactly one strobe, and the
strobe never pulses without a change. In a dsp soft reset agc_strobe can
pulse up to cycle 2 of the sequence of section 9.5 and not from cycle 3 to
cycle 12. The accumulator and the outputs take rst_keep_n only, the
accumulator takes no step while dsp_quiesce is high, and both hold while
AGC_ENABLE is low. AGC_ENABLE is sampled two cycles after the line's 32nd
window sample.

3.4 State that survives
-----------------------

The state that must survive a clock stop or a dsp soft reset is reset by
rst_n only (reset_ctrl output rst_keep_n). It is listed below.

=================  ===============================================================
unit               surviving state
=================  ===============================================================
dc_remove          DC accumulator and applied estimate
iq_correct         active weight
iq_lms             weight accumulator, weight words and count of updates
carrier_loop       NCO phase, integrator, mode, window counters, level, frequency
                   accumulator and detector history
if_agc             gain accumulator, agc_gain and agc_strobe
=================  ===============================================================

None of it changes while dsp_quiesce is high or while no samples arrive,
apart from an AGC step already under way, whose agc_gain and agc_strobe follow
up to cycle 2 of a dsp soft reset (section 3.3). A clock stop or a dsp soft
reset therefore leaves carrier lock, imbalance weights, AGC state and DC
estimates as they were.

4 Sound chain
=============

The sound path takes the bb stream, in which the picture carrier is at DC,
mixes each of two sound carriers to DC, decimates by 25 in a CIC to 540 ksps
and by 2 in a channel filter to 270 ksps, demodulates in one time-shared
CORDIC, removes the pre-emphasis and resamples the real audio by 8/45 to
48 kHz. Frames {ch2, ch1} go to the audio FIFO on the aud_wr stream. The
stages, their rates and latencies are given in the following table.

===================  ============  =============  ====================  ================
stage                input rate    output rate    latency (cycles)      reset region
===================  ============  =============  ====================  ================
sound mixer (2x)     13.5 Msps     13.5 Msps      18                    6
CIC decimator (2x)   13.5 Msps     540 ksps       11 from 25th input    6
channel filter       540 ksps      270 ksps       73 and 137 (carrier   6
                                                  0 and 1)
multiply-accumulate  1 product     -              4 to the              6
                     per cycle                    accumulator
detector             270 ksps      270 ksps       19                    7
de-emphasis          270 ksps      270 ksps       17                    7
resampler            270 ksps      48 kHz         176 from its start    7
===================  ============  =============  ====================  ================

The latencies were measured in the sound unit testbench (case bg). The
channel filter latencies count from the odd CIC output, and the resampler's
from its start pulse, which follows the next even CIC output. The rate trim
takes region 7 with the resampler.

4.1 Mixers
----------

Each mixer's phase starts at zero after reset and steps by the carrier's
phase word in the cycle after each sample. The words of the carriers of
section 1.2 are listed below.

========  =========  =========
standard  word 0     word 1
========  =========  =========
B/G       6835162    7136142
D/K       8077919    7776939
I         7456540    7456540
L         8077919    8077919
M/N       5592405    5871046
========  =========  =========

Sample n is rotated by minus its phase. The phase plus 1/8 turn gives the
quadrant (top two bits), by which the input is turned in steps of 90 degrees,
and a residual within 1/8 turn, kept as s20 in 2^-20 turn (the four lowest
phase bits dropped). Sixteen CORDIC iterations on s20 values holding the
input times 4 rotate by the residual, each iteration truncating its shifted
terms. The output is (x + 8) >> 4, a gain of 0.4117, which keeps any s16 input
inside s16 without saturation. A rotation takes 16 cycles at one iteration per
cycle, so two rotator lanes per mixer take samples in turn. Two iterations per
cycle in one lane would chain two 20-bit adders in a cycle.

4.2 CIC decimator
-----------------

The CIC has order 3, ratio 25 and differential delay 1, a gain of 15625 and a
full word of 30 bits. Its registers are pruned for an s16 output as listed
below.

=============  =====  =====  =====  =====  =====  =====
stage          I1     I2     I3     C1     C2     C3
=============  =====  =====  =====  =====  =====  =====
discard bits   1      5      9      10     11     12
width (bits)   29     25     21     20     19     18
=============  =====  =====  =====  =====  =====  =====

The integrators take the I low, I high, Q low and Q high parts in the four
cycles from an input, so one adder per stage serves both rails. I1 and I2 add
their low part (14 and 12 bits) and their high part in separate cycles with a
stored carry, so no adder exceeds 21 bits. After the 25th input one subtractor
forms the six comb steps, one per cycle from the fourth cycle. The output is
(c3 + 2) >> 2, a gain of 0.9537. The comb delays carry no reset, so the first
three outputs of each carrier after a reset (75 bb samples) are not issued.
Aliases into the plus or minus 80 kHz band fall near nulls of the third-order
response, and chroma at 4.43 MHz (1.07 MHz from the B/G carrier) is
attenuated by at least 67 dB there.

4.3 Channel filter
------------------

The channel filter has 32 symmetric taps (Kaiser window, beta 7) at 540 ksps.
It passes plus or minus 80 kHz within 0.01 dB and rejects 61.6 dB at 155 kHz,
84 dB at 177 kHz and 95.7 dB at 242 kHz, the spacing of the A2 carriers. One
decimated output is formed after every odd-numbered CIC output (the second,
the fourth, and so on). Taps beyond the samples written since the reset are
multiplied by zero. The SRAM words carry no reset and keep old samples over a
dsp soft reset, but none of them reaches the output.

Each carrier's complex samples {q, i} are written as a ring to words 0 to 127
of that carrier's 256x32 SRAM (u_delay0, u_delay1). The filter reads tap j of
carrier c at step 64c + 2j after the write, and the word enters a register
three steps later, straight from the macro. One multiplier serves the channel
filter and the resampler. It splits the coefficient into an unsigned low byte
and a signed high byte, so its second stage adds 24 bits. Each s16 by s16
product is floor-shifted by 10 into one of four s24 accumulators in Q5, a run
starts from 16 plus half the tap count, which rounds the result and cancels
the mean floor error, and the result is the accumulator shifted right by 5
and saturated.

CIC outputs of both carriers are issued together, at least 25 slots
(200 cycles) apart. An odd output starts the channel filter, which uses the
SRAMs up to step 127 and the accumulators up to step 134, and carrier 1 leaves
the de-emphasis 173 cycles after the odd output. An even output starts the
resampler, which uses the SRAMs up to step 158 and the accumulators up to
step 174. Each job therefore ends before the next CIC output, and the two
never meet on an SRAM port or on the multiplier, even with every slot exactly
8 cycles apart. The sound unit testbench asserts this in every cycle.

4.4 Detector
------------

The discriminator must run at 270 ksps. FM sound at plus or minus 50 kHz
deviation is about 130 kHz wide, and a 50 kHz step moves the phase by
2 pi 50 / 270 = 1.16 rad per sample at 270 ksps, well inside plus or minus pi,
where at 48 ksps it would be 6.5 rad and wrap. One CORDIC in vectoring mode
serves both carriers at one iteration per cycle for 16 iterations, and
left-half-plane inputs are first turned by half a turn. The FM output is the
wrapped difference of successive 20-bit angles (2^-20 turn) as (d + 4) >> 3,
saturated to s16, so plus or minus 50 kHz gives plus or minus 24272 and full
scale is plus or minus 67.5 kHz. For M/N (25 kHz deviation) the output is
(d + 2) >> 2, twice that gain. The AM output for L is the magnitude,
(x + 4) >> 3, which is 0.82 times the input magnitude.

4.5 De-emphasis
---------------

The de-emphasis is the first-order loop y += floor(((x << 6) - y) a / 2^16),
with y an s22 in Q6 and the output (y + 32) >> 6. The coefficient
a = 2^16 (1 - exp(-T / tau)) at T = 1 / 270 kHz is 4679 for 50 us and 3158 for
75 us (M/N). The product is formed one coefficient bit per cycle, LSB first,
over 13 cycles. Pre-emphasis is defined for FM only, so for L the same loop
with a = 30 (a 20 Hz corner) tracks the carrier level m, and the output is
x - ((m + 32) >> 6).

4.6 Resampler
-------------

The resampler is a polyphase filter of 8 phases of 40 taps. Its prototype
(319 taps, Kaiser window, beta 5, cut-off 23 kHz at 2.16 MHz) has a gain of 8,
so each phase has unit gain. It passes 15 kHz within 0.37 dB and rejects
42 dB at 33 kHz, the lowest frequency that folds into 0 to 15 kHz at 48 kHz,
54 dB from 36 kHz and 68 dB at the A2 pilot (54.6875 kHz). The de-emphasis
adds 20 dB at 33 kHz.

The output position is held in 2^-17 input samples. Each input lowers it by
one sample, and when it falls below one sample an output is due. Its top
three fraction bits select the phase p and its low 14 bits the fraction f,
and the step 737280 + trim (45/8 samples plus the trim) is added. Phases p and
p+1 are both filtered, and the output is y_p + floor(sat(y_p+1 - y_p) 2f /
2^10), rounded out of Q5. With the trim at zero f is always zero, so the
output is y_p exactly. The coefficient rows of p + 1 = 8 are those of phase 0
shifted by one tap. The de-emphasized samples of both channels are held in
words 128 to 255 of the carriers' SRAMs, a due output reads 40 words from
both SRAMs together, and taps beyond the samples written since the reset are
multiplied by zero.

An output is due at an even CIC output, 5 or 6 resampler inputs after the
previous one, and every input takes 50 slots. The longest gap between frames
is therefore 300 slots of 115 / 13.5 cycles, 2555.6 clk_dsp cycles or
273.1 clk_aud cycles, plus the slot jitter. The sound unit testbench measured
2,558 cycles (273.3 clk_aud cycles) with up to 2.5 cycles of slot jitter, also
after a reset. The trim does not change the number of inputs between frames.
The restart budget of section 9.6 uses 274 clk_aud cycles.

The first frame after a reset comes from the 150th bb sample after the
release. The first three CIC outputs are not issued, the fifth starts the
first channel-filter job and the sixth gives the resampler its first start,
at which an output is due. The frame is written 207 cycles after that
sample. At 54 Msps the 149 slot intervals take 596 clk_adc periods (1,269.4
clk_dsp cycles) plus at most 2.5 cycles of slot jitter, so the first frame
follows the first bb sample by at most 1,479 clk_dsp cycles (158.0 clk_aud
cycles). The time from the release to the first bb sample is set by the front
end and the carrier loop and adds to this. The sound unit testbench, whose
first sample arrives 4 cycles after the release, measured the figures below.

=========================  ==============  ==============
slots                      from release    from sample
=========================  ==============  ==============
jittered                   1,479 to 1,481  1,475 to 1,477
every 8 cycles             1,403           1,399
sample in first cycle      1,475 to 1,476  1,475 to 1,476
=========================  ==============  ==============

4.7 Enables and quality
-----------------------

SOUND_ENABLE low stops the sound input and keeps every state, so no frames
are written and the audio output runs empty and waits for its start rule.
STANDARD takes effect on the next sample, so a change of standard needs a dsp
soft reset for output that matches the model. A frame that meets dsp_quiesce
is dropped.

After a chip reset or a dsp soft reset the frames are a function of the bb
samples accepted after the release alone, whatever the registers without
reset and the SRAM words held before. The state without reset is handled as
listed below.

===================  ================================  ==========================================
unit                 state without reset               handling after a reset
===================  ================================  ==========================================
sound mixer          rotator and output registers      loaded from each sample before use
CIC decimator        comb delays, three per rail       first three outputs not issued
channel filter       delay-line words 0 to 127         taps beyond the written samples times zero
resampler            history words 128 to 255          taps beyond the written samples times zero
multiply-accumulate  operand and product registers     loaded with each request
detector             CORDIC registers                  loaded per sample, previous angle reset
de-emphasis          sample and product registers      loaded per sample, state reset to 0
===================  ================================  ==========================================

No frame is dropped after a reset. The first 15 channel-filter outputs and
the first 7 frames are formed partly from the zero history, and the model
forms them the same way. The audio FIFO keeps its frames over a dsp soft
reset, and the frames written after it have a new phase against the clk_aud
reads, which the trim then moves back into its band. Frames after a dsp soft
reset therefore match the model only while the trim stays at zero. In the
sound unit testbench case reset_dk, with reads on, the trim rose to 129 LSBs
and stood at 103 LSBs 3 ms after the reset, without an underflow. Other reset
phases have not been checked for underflow.

The sound model check (make unit_sound_model) gives the following THD+N of
the 48 kHz output after settling, over a least-squares fit of the tone. Carrier 0 carries 15 kHz and carrier 1
1 kHz, each at full deviation (25 kHz for M/N), so the ch2 figure includes
the crosstalk from carrier 0. The model check fails above -40 dB.

========  =================  ==============  ==============
standard  signal             ch1 THD+N (dB)  ch2 THD+N (dB)
========  =================  ==============  ==============
B/G       FM 15 kHz, 1 kHz   -75.5           -74.7
D/K       FM 15 kHz, 1 kHz   -75.5           -74.7
I         FM 15 kHz          -76.2           -76.2
M/N       FM 15 kHz, 1 kHz   -73.9           -74.2
L         AM 1 kHz at 80%    -66.0           -66.0
========  =================  ==============  ==============

5 Rate matching
===============

The output rates follow clk_adc, while clk_vid and clk_aud are independent
sources. Each output side is therefore matched to its own clock by a slow
correction. The correction ranges below cover the tolerance of both sources
(for example 200 ppm each).

5.1 CVBS slip
-------------

vid_out starts fetching when the CVBS FIFO holds 64 words (the start level)
and no read is in flight, and it sends its first word only when three words
are queued or in flight, so the words it keeps leave no gap. The fill is then
held in a band of 48 to 80 words by slipping words whose sync flag is 1.

* Skip. When the write side finds more than 80 words in the FIFO as it is
  offered a flagged word, it drops that word. It drops at most one word per
  run of flagged words.
* Repeat. When vid_out is sending a flagged word and the read side sees fewer
  than 48 words, it sends that word again. It repeats at most once per run of
  flagged words.

There is at most one slip per line. One word still leaves in every clk_vid
cycle, and every skip and repeat is counted in CVBS_SLIP. An underflow stops
fetching but keeps the queue and the reads in flight, because those words have
already left the FIFO, and they are sent first at the next start. At a combined offset of 400 ppm the fill drifts by
27 Msps x 400 ppm = 10,800 words per second, below the 15,625 slips per second
that one slip per line allows. The half-width of 16 words covers the fill's
jitter from two writes per slot and the pointer synchronizers (a few words).

5.2 Audio trim
--------------

The resampler's phase step is trimmed by a slow loop of at most plus or minus
500 ppm. One frame lasts 256 clk_aud cycles and output starts with one frame
stored, so the whole-frame fill only alternates between 0 and 1 and cannot
steer the trim. The trim is therefore driven by the time that frames spend in
the audio FIFO, measured in clk_dsp cycles on the write side.

Every frame write stores a 16-bit cycle count in a four-entry queue, and
every wr_read_seen pulse (the synchronized read pointer advancing) takes the
oldest entry and gives one latency. After 16 cycles without a write or a
read, entries beyond the write side's count are dropped, which covers frames
that the FIFO discarded or dropped at a restart. The count is compared one
clk_dsp cycle late, because it falls with the synchronized read pointer a
cycle before the wr_read_seen pulse and would otherwise drop the entry being
read. The latencies are summed over blocks of eight reads, one whole pattern
of the 45/8 ratio, whose frame spacing alternates between 5 and 6 inputs. The
block mean m sets the trim once per block, two cycles after the read that
completes the block.

* If m lies within TRIM_BAND of TRIM_CENTRE, the trim is 0.
* Otherwise the trim is half the distance outside the band, in step LSBs,
  limited to plus or minus 368 (499 ppm).

One trim LSB is 1/737280 of the nominal step, 1.356 ppm, and a positive trim
lowers the frame rate. With a gain of 0.68 ppm per cycle the loop settles
with a time constant of about 13 ms, and a 200 ppm offset leaves the mean
about 295 cycles outside the band.

The centre is the mean latency at nominal clocks, which is the start delay D
of the audio output side, its strobe stage of 3 cycles and the pointer
synchronizers. With D = 160 clk_aud cycles the centre is
(160 + 3) x 115 / 12.288 + 31 = 1556 clk_dsp cycles, and TRIM_BAND is 320.
Both are set from D in one place in the top. In the sound model's study the
block mean at nominal clocks lay within about 190 cycles of the centre,
depending on where in the 5/6 pattern the first frame falls, so the band
keeps about 130 cycles in hand on either side and nominal clocks leave the
trim at zero. The trim is kept across a clk_aud restart.

The sound model's FIFO timing study (make unit_sound_model, 1 s of clk_dsp
time per row) gave the following results. It was run with D = 200 and a
centre of 1900, before D was set to 160, and it has not been repeated. The
latency and the centre move together with D, so the margins are expected to
hold, but the figures are those of D = 200. Least latency is the smallest
time, in clk_dsp cycles, from a frame becoming visible to its read.

============  ========  ==========  =============  =========  ========
clk_aud       frames    underflows  least latency  trim peak  trim end
============  ========  ==========  =============  =========  ========
nominal       48000     0           1498 to 1871   0          0
+200 ppm      48010     0           1041           162        -143
-200 ppm      47991     0           1872           162        145
============  ========  ==========  =============  =========  ========

The nominal row covers the eight start phases of the 5/6 pattern. A 0.5 s
run at +500 ppm saturates the trim at -368 with 555 cycles still in hand.

While the trim is zero the audio sequence is bit-exact to the model. A trim
step moves the resampler phase at a time set by two clock phases, so after
the first step the audio is compared with the model replaying the same trim
events, or else checked for continuity and level.

6 Memories
==========

The seven macros are the kit's and sit behind the sram_2p and sram_1p
wrappers. Port A of a two-port macro writes and port B reads. The BIST ports
are tied inactive, BM is all ones and A_DLY and B_DLY are tied to 1. In scan
mode every memory enable is held low. The macros are listed in this table.

==================  ===============================  ===============  =================
role                macro                            size (um)        clocks (A / B)
==================  ===============================  ===============  =================
ADC FIFO            RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  clk_adc / clk_dsp
sync-tip buffer 0   RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  clk_dsp
sync-tip buffer 1   RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  clk_dsp
audio FIFO          RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  clk_dsp / clk_aud
sound delay line 0  RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  clk_dsp
sound delay line 1  RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  clk_dsp
CVBS FIFO           RM_IHPSG13_2P_512x16_c2_bm_bist  402.61 x 219.77  clk_dsp / clk_vid
==================  ===============================  ===============  =================

The macros' pins are all on one long edge, and each macro is placed with that
edge facing its logic. Their places and orientations are listed below.

=====================  =====================================  ===============
role                   place                                  orientation
=====================  =====================================  ===============
ADC FIFO               west edge, just north of the keep-out  MX, pins north
sync-tip buffers 0, 1  north edge, west half                  R0, pins south
audio FIFO             north-east corner                      R0, pins south
sound delay lines 0,1  south edge, east of the keep-out       MX, pins north
CVBS FIFO              south-east corner                      MX, pins north
=====================  =====================================  ===============

Each sync-tip buffer holds the estimator's 8 lines of 30 words (240 of its
512 words). Each sound delay line holds its carrier's complex channel-filter
samples as a ring in words 0 to 127 and the de-emphasized audio for the
resampler in words 128 to 255.

The instance names are u_adc_fifo/u_ram/u_macro, u_cvbs_fifo/u_ram/u_macro,
u_aud_fifo/u_ram/u_macro, u_synctip_store/u_ram0/u_macro,
u_synctip_store/u_ram1/u_macro, u_sound/u_delay0/u_macro and
u_sound/u_delay1/u_macro.

The FIFO words are {7'b0, ovr, q[11:0], i[11:0]} for the ADC FIFO,
{5'b0, sync, data[9:0]} for the CVBS FIFO and {ch2, ch1} for the audio FIFO.

The slow-corner clock-to-output read from the kit's timing views is 5.13 to
5.39 ns for the 256-word macros and 6.36 to 6.52 ns for the 512-word ones. The
sync-tip buffers are read in clk_dsp, so their read registers are placed at
the macro pins and keep about 0.8 ns of the 8.695 ns period after uncertainty
and derates. This margin is an estimate until placed timing.

7 Physical design
=================

7.1 Outline
-----------

The die is a rectangle 1.6 times as wide as it is tall. Utilization is the
area of cells and macros over the core area outside the keep-out, because the
keep-out can hold nothing, and it starts at 52%. The outline is fixed at RTL
freeze from the area of the scan-inserted netlist. Until then the cell area is
that of the synthesized netlist without the synthesis buffers, plus what
scan insertion and placement repair add. Scan grows every flop into its scan
twin of the same drive (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1 adds 14.5 um2),
gives every tied pin a tie cell of its own (the flops without a reset have
RESET_B tied high), and gives scan_en a buffer tree of fanout 8. Placement
repair adds 3.3% of the cell area, the share measured in run r05. The
floorplan solves for the die height H,
with the width W = 1.6 H and core margins mx of 10.08 um (21 sites) and my of
11.34 um (3 rows), from::

    U ((W - 2 mx)(H - 2 my) - (W/4 - mx)(H/3 - my)) = A

where U is 0.52 and A is the sum of cell area with the repair share, scan
growth and macro area. The core is then rounded up to whole rows (3.78 um)
and sites (0.48 um), so the utilization lands just below 52%.

The outline fixed at RTL freeze (NYQ_TAPS = 24, commit 9f258b1) is given
below with the scan-inserted netlist of run r06. Since then the die, the core
margins and the keep-out are numbers in the flow's floorplan settings and no
longer follow the netlist, so a later netlist change moves no macro. The pins
follow the placement (section 7.4).
The floorplan stage reports the planned utilization of the netlist at hand,
and check-utilization that of the placed and routed block. On the frozen
outline the planned size of release 1.3 (104,800 cells, section 2.3) gives
about 58%, which the floorplan check holds within 3 points of 56% (58.6% on
the scan-inserted placement of run r19); 52% was the figure at RTL freeze.

====================================  ========================
quantity                              run r06
====================================  ========================
cells in the synthesized netlist      86,105
flops                                 10,739
cell area after scan insertion        1.497 mm2
macro area                            0.539 mm2
core area outside the keep-out        3.921 mm2
utilization after scan insertion      51.92%
die                                   2,642.88 x 1,651.86 um
keep-out                              660.96 x 551.88 um
====================================  ========================

Run r05, whose floorplan counted only the flop growth, reached 55.19% after
scan on a 2,564.16 x 1,602.72 um die.

The first estimate and the figures of the first placement run of the full
block (NYQ_TAPS = 32, netlist 7d93bb94) are compared below. The macro area is
2 x 96,267 + 88,482 + 2 x 79,720 + 2 x 49,488 um2.

====================================  ==================  ========================
quantity                              first estimate      first placement run
====================================  ==================  ========================
cells in the synthesized netlist      32,000              89,207
synthesis buffers removed             -                   80
flops                                 7,000               11,121
cell area                             0.723 mm2           1.262 mm2
scan growth                           included            0.161 mm2, estimate
macro area                            0.539 mm2           0.539 mm2
core area outside the keep-out        2.428 mm2           3.778 mm2
utilization                           52%                 51.96%
die                                   2.059 x 1.287 mm    2,594.40 x 1,621.62 um
keep-out                              0.515 x 0.429 mm    648.96 x 540.54 um
====================================  ==================  ========================

The synthesized block has 2.8 times the estimated cell count, so the outline
is 1.26 times as wide and as tall as the first estimate. The figures of
sections 7.2 to 7.7 are given at that outline unless they name a run.

7.2 Keep-out
------------

The south-west corner holds the sampling-clock PLL of the chip. The keep-out
is a quarter of the die's width by a third of its height, rounded outwards to
whole sites and rows. It has no rows, since every row that meets it starts at
its east edge, a placement blockage over its whole area, routing obstructions
on Metal1 to TopMetal1 over its whole area, and no supply shape below
TopMetal2. The grid generator keeps its straps out by itself, and the grid
script stops the floorplan if it finds any shape there. Only the TopMetal2
straps cross it.

7.3 Macro rows and channels
---------------------------

The macros lie in two rows along the long edges and one block above the
keep-out, with the logic in the band between them. Every SRAM has its signal
pins on its lower edge in R0, so R0 turns them south and MX north. Each macro
stands 10 um from the core edge, 20 um from the keep-out and 20 um from its
row neighbour, and rows are cut 5 um around it. Row slivers under 40 um wide,
which no strap would reach, are dropped. The positions at the outline of
section 7.1 are given below, with x and y from the die's south-west corner.

==================  ======  =====================  =====================
macro               orient  x (um)                 y (um)
==================  ======  =====================  =====================
ADC FIFO            MX      20.24 to 723.07        560.54 to 697.51
sync-tip buffer 0   R0      20.58 to 437.22        1,408.94 to 1,600.28
sync-tip buffer 1   R0      457.38 to 874.02       1,408.94 to 1,600.28
audio FIFO          R0      1,871.60 to 2,574.43   1,463.31 to 1,600.28
sound delay line 0  MX      669.54 to 1,086.18     21.34 to 140.12
sound delay line 1  MX      1,105.86 to 1,522.50   21.34 to 140.12
CVBS FIFO           MX      2,171.60 to 2,574.21   21.34 to 241.11
==================  ======  =====================  =====================

The pin edge of every macro faces the logic band with at least 40 um free in
front of it, clear of the core edge, the keep-out and the other macros. The
narrowest band is the one in front of the sync-tip buffers, which reaches
down 711 um to the ADC FIFO. The front end and the decimators sit west, the
carrier loop and the Nyquist filter in the centre, the sound path south of
the centre near its delay lines, and the output sides east. In the flat
netlist each macro instance is named with dots and carries its wrapper's
generate block (for example u_adc_fifo.u_ram.g_256x32.u_macro), and the
scripts find the macros by pattern (u_adc_fifo.*u_macro).

7.4 Pins
--------

Each interface group is held to a window of its side that keeps a macro
channel (40 um) from the macros beside it, so that each interface sits next
to the logic and the clock that serve it. The windows at the outline of
section 7.1 are given below.

=============================================  ======  =========================
ports                                          side    window (um)
=============================================  ======  =========================
adc_*, clk_adc, agc_*, scan_in_adc,            west    y 737.51 to 1,368.94
scan_out_adc
reg_*, rst_n, valid_*, clk_dsp, test_mode,     north   x 914.02 to 1,831.60
scan_en, scan_in_dsp, scan_out_dsp
cvbs_*, clk_vid, scan_in_vid, scan_out_vid     east    y 281.11 to 810.81
aud_*, clk_aud, scan_in_aud, scan_out_aud      east    y 810.81 to 1,423.31
=============================================  ======  =========================

Signal pins are on Metal2 on the north edge and on Metal3 on the west and east
edges. The placer puts them within their windows after a first global
placement, so that each pin stands next to its registers.

Release 1.1 keeps every pin of release 1.0 in place. Its place stage takes
the pin shapes from eco/pins_1_0.tcl (FLOW_PIN_PLACES), which make eco-pins
writes from the rebuilt 1.0 database, and stops on a port without a shape or
a shape without a port. The first 1.1 placement let the placer choose, and 55
pins moved and 42 changed order against 1.0, because the placer follows the
changed estimator logic.

7.5 Power grid
--------------

Metal1 to TopMetal1 carry signals and the SRAM grid, and TopMetal2 carries
power only. VDD and VSS straps alternate, so the spacing between a VDD and a
VSS strap is half the pitch. The layers of the grid are listed below.

==========  ==========  ==========  ==============================================
layer       width (um)  pitch (um)  role
==========  ==========  ==========  ==============================================
Metal1      0.44        3.78        rails along the rows
Metal5      2.4         20.0        across each SRAM's Metal4 VDD!, VDDARRAY!
                                    and VSS! pins
TopMetal1   2.2         75.6        straps down to the rails and the SRAM Metal5
                                    straps, not in the keep-out
TopMetal2   10.0        100.0       straps east to west over the whole die, the
                                    only layer in the keep-out
==========  ==========  ==========  ==============================================

Each TopMetal2 strap ends in a 10 um pin at the east and at the west edge, and
these pins are the only supply pins, 64 in all. IR drop is judged with them
as the only sources, so the worst drop lies near the middle of the die. At
0.0145 ohm per square a strap of 2,594 um by 10 um has 3.8 ohm. Fed from both
ends and loaded evenly, its drop at the middle is an eighth of its current
times that resistance, so the 16 straps of each net drop about 0.03 mV for
every milliampere of block current. This estimate covers the TopMetal2 straps only,
and the static drop is judged by sign-off with the workload run's activity
against the specification's 3% per rail. At the LEF's DC limit of 16 mA/um a
strap end carries 160 mA and a TopMetal1 strap 33 mA.

The SRAM Metal5 straps leave 64 Metal4 pin ends with a sliver of overlap and
no via (grid generator message PDN-0110). Every pin column still has a full
crossing, and the grid check finds both nets connected.

7.6 Clock trees
---------------

The clk_dsp tree is rooted at its north pin and carried to the die centre,
about 810 um south at the outline of section 7.1, before it branches, so every
branch from the centre has a similar length. The trunk is a placed chain of
sg13g2_buf_16. The first buffer stands at the pin, so that the port's driver
sees one short wire, and the others stand every 450 um along the path, which
is about 1,325 um (Manhattan) at that outline, so the trunk has four buffers.
The last one drives the tap net, which carries every clk_dsp sink.

The farthest sinks lie about 2.1 mm (Manhattan) from the centre at the
corners. The tree serves nearly all of the 11,121 flops of the first synthesis
and seven macro clock pins (both sync-tip buffers, both sound delay lines, ADC
FIFO port B, CVBS FIFO port A and audio FIFO port A). With IHP's fanout limit
of 8 this takes five buffer levels below the trunk, which serve up to 32,768
sinks, and one of them is the clock gate of the 13.5 Msps sample and
delay-line registers. At about 0.3 ns per level and 0.6 ns for the trunk the
insertion delay is estimated at about 2.4 ns against the specification's
2.7 ns. The margin is thin enough that the trunk must be driven hard.

The clk_adc, clk_vid and clk_aud trees are small and start at their pins
beside their data. Each two-port FIFO macro takes its clocks from two trees
and is balanced to both, so its port A and port B pins count as sinks of their
own trees for skew. Skew is at most 0.6 ns within each domain, macro clock
pins included.

Clock gates sit only on the sample and delay-line registers of the 13.5 Msps
units, which load once per slot (the Nyquist delay line and its flag delay,
for example, are gated by bb_valid). The time-shared multiply lanes and the
carrier loop run on the free clock.

The trees are built by clock_tree_synthesis from the tap net, the output of
every clock gate and the clk_adc, clk_vid and clk_aud port nets, so the trunk
is not buffered again. Its settings are listed below.

========================  =====================  ============================================
setting                   value                  reason
========================  =====================  ============================================
sink cluster size         8                      the Liberty's fanout limit of 8 binds clocks
sink cluster diameter     50 um
distance between buffers  200 um                 fewer levels from the tap to a flop
buffers                   sg13g2_buf_4, 8, 16    root sg13g2_buf_16
non-default rule          none                   stops later timing repair (ODB-0445)
dummy loads               off                    no master found for them (CTS-0118)
========================  =====================  ============================================

The builder puts the macro clock pins on a tree of their own and does not
balance a gated branch against the free one. In run r03 it left the clk_dsp
macro pins 1.16 to 1.45 ns and the gated Nyquist branch 0.49 ns ahead of the
mean of the free flops. After the trees, each macro clock pin and each clock
gate input therefore gets a chain of sg13g2_buf_4, estimated at 0.17 ns a
buffer at the slow corner. Up to four passes add or take off buffers until
each lies within 0.085 ns of the mean late arrival of its domain's free flops.
In r03 this left 54 buffers on the seven clk_dsp macro pins (7 to 9 each) and
3 ahead of the gate.

The clock figures of run r03 are given below. They are the tool's latency
report with the 5% derates, after the clock stage on placement parasitics and
after the final stage on extracted parasitics. The run was a trial on an
earlier placement (section 7.14).

=======  ===========  ===========  ===========  ===========  ===========  ===========
clock    clock stage  clock stage  final slow   final slow   final slow   final fast
         latest (ns)  skew (ns)    earliest     latest (ns)  skew (ns)    latest (ns)
                                   (ns)
=======  ===========  ===========  ===========  ===========  ===========  ===========
clk_dsp  2.74         0.55         1.90         2.46         0.56         1.13
clk_adc  1.18         0.22         0.94         1.08         0.14         0.49
clk_vid  1.27         0.24         0.86         1.03         0.17         0.45
clk_aud  1.05         0.14         0.77         0.88         0.11         0.41
=======  ===========  ===========  ===========  ===========  ===========  ===========

Every skew met the 0.6 ns limit. The builder chose sg13g2_buf_16 at every
level and put twelve levels below the tap, about 1.5 to 1.8 ns from the tap to
a leaf, against the five levels derived above. After the clock stage the
latest clk_dsp sink was therefore 0.04 ns over the 2.7 ns limit. On extracted
parasitics it came to 2.46 ns, of which the trunk took 0.54 to 0.60 ns. The
sg13g2_buf_16 levels cost about 0.09 mm2 (2.4 points of utilization).

7.7 Reset distribution
----------------------

The clk_dsp reset reaches every loop, control and status register of the
datapath, a large part of the 11,121 flops of the first synthesis, and every
macro control register. It must release all of them within one 8.695 ns
period at the slow corner and meet removal at the fast corner, while the PLL
keep-out pushes logic east. The central synchronizer is placed at the centre
of the clk_dsp logic, not at the north pins. Its output feeds eight
registered copies, one per region, each placed with its region and driving a
buffered local tree. All copies release on the same cycle.

A region holds at most about 1,400 reset pins, which four buffer levels serve
at a fanout of 8 (4,096). The path from a copy to its farthest pin is then
roughly 1.2 ns of buffers, 0.4 ns of clock-to-output and some wire, against
8.695 - 0.261 ns less the recovery time and the clock skew. The copy and its
pins share a branch of the clock tree, so the removal check at the fast corner
sees little skew. The first placement run (section 7.9) gave a recovery slack
of +3.891 ns and a removal slack of +0.642 ns at the slow corner with ideal
clocks. Both are estimates until the routed design is timed at both
corners.

The chip-reset-only copies (rst_reg_n, rst_keep_n and the clk_dsp FIFO reset)
are registered from the chip reset synchronizer in the same way. The test_mode
bypass sits at the output of every copy, so in scan mode rst_n drives the
reset trees directly, and the copies are kept off the scan chains.

7.8 Register-port timing
------------------------

reg_req is taken through a two-stage synchronizer, and the address, write
data and write flag are captured in the cycle after the second stage shows the
request. The earliest edge that can sample reg_req high is therefore followed
by two more edges before the capture, so the data, which is stable at the pins
no later than reg_req rises, has two clk_dsp periods to reach its capture
flops. This is the specification's max-delay of 2 x 8.695 = 17.39 ns, with
the capture setup inside it. The data is held until reg_ack rises, so the hold
check on these paths is false.

reg_rdata is loaded one clk_dsp cycle before reg_ack rises, and both are
bounded by a max-delay of one clk_dsp period from their registers to the
pins. reg_rdata is therefore settled at the pins before reg_ack can change
there.

7.9 Flow to placement
---------------------

The block is built flat by Yosys and OpenROAD in stages. Each stage restarts
from the database of the stage before it and leaves one file, and make redoes
a stage only when the content of its scripts, constraints, RTL, parameters or
tool versions changes (a SHA-256 stamp per stage). The placer runs on
FLOW_THREADS threads (8 by default). The stages up to placement are listed
below.

=========  ===================  =========================================
make       database             content
=========  ===================  =========================================
synth      1_synth.v            flat netlist, SRAMs as black boxes
floorplan  2_floorplan.odb      outline, keep-out, macros, pins, grid
place      3_place.odb          global placement, repair, legal cells
=========  ===================  =========================================

Synthesis reads the RTL with read_slang and the standard cells and the four
SRAM masters from their slow Liberty, the SRAMs as black boxes. The design is
flattened, multipliers are mapped with Booth encoding, and ABC maps with its
area script under a delay target of one clk_dsp period (8,695 ps). ABC's
buffering step is left out, because on this design it added 97,821 buffers
and more than doubled the cell count. The few buffers left are removed at the
start of the floorplan, and the resizer chooses its own after placement.
Flops are renamed after the registers they drive, so that the netlist keeps
every register's name.

From release 1.1 on, two registers are held back from what synthesis would do
with them, so that the rtl check of the sign-off finds a partner for every
register:

* The phase detector's level_bit register keeps its binary code
  (fsm_encoding none). Yosys took it for a state machine and recoded it
  one-hot into flops that kept the register's name, level_bit[0] to
  level_bit[16], with another meaning. The check then paired the RTL's
  level_bit[0..4] with flops of the same names and called the phase error
  and the frequency detector's inputs different (37 registers in r09 and
  r11).
* Bit 7 of the resampler's delay-line address has no reset and is only ever
  loaded with 1, and Yosys put a constant in its place. The check compares
  from arbitrary start states, found no partner for the RTL's bit and called
  both sound delay lines' A_ADDR[7] different. The bit gets a power-up value
  of 0, one of the values that the RTL's X allows, and keeps its flop.

With both, rtl passed 7 of 7 items on the 1.1 netlist at the floorplan (trial
fsm2-rtl) and on the routed 1.1 layout of run r12; with the first alone it
still failed on the two macro inputs (trial fsm-rtl). Both change the netlist of 1.1 only: release 1.0 is rebuilt
from its own commit.

The placement stage fails, and leaves no database, on any of these:

* an endpoint that no clock or bound reaches,
* a name pattern in the SDC that matches nothing, or a max-delay that covers
  no path,
* a macro that is not fixed, lies outside the die, is off the manufacturing
  grid or overlaps another, or fewer than seven SRAMs,
* a supply pin of any instance left unconnected, or a supply net that fails
  the grid check,
* an illegal cell placement.

Each of these checks was seen to fail on a scratch database: an SDC naming a
port that does not exist, an SDC without the ADC input delays (28
unconstrained endpoints), a macro moved onto another, and a cell with its VDD
pin disconnected.

The first placement run of the full block (NYQ_TAPS = 32, netlist 7d93bb94,
8 threads) gave the figures below after repair and legalization.

======================================  ============
quantity                                value
======================================  ============
cells, repair buffers included          94,614
flops                                   11,122
cell area                               1.303 mm2
utilization without scan growth         48.76%
utilization with scan growth, estimate  53.0%
largest legalization move               14.1 um
synthesis                               2.6 min
floorplan                               0.4 min
placement                               9.8 min
======================================  ============

Its timing was taken at the slow corner (the SRAMs' slow views) with ideal
clocks, placement parasitics from the platform's layer RC, 5% derates and the
uncertainties of the functional SDC. The worst slack of each path group is
listed below. Hold is repaired only after the clock trees, and all 194 hold
misses lie at SRAM inputs, whose hold times reach about 1.0 ns at the slow
corner.

=========  =========  =========  =========  ===================================================
group      setup WNS  setup TNS  hold WNS   worst setup path
=========  =========  =========  =========  ===================================================
clk_dsp    +0.196 ns  0          -0.576 ns  u_nyquist_filter.g_lane[3].coeff_re[3] to
                                            u_nyquist_filter.g_lane[3].u_product.low_sum[21]
clk_adc    +8.912 ns  0          -0.766 ns  adc_valid to u_adc_capture.wr_valid
clk_vid    +20.631    0          -0.228 ns  u_vid_out.cvbs_sync to cvbs_sync
           ns
clk_aud    +37.807    0          -0.452 ns  u_aud_out.aud_ch1[0] to aud_ch1[0]
           ns
recovery   +3.891 ns  0          +0.642 ns  u_reset.fifo_copy to
                                            u_aud_fifo.g_read_ptr_sync[7].u_sync.stage[1]
bounds     +5.146 ns  0          none       rst_n to u_reset.region_copy[4]
=========  =========  =========  =========  ===================================================

An earlier run on the RTL of a quarter of an hour before (netlist f6cc2180)
missed clk_dsp by 0.284 ns (TNS 1.947 ns) on a path from the audio FIFO's
read-pointer synchronizer into the trim's block sum. On the later RTL every
clk_dsp path meets its setup check after placement.

The floorplan check script passes its 41 items on this run's database with
the scan chains skipped (FLOW_PRE_SCAN=1), because scan is not yet inserted,
and without that setting it fails on the missing chains. It was seen to fail,
with exit status 1, on a copy of an earlier placement in which the ADC FIFO
was moved into the keep-out at (20, 300) um and turned to R0. The keep-out,
orientation, pin edge, channel and region items failed there.

After scan insertion the scan ports must be looked at again in the functional
SDC, and the scan SDC's crossing and functional-port bounds may cover no path
once scan_en blocks the functional D inputs.

7.10 Flow after placement
-------------------------

The stages after placement carry the placed database to a routed GDS and the
hand-off views. They restart and are stamped like the stages up to placement,
write into BACKEND_DIR (the flow's own folder unless it is set), start from
BACKEND_START (by default the flow's 3_place.odb) and take FLOW_THREADS
threads. The stages are listed below. The extractions and the first ECO
round have no target of their own and are made as inputs of eco.

=========  ===============  =============================================================
make       output           content
=========  ===============  =============================================================
scan       3_scan.odb       scan flops, chains by location, tie split, legal cells
clock      4_clock.odb      clk_dsp trunk, trees, balance, setup and hold repair
route      5_route.odb      global route, repair, antenna diodes, detailed route
(eco)      5_route.spef     extraction of the routed database
(eco)      5_eco1.odb       rebuffer chains out, SRAM drivers, setup and hold on extracted
                            parasitics, route of changes
(eco)      5_eco1.spef      extraction of the first ECO round
eco        5_eco.odb        the same repair on that extraction; route of changes
fanout     5_fanout.odb     clock buffers over the fanout limit split, route of changes
(eco3)     5_fanout.spef    extraction of the fanout stage's database
eco3       5_eco3.odb       the same repair on that extraction; route of changes
final      6_final.odb      fill, checks, DEF, reports on extracted parasitics
gds        6_final.gds      KLayout stream with the kit's cell layouts
views      build/views      GDS, LEF, netlist, Liberty and SPEF per corner, SDC
=========  ===============  =============================================================

Port budgets count from the mean clock arrival, so from the clock stage on
the SDC is read again with clock_tree_built set. From the same stage scan_en
is released from its case analysis, in the flow only, so that shift paths are
repaired for hold together with the functional ones. Setup is repaired with
both corners loaded, which makes the slow corner bind, and hold against both
corners. The repair of each stage is listed below.

=====  ====================  =============================  ================
stage  parasitics            repair                         hold margin (ns)
=====  ====================  =============================  ================
clock  placement             setup, hold                    0.03
route  global route          electrical rules, setup, hold  0.03
eco    extracted, 3 rounds   setup (margin 0.10), hold      0.05
=====  ====================  =============================  ================

The SRAM inputs have a hold time of 0.98 ns in the slow views and 1.29 ns in
the fast ones (-55 C), so most hold buffers sit on them. In run r03, which had
no eco stage, they met hold on global-route parasitics and then missed it by
up to 0.228 ns on extracted ones, because extraction put the balanced macro
clock pins about 0.3 ns later than global routing had estimated. The eco
stage therefore reads the SPEF of the routed database for both corners and
repairs hold once more. Every placed cell is locked while the new buffers are
legalized, and every net that touches a new cell loses its wires and is
routed again from incremental guides, with up to three antenna rounds after
it while violations are left. One round left one violation on the 1.1
layout in the first pass of run r11.

The eco stage also buffers every data port and repairs slew and load with
margins of 20% before hold. The SRAM inputs' slew limit at the slow corner
(0.595 ns) is tighter than the one the repair works to, and in run r07 six
SRAM pins extracted over it (up to 0.87 ns). Drivers into SRAM inputs are
therefore upsized by their own rule, twice. Ahead of the repair, a cell
whose SRAM pin reads over 0.40 ns on the extracted parasitics takes the next
drive strength of its function, so the hold repair that follows covers it.
The repair's own new buffers get their wire only once the incremental global
route ends, so after it a new or changed driver whose output slew reads over
0.20 ns is upsized in a second incremental round. Run r08 gives the attempts.

The eco stage reads the scan ports' functional budgets as well as the
functional SDC, so that the scan_in paths into their first flops are
repaired for hold. In run r07, which read only the functional SDC, one of
them ended at +0.002 ns at the fast corner.

With test_mode set, rst_n reaches every reset pin through the synchronizers'
bypass gates, bounded by one clk_dsp period in the scan SDC, and no other
stage times that mode. Release 1.0 met the bound by +0.046 ns, and the third
pass of run r11 missed it by 0.140 ns on the 1.1 layout, where the sound path
lies far from the rst_n pin. Ahead of the repair the eco stage therefore
times the rst_n paths with test_mode at 1 and the scan SDC's bound, and gives
every gate on a path with less than 2.00 ns of slack the next drive strength
of its function, for up to three rounds. The margin is wide because the
stage read the nominal RC when it was set, and because the repair's own fan-out buffers,
which it adds afterwards, lie on these paths. In run r11 they turned +1.09 ns
ahead of the repair into -0.14 ns at sign-off. After the repair the new nets
carry no parasitics, so the paths cannot be timed again there. The hold
repair that follows sees the upsized gates.

Every SRAM output drives one buffer that placement puts at its pin, so the
macro drives a short net and the buffer drives the wire to the capture
flops. In run r06 an unbuffered 210 um read net loaded its pin with 66.5 fF
against 64.

Extraction runs in a session of its own that writes only the SPEF, because
it drops the router's patches from the database it works on. Nets named like
an instance (the outputs of the hand-placed trunk and balance buffers) are
renamed before every extraction and before a SPEF is read, because the SPEF
reader takes a node of such a net for a pin of the instance (STA-1652) and
drops its parasitics. The platform's extraction rules hold one nominal model,
and the sign-off's RC corners scale its capacitance by 1.12 (slow) and 0.88
(fast). The eco stage and the own clock, reset and path reports read copies
of the SPEF whose capacitance unit carries the corner's factor, so they give
the sign-off's figures. In the first pass of run r12 the eco stage still read
the nominal SPEF at both corners and repaired no setup, and the estimator's
operand select (size-1 gates at 89 to 120 fF) read +0.302 ns in the flow and
-0.323 ns in the sign-off. With the corner copies the stage read -0.323 ns,
repaired setup with a margin of 0.10 ns, and the sign-off read +0.296 ns. With the nominal SPEF
at both corners the reset report read +3.885 ns recovery on the audio FIFO's
restart grant at slow on the 1.0 layout, against +3.6253 ns from the
sign-off, and with the corner copies it reads +3.625 ns (run trace-r10).

The eco stage runs in three rounds. The repair sees no parasitics on the
nets that it changes (EST-0027), so a changed net is timed without wire until
the round's own detailed route gives it one. In run r13 the repair ended at
+0.103 ns on the worst setup endpoint and the sign-off read -0.009 ns. The
second round therefore starts from the first round's database and an
extraction of it, repairs with the same margins, and routes only what it
changes. In run r17 the second round in turn ended at +0.119 ns and the
sign-off read -0.196 ns: its fan-out buffers on the standard register's net,
sizes 1 and 2, drove 130 to 140 fF of route that the repair had timed
without wire. The third round repairs the same way on an extraction of the
fanout stage's database, which also puts its hold repair after the split of
the clock buffers. Ahead of the repair the first round also takes out rebuffer chains:
rebuffer cells in series, each driving only the next, which setup repair at
global route strings on a net. In run r13 such a chain of 21 size-1 buffers
stood between the NCO's cosine[3] and the mixer and took 2.2 ns of the
failing path. A chain is pure delay, so its loads move to its input net and
the repair buffers the net again where it needs to. Single rebuffer cells,
which split a net's loads, stay. The chains come out by hand, with the
incremental global route open: remove_buffers stops the session there
(GRT-0703), and run before the incremental route, the removal left the
input net's old guides in place. After each incremental route every
rerouted net must have a guide, or the stage stops.

The Liberty's fanout limit of 8 binds the clock nets too, and the tree
builder keeps it only where a level of its tree has buffers. Where the
levels are short it leaves some out: in run r15 the clk_aud register sinks
lay in a flat strip, and each of the two level-1 buffers drove the 16
level-5 buffers of its half over 380 um. The fanout stage therefore splits
every clock buffer over the limit on the routed database. Its loads are
sorted along the longer side of their box and cut into groups of at most 8;
the group nearest the buffer stays with it, and each further group gets a
copy of the buffer at the group's centre, driven from the buffer's input
net. Only the copies move in legalization, the split nets are routed again
from incremental guides, and the stage stops if a clock net is still over
the limit.

7.11 Scan insertion
-------------------

Scan is inserted after placement and before the clock tree by the flow's own
odb script. OpenROAD's scan_replace crashes on this kit once the power grid
exists, and execute_dft_plan neither adds lockup latches nor orders by clock
edge. The outline of section 7.1 already counts the growth of every flop into
its scan twin, so the swap needs no new floorplan.

The clock domain of every flop is found by walking each clock net from its
port through buffers and the clock gate, and the stage stops if a flop is
reached by no clock. Every flop is rebuilt as its scan twin (sg13g2_dfrbpq_1
as sg13g2_sdfrbpq_1) under its own name, centred on its old place and with
its nets kept, because dbInst::swapMaster needs equal pin lists. The swapped
cells are then legalized.

The flops listed below drive reset trees and are kept off the chains, since a
zero shifted through one would clear the chains behind it. The stage stops
unless it finds exactly these 27.

=========================================  =====  ===============================================
flops                                      count  role
=========================================  =====  ===============================================
u_reset.region_copy[7:0]                   8      regional clk_dsp reset copies (section 7.7)
u_reset.reg_copy, keep_copy, fifo_copy     3      chip-reset copies for the register port, the
                                                  surviving state and the FIFO pointers
u_reset.u_*_sync.stage[1:0]                16     reset synchronizers of every domain
=========================================  =====  ===============================================

Each chain stays within one clock domain and is ordered by location, in bands
30 um high with the direction reversed in every band. The clk_dsp flops are
cut into eight strips of equal count from west to east. Each of their chains
runs south down the west half of its strip and back north up the east half,
so that both ends lie near the north pins. The other three domains have one
chain each, from north to south. A chain that would end on the first stage of
a synchronizer has that flop moved off its end. Every scan input and output
gets an sg13g2_buf_2 at the chain's end, and the scan outputs leave the
tie-low net that the RTL gave them. scan_en drives the scan enable of every
flop, and the RTL connects it to the clock gate's test enable. The shift order
of every flop is written to reports/3_scan_order.txt.

Every flop of the kit has a reset pin, so the flops without a reset in the RTL
have RESET_B tied high, and synthesis leaves one tie cell of each polarity for
hundreds of pins. The stage gives each load a tie cell of its own, because
the Liberty's fanout limit of 8 holds for ties too. scan_en and test_mode are
held by case analysis in the functional SDC, and the resizer leaves a constant
net unbuffered. The stage releases both for its electrical repair, so that
they get buffer trees within the fanout limit, and holds them again for its
reports. In run r03 scan_en had 11,085 loads and took 2,121 buffers.

The chains of run r03 are listed below.

==================  =======  ======
chain               domain   length
==================  =======  ======
scan_out_dsp[0..6]  clk_dsp  1,347
scan_out_dsp[7]     clk_dsp  1,348
scan_out_adc        clk_adc  67
scan_out_vid        clk_vid  117
scan_out_aud        clk_aud  122
==================  =======  ======

The growth in area of run r03 is given below, as utilization of the core
outside the keep-out (3.778 mm2).

==============================  ==========  ===========
step                            cell area   utilization
==============================  ==========  ===========
placed design                   1.297 mm2   48.61%
scan flops (11,083 swapped)     +0.161 mm2  +4.27
tie cells (9,666)               +0.070 mm2  +1.86
scan_en tree, port buffers      +0.015 mm2  +0.40
after the scan stage            1.544 mm2   55.14%
==============================  ==========  ===========

7.12 Routing
------------

Signals are routed on Metal2 to TopMetal1 and clocks on Metal2 to Metal5, and
the keep-out's obstructions (section 7.2) bar every layer below TopMetal2. The
global router's capacity adjustments, listed below, keep Metal2 and Metal3
sparse for pin access.

=========  ==========
layer      adjustment
=========  ==========
Metal2     0.65
Metal3     0.50
Metal4     0.15
Metal5     0.15
TopMetal1  0.15
=========  ==========

After global routing the design is repaired on global-route parasitics with
incremental rerouting (section 7.10). Antennas are repaired with
sg13g2_antennanp diodes before detailed routing and, for what the detailed
route still breaks, in up to two rounds after it, each followed by another
detailed route.

The final stage places plain fill cells only (sg13g2_fill_8 down to
sg13g2_fill_1), because the kit's decap cells break the Metal1 spacing rule
(M1.b). It repeats the macro and supply checks of section 7.9, writes the
database and its DEF, and reports antenna violations, the router's markers
of its last pass, unrouted nets, and the timing, clock latency and electrical
rules at both corners on extracted parasitics.

7.13 GDS and hand-off views
---------------------------

The GDS is streamed by KLayout from the final DEF with the kit's layer map and
the cell and SRAM layouts of the PDK, read in place. The script stops if a
placed master has no kit layout or if no signal vias were read. The hand-off
views are listed below.

==============================  ==================================  ===========
file                            written by                          corner
==============================  ==================================  ===========
atvd.gds                        copy of 6_final.gds                 none
atvd.lef                        write_abstract_lef, keep-out open   none
atvd.v                          write_verilog, fill cells left out  none
atvd_slow.lib, atvd_slow.spef   write_timing_model, write_spef      slow only
atvd_fast.lib, atvd_fast.spef   write_timing_model, write_spef      fast only
atvd_func.sdc, atvd_scan.sdc    mode constraints, stand-alone       both
==============================  ==================================  ===========

Each corner's Liberty and SPEF come from a session with only that corner's
libraries loaded, since with both loaded the fast model took the slow
clock-to-output. The timing model is written from the functional SDC without
its set_driving_cell, which would otherwise be counted into every input arc.
Each SPEF carries the sign-off's RC of its corner, the extracted capacitance
scaled by 1.12 at slow and 0.88 at fast in its C_UNIT line, with the
resistance nominal (section 7.10), and the corner's model is written from it.

The abstract obstructs Metal1 to TopMetal1 over the outline except the PLL
keep-out, which stays open on those layers and their vias, and TopMetal2 over
the whole outline, since the straps cross the keep-out. The views stage stops
if a cell lies in the keep-out or if the block's routing obstruction does not
cover it on every layer below TopMetal2.

Each mode's SDC is written in a session with both corners and both SPEF views
loaded. The sourced helper file and the flow's clock_tree_built test are
dropped, the clocks are propagated, and each port budget that counts from
the mean clock arrival names the register clock pin nearest that mean at both
corners, so that any STA tool reads the file alone. Every exception keeps its
reason beside it. make check-views reads each view back (OpenROAD reads the
LEF, both models and the netlist, KLayout the GDS) and compares the models'
port arcs with the routed block at each corner's SPEF within 0.010 ns. It
also requires the keep-out open below TopMetal2 in the abstract and the rest
of the outline obstructed, and the corner's C_UNIT in each SPEF. The models
leave out the 5% OCV derates.

7.14 Trial run r03
------------------

The scan, clock, route and final stages ran once as run r03 (commit 3d0c775,
8 threads), before the eco stage existed, on a copy of a 32-tap placement
taken during the work of run r01. The design has since been placed at 24 taps
(run r04), so these figures show how the stages behave at full size and are
not the block's. Setup is at the slow corner and hold at both, on placement
parasitics up to the clock stage, global-route parasitics in the route stage
and extracted parasitics in the final stage. The figures of each stage are
given below.

=======  =======  ===========  ===========  ============  ============  ===========
stage    runtime  clk_dsp WNS  clk_dsp TNS  hold WNS      hold WNS      utilization
                  (ns)         (ns)         slow (ns)     fast (ns)
=======  =======  ===========  ===========  ============  ============  ===========
placed   n/a      +0.094       0.000        -0.507        n/a           48.61%
scan     3 min    -0.170       -1.094       -0.385        n/a           55.14%
clock    6 min    +0.020       0.000        -0.029        -0.000 (1)    57.89%
route    72 min   -0.076       -0.170       +0.060        n/a           n/a
final    6 min    +0.563       0.000        -0.228 (16)   -0.061 (7)    57.94%
=======  =======  ===========  ===========  ============  ============  ===========

The figures in brackets are the numbers of failing endpoints. The other
clocks kept at least 8.3 ns of setup slack (clk_adc) in every stage. The
detailed router went from 20,351 markers after its first pass to none after
its sixth, in 46 minutes. The four nets that then broke antenna rules took 14
diodes, and the second detailed route took 19 minutes to clear the 189
markers that the diodes' legalization left. The final database had no router
marker, no antenna violation and no unrouted net, with 3.758 m of signal wire
and 701,870 vias. The marker count is the router's own.

The misses of the run are listed below with their causes.

* Hold at SRAM inputs in the final stage, 16 endpoints at the slow corner
  (worst -0.228 ns, u_aud_fifo A_DIN from u_sound.u_resampler) and 7 at the
  fast corner (worst -0.061 ns), in clk_dsp and clk_adc. The cause is given
  in section 7.10, and the eco stage, not yet run, is the repair.
* Five SRAM read outputs (u_aud_fifo B_DOUT, u_sound.u_delay0 A_DOUT)
  exceeded their 0.06 pF load limit by up to 0.02 pF, because their read
  registers stand away from the pins, and one placement buffer (place16553)
  drove 9 loads. No stage yet repairs these.
* One setup endpoint missed by 0.076 ns on global-route parasitics
  (u_carrier_loop.u_cmixer.u_imag.low_sum[21]) and met on extracted ones.
* clk_dsp insertion delay was over its limit after the clock stage
  (section 7.6).

Not run on this database were the sign-off command, the scan shift
simulation, the project's own clock, reset and grid scripts, and DRC and LVS
of the GDS.

8 Modes and constraints
=======================

There are two modes, each with its own SDC. The SDC clock names are the four
clock port names in both modes. The modes are set out below.

======  =========  =======  ==========================================================
mode    test_mode  scan_en  clocks
======  =========  =======  ==========================================================
func    0          0        four functional clocks at the periods of section 1.1
scan    1          1        25 MHz tester clock (40.0 ns, setup uncertainty 1.2 ns)
                            on all four clock pins under the same four clock names
======  =========  =======  ==========================================================

In scan mode every reset synchronizer is bypassed, rst_n drives the reset trees
and is timed to the reset pins, every memory enable is held low and each chain
stays within one domain (8 chains for clk_dsp, one each for clk_adc, clk_vid
and clk_aud).

The constraints follow these rules.

* The clocks are mutually asynchronous, and no path between two clocks is
  timed as synchronous.
* Port budgets count from the mean clock arrival at the port registers,
  because the integrator balances the block's clock latency in the chip tree.
  Every port is driven by sg13g2_buf_2 and loaded with 15 fF.
* FIFO pointers cross in Gray code, and every other crossing passes a
  synchronizer. FIFO data is read only after the pointer has passed, so the
  macro ports are timed within their own clocks.
* test_mode and scan_en are set by case analysis.

Every bound is a max-delay that ignores clock latency, with its hold check
false. The bounds of both modes are listed below in ns.

============================================  ======  ======  ==================================
paths                                         func    scan    reason
============================================  ======  ======  ==================================
reg_addr, reg_wdata, reg_write to capture     17.39   17.39   bundled with reg_req, two periods
                                                              (section 7.8)
reg_req to its first stage                    8.695   8.695   synchronizer input
reg_rdata, reg_ack from their registers       8.695   8.695   stable a cycle before reg_ack
rst_n to every pin it reaches                 8.695   8.695   first stages in func, every reset
                                                              pin in scan (test_mode bypass)
valid_clk_* to their first stages             8.695   8.695   synchronizer input
clk_dsp to and from each stoppable clock      8.695   8.695   Gray pointers and synchronizers,
                                                              the shorter period of each pair
ADC inputs, AGC, CVBS and audio outputs       timed   8.695   no budget in scan shift
============================================  ======  ======  ==================================

In scan mode the scan ports take 10.0 ns in and out against their own
domain's clock at the mean arrival. The functional data ports have no budget
there, and a port delay without a budget would fail the specification's
limits, so they are bounded like the asynchronous inputs instead.

Every exception carries its reason beside it in the SDC. On an earlier
placement of the full block (netlist 55bb0a5c) the early sign-off run passed
its lock, sdc, constrained and exceptions checks in both modes.

9 Resets and clock stop
=======================

9.1 Reset sources
-----------------

There is one asynchronous chip reset (rst_n) and a valid flag for each
stoppable clock. Every domain has a two-stage synchronizer that asserts
asynchronously and releases on its own clock. test_mode selects rst_n in place
of each synchronizer output. The reset signals from reset_ctrl, all active
low, are listed below.

=================  =======  ===================================================
signal             clock    asserted by
=================  =======  ===================================================
rst_dsp_n[7:0]     clk_dsp  rst_n, SOFT_RESET_DSP (eight regional copies)
rst_keep_n         clk_dsp  rst_n only (surviving loop state)
rst_reg_n          clk_dsp  rst_n only (register port and register file)
rst_adc_n          clk_adc  rst_n, SOFT_RESET_ADC, valid_clk_adc low
rst_vid_n          clk_vid  rst_n, SOFT_RESET_VID, valid_clk_vid low
rst_aud_n          clk_aud  rst_n, SOFT_RESET_AUD, valid_clk_aud low
rst_fifo_*_n       each     rst_n only (FIFO pointers, pointer synchronizers
                   side     and restart handshake state)
=================  =======  ===================================================

The regions of rst_dsp_n are: 0 for the ADC FIFO read side, dc_remove and
iq_correct, 1 for the half-band stages and skid buffer, 2 for sync_detect,
synctip_store and iq_lms, 3 for carrier_loop, 4 for nyquist_filter, 5 for
if_agc, synctip_clamp, interp2 and the CVBS FIFO write side, 6 for the sound
mixers, CIC and channel filters, and 7 for the detector, de-emphasis,
resampler and audio FIFO write side.

A stoppable domain leaves reset at the second rising edge of its clock after
its last reset source is removed. The first sample of clk_adc can be taken at
the third rising edge after valid_clk_adc rises (with rst_n high and
SOFT_RESET_ADC clear).

9.2 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other domains running. What each reset does
on its own is given in this table.

===============  ================================================================
reset            effect
===============  ================================================================
rst_n            Every domain enters reset at once. Both sides of every FIFO,
                 their pointers, pointer synchronizers and handshake state are
                 cleared asynchronously and together, with the release
                 synchronized in each domain. The register file returns to its
                 reset values and any register transfer is abandoned. This works
                 with any clock stopped, and nothing is left in flight.
dsp soft reset   The quiesce sequence of section 9.5 runs. The datapath and the
                 FIFO dsp sides stop, the datapath registers are cleared, and the
                 surviving state (section 3.4), the register port, the register
                 file and every FIFO pointer are kept. The ADC FIFO keeps filling
                 and loses nothing. The CVBS and audio FIFOs receive no words, so
                 their outputs drain and restart at their start rules, and
                 cvbs_data and cvbs_sync hold the last word sent meanwhile.
clk_adc reset    Capture stops at once. A sample already captured is written once
(valid low or    at the next clk_adc edge (section 9.4). The dsp side drains
SOFT_RESET_ADC)  every entry that was written and then sees no samples, so the
                 datapath and loops wait with their state. Nothing is flushed.
clk_vid reset    cvbs_data, cvbs_valid and cvbs_sync fall at once. The dsp write
(valid low or    side of the CVBS FIFO stops writing and discards (counted in
SOFT_RESET_VID)  CVBS_DROP). On release the restart handshake runs and output
                 starts at the 64-word threshold.
clk_aud reset    aud_ch1, aud_ch2 and aud_strobe fall at once. The dsp write side
(valid low or    of the audio FIFO stops writing and discards (counted in
SOFT_RESET_AUD)  AUD_DROP). On release the restart handshake runs and the first
                 strobe follows the start delay. The trim is kept.
===============  ================================================================

9.3 FIFO rules
--------------

The three FIFOs use Gray pointers and are designed so that a dropped valid
loses or repeats no sample on the clk_dsp side. The rules below hold for all
three.

* rst_n alone clears a FIFO pointer, a pointer synchronizer or the restart
  handshake state, on both sides at once. A domain reset never does, so the
  other side never sees a pointer move by more than one Gray step.
* In a stoppable domain the memory enable and the pointer of the FIFO path
  take no asynchronous domain reset. They stop one registered stage after the
  domain reset asserts, because the stage before them is blocked by the reset,
  and run again after the domain's own release. An asynchronous clear there
  could split a memory write from its pointer step. Every other register of
  the domain, the output ports among them, takes the asynchronous reset,
  except the ADC capture registers of section 9.4.
* On the dsp side the FIFO enables and pointer steps are stopped by
  dsp_quiesce, never by the asynchronous dsp reset (section 9.5).
* The read side reads only entries that the synchronized write pointer has
  passed, and the write side writes only entries that the synchronized read
  pointer has freed. A macro entry is therefore never read and written at the
  same time.

The ADC FIFO is written on clk_adc and read on clk_dsp, which never stops.
While clk_adc is in reset the write side takes no new sample, and clk_dsp
drains every entry that was written. Nothing is flushed. A sample that finds
the FIFO full is refused and counted in ADC_DROP.

The CVBS and audio FIFOs are written on clk_dsp and read on a stoppable
clock, and their restart uses a handshake of three signals that cross in
both directions. The read side sends arm and request, and the write side
sends grant. The sequence is as follows.

1. While arm is low the write side is stopped. It writes nothing, discards
   every word it is offered and counts each in CVBS_DROP or AUD_DROP. A word
   that finds the FIFO full is discarded and counted in the same way.
2. The domain reset of the read side lowers arm at once.
3. After its release the read side toggles request, unless a request is
   still unanswered, and waits.
4. The stopped write side answers by copying request to grant, which tells
   the read side that no write is under way.
5. When grant equals request, the read side loads its pointer from the
   synchronized write pointer, which drops every stale entry, and then raises
   arm.
6. The write side, seeing arm, resumes writing. Until then it ignores the
   read pointer, so the load is never seen mid-change.

A reset of the read side at any point of the sequence returns it to step 2.
A level acknowledgement in place of the toggled request, and a request
toggled on every restart, were both rejected. The FIFO model carries them as
variants that it must catch (section 10.2).

The CVBS read side starts output when 64 words are visible (section 5.1), and
the audio read side a fixed start delay D after the first frame is visible
(section 9.6). On an underflow the read side stops output (cvbs_valid low, no
aud_strobe) and returns to its start rule, and the CVBS read side keeps the
words that it has already fetched for the next start.

9.4 ADC capture and write pipeline
----------------------------------

A sample is taken at every clk_adc edge at which adc_valid is high and the
domain is out of reset. The capture is blocked at the D input of the capture
valid register by rst_adc_n itself, whose assertion is asynchronous, so no
sample is taken while the domain is in reset. Gating the capture with a
separately synchronized valid flag instead would take samples between the
restart of the clock and the return of its flag (review finding R5).

The capture valid register is the memory enable of the next edge. It takes no
domain reset, so a sample captured at edge k is written, and the pointer
steps, at the next clk_adc edge, whether or not the domain has entered reset
in between. If the clock stops after edge k, the write happens at the first
edge after the clock restarts, which may come before the domain's release.
If the FIFO is full at that edge by the write side's read pointer, which
after a stop still holds its value from before the stop, the sample is
refused and counted, even if the clk_dsp side has drained the FIFO meanwhile.

The data and overrange capture registers take no reset at all and load at
every clk_adc edge. The write of a sample captured at edge k happens at edge
k+1, before any other value can replace it, and if the clock stops in between
the registers hold it, so the sample is written exactly once with its own
value. With a domain
reset on those registers a clock stop after edge k would zero the captured
sample, and the pending write would store zero while the count of samples
still matched. The restart run therefore compares sample values and not only
counts.

rst_n clears the pending write, the write pointer and its synchronizers
asynchronously, even with clk_adc stopped. A pointer cleared only at the next
clk_adc edge would leave the two sides apart after a chip reset with the clock
stopped (review finding R4).

9.5 dsp soft reset
------------------

An asynchronous clear of the datapath near a clock edge could clear a FIFO
enable in one flop while the pointer flop still steps, or clear part of a
binary pointer. The dsp soft reset is therefore wrapped in a synchronous
quiesce. reset_ctrl drives dsp_quiesce, a registered clk_dsp signal. The
sequence after a write of 1 to SOFT_RESET_DSP is given below, counted from
the clk_dsp edge at which the register takes the write.

========  ==========================================================
cycle     event
========  ==========================================================
0         SOFT_RESET_DSP and DSP_RESET read 1
1         dsp_quiesce rises
3         rst_dsp_n[7:0] assert, SOFT_RESET_DSP clears itself
9         rst_dsp_n[7:0] release together, through the central
          synchronizer, after six cycles in reset
11        dsp_quiesce falls, DSP_RESET reads 0
========  ==========================================================

While dsp_quiesce is high the ADC FIFO read and the CVBS and audio FIFO writes
do nothing, and the surviving state does not update. The reset and FIFO unit
testbenches (make unit_fifo) check that no FIFO enable or pointer step occurs
under dsp_quiesce, because the top-level testbench cannot see it at the
ports. The sequencer holds the
reset for six cycles whatever the bit does afterwards, so no runt reset pulse
can occur.
A write of 1 while a sequence runs, the cycle of the self-clear included,
leaves the bit set, and a further sequence follows with its cycle 0 at cycle
11 of the running one, so dsp_quiesce is low for cycle 11 alone.
A CVBS word or audio frame that meets dsp_quiesce is dropped and not counted,
because CVBS_DROP and AUD_DROP count only words discarded while the read side
is in reset or the FIFO is full. Samples already read from the ADC FIFO into the
datapath are lost with its reset. The first sample read after dsp_quiesce
falls is the oldest entry not yet read.

9.6 Restart latency
-------------------

Each domain gives its first valid output within 512 of its own cycles after
its valid flag returns. The budget is the handshake, the wait for the first
sample and the start delay, and it presumes that samples are arriving. It is
derived below.

=======  ==============================================================  ========  ========
domain   sum                                                             budget    measured
=======  ==============================================================  ========  ========
clk_adc  synchronizer (2) and the first capture                          3         3
clk_vid  handshake (about 8), pointer synchronizer (about 3), start      about 78  80
         threshold (64 words at one per clk_vid cycle) and the first
         three words fetched
clk_aud  handshake (about 8), longest frame gap (274), start delay D     445       367
         (160) and the strobe stage (3)
=======  ==============================================================  ========  ========

The measured column is the worst latency of test=restart. For clk_adc the
first sample can be taken at the third edge after valid_clk_adc rises. For
clk_aud the start delay must exceed one resampler input period (45.5 clk_aud
cycles) and the pointer synchronization of the first frame, and it sets the
centre of the trim (section 5.2). With D = 160 the budget leaves 67 of the 512
cycles for the synchronization of the first frame (about 3 clk_aud cycles)
and the spread of the handshake.

9.7 Restart run schedule
------------------------

The restart run lasts under 50,000 clk_dsp cycles (435 us). It stops clk_adc
and clk_vid 20 times each and clk_aud 5 times, at random phase, and drops
each valid flag with its clock. The budgets of section 9.6 presume arriving
samples, so clk_adc stops last at most 2 us and lie outside the 512-cycle
windows after each clk_vid and clk_aud valid return (19.0 us and 41.7 us).
Audio stops begin only after the sound chain delivers frames. The windows of
clk_vid and clk_aud may overlap each other, and a clk_vid stop may begin
inside the window of the previous clk_vid return once that restart has given
its first word. A schedule that fits in the run is estimated below.

==============================================================  ==============
part of the run                                                 time (us)
==============================================================  ==============
start, until audio frames leave (pipeline, start delay)         about 40
5 clk_aud stops with their first strobe, 20 clk_vid stops of    about 230
up to 2 us with their first word (about 5 us each) in the
same stretch, and the last windows
20 clk_adc stops of up to 2 us with equal gaps                  about 80
total, against 435 us                                           about 350
==============================================================  ==============

The run prints the FIGURE lines of section 10.3 and compares the values of
the CVBS words, not only their count, with the model.

10 Verification
===============

10.1 Reference model
--------------------

The specification and a bit-exact Python model come before the RTL. The model
writes stimulus and expected outputs into tests/cases/ (adc.hex, regs.hex,
cvbs.hex, audio.hex, agc.hex and info.txt per case), and every generated file
says so in its header. Output comparison allows the CVBS slip, so a word with
sync flag 1 may be repeated or skipped at cvbs_data, while words with sync
flag 0 appear exactly once and in order. After a clk_vid restart the output resumes
at a later word of the expected sequence.

10.2 Murphi models
------------------

The FIFO and reset protocol is a main job of the block, so it is model-checked
in Murphi before its RTL is written. make model builds and runs the models
outside CI, each within five minutes.

The FIFO model covers the messages between the two sides of one FIFO with 4
entries, that is the write side on clk_dsp with dsp_quiesce, the read side on
a stoppable clock with its domain reset at any time, and the handshake of
section 9.3. Each direction of the crossing is a queue of snapshots of the
sender's outputs, which the receiver sees in order and may skip. A message that
a state does not expect is an error. It checks that no entry is written that
the reader owns, that no entry is read before it is written, that the first
sample after a restart is the first one written after the re-arm, that no
sample is lost or repeated, that the write side never runs on a stale read
pointer, and that the read side can always re-arm.

The write-pipeline model covers the ADC FIFO write side cycle by cycle
(capture, enable, memory write, pointer step, synchronized stop) with
2 entries, with rst_n, clock stop and start, valid loss, the soft reset and
dsp_quiesce at any time, and with the domain reset asserting exactly at a
clk_adc edge, where every register that samples it may see either level. A
scoreboard of accepted samples checks that none is lost, repeated or
corrupted, that nothing is captured while the clock is not valid, and that
every accepted sample can reach the read side.

Each model also carries the rejected designs as variants, which make model
runs and requires to fail. They are listed below.

===============  ========================================================  ===========
model            variant                                                   finding
===============  ========================================================  ===========
FIFO             level acknowledgement in place of the toggled request     section 9.3
FIFO             request toggled on every restart                          section 9.3
write pipeline   memory enable cleared by the domain reset                 section 9.3
write pipeline   data registers cleared by the domain reset                case 5
write pipeline   capture gated by a separately synchronized valid flag     R5
write pipeline   write pointer cleared only at a clk_adc edge              R4
===============  ========================================================  ===========

The models leave out the data path behind the FIFO, the pointer width (3 bits
for 4 entries, 2 bits for 2), and the timing inside a clock period other than
the coincidence of an edge with the reset. Each counterexample becomes a
testbench test. Their results are recorded with the run that makes them.

10.3 Testbench runs
-------------------

The self-checking testbench is written from this specification by someone
other than the RTL's author, and it has at most twelve runs. The runs are
listed below.

=======================  ==================================================================
run                      content
=======================  ==================================================================
workload                 sustained traffic, prints FIGURE cycles, adc_msps and cvbs_msps,
                         each rate counted over a whole number of its own clock's cycles,
                         and ends by comparing the loop registers (IQ_WEIGHT_RE,
                         IQ_WEIGHT_IM, CARRIER_FREQ) with the model's loaded values
restart                  stop and restart of clk_adc, clk_vid and clk_aud (section 9.7),
                         prints FIGURE restart_cycles, restart_adc_stops,
                         restart_vid_stops, restart_aud_stops, restart_adc_latency,
                         restart_vid_latency, restart_aud_latency,
                         restart_lost_samples and restart_repeated_samples
resets                   each domain's reset alone in mid-traffic (rst_n, the four soft
                         resets, each valid flag), with a register access in the first
                         cycle after each reset ends, then twice rst_n followed by a dsp
                         soft reset before any sample and the restart case compared word
                         for word
chip_reset_adc_stopped   rst_n while clk_adc is stopped, then restart
valid_glitch             clock restart before valid returns, and a valid glitch with
                         the clock running
regs                     register port: every register, reset values, access types,
                         RC clear against increment, soft-reset write during a transfer,
                         DSP_RESET read back across eight dsp soft resets (1 up to access
                         cycle 10, 0 from cycle 13), and the overrange case compared word
                         for word
standards                D/K, I and M/N for 14 lines, L for 26, the reserved code and
                         the loops disabled, each ending by comparing the loop registers
                         with the model's loaded values. Two L cases with 80 % AM sound
                         are judged at the registers: l_sound_3k (3 kHz tone) must set
                         SYNC_LOCK within 12 lines and hold it, and l_line_offset (one
                         line frequency off, 1 kHz tone) must acquire, lock and drop a
                         false lock by the rules of section 3.1.4. B/G runs on a strong
                         signal with both FM carriers at full deviation with a 15 kHz
                         tone, compared until a last step changes it to L without a soft
                         reset, and the AGC must step within two lines. l_vertical
                         (L colour bars from white across the second field's vertical
                         interval, 80 % AM sound) must set SYNC_LOCK within 12 lines
                         and hold it to the end. image_bg_low and image_bg_high (B/G
                         with the image of the signals run, LMS_ENABLE low, carrier 60
                         kHz below and 90 kHz above nominal) and pull_in_bg (B/G
                         without imbalance, LMS_ENABLE high, 95 kHz below) are judged
                         as the signals run's image cases
signals                  the B/G mirror case, mirror_grey (main sound carrier alone on
                         the mirror of a flat grey picture, in which every IQ_WEIGHT load
                         must come closer to the correcting weight until it lies within
                         -40 dB, and stay there), and the vertical interval from the
                         carrier one line frequency off with a 14 dB level step during
                         acquisition, each in full with the loop registers compared.
                         image_bg and image_l (colour bars, the standard's sound, an
                         imbalance of -1.0 dB and -5 degrees, LMS_ENABLE low, carrier
                         2 kHz off) must set CARRIER_LOCK within 40 lines of SYNC_LOCK,
                         hold it, and read CARRIER_FREQ within 100 Hz of the carrier 16
                         lines after the lock. offset_dk (D/K, LMS_ENABLE high, +1,132
                         Hz, ADC offset (+121, +21) from the reset) and offset_bg (B/G,
                         LMS_ENABLE low, +1,453 Hz, (-62, -163)) are judged the same way
                         without imbalance. In offset_step_bg (B/G, (+140, -140)) and
                         offset_step_dk (D/K, LMS_ENABLE low, (+100, -100)) the offset
                         appears 30 lines after CARRIER_LOCK, and the lock must hold for
                         the 40 lines after it and end within 100 Hz
ppm                      clk_aud 200 ppm off nominal in each direction, clk_vid first
                         3,000 ppm fast and then 6,000 ppm slow for a quarter of the run
                         each, so that the CVBS fill leaves its band in a run this short,
                         then 200 ppm each way, with a slip required in both directions
trim                     clk_aud 8,000 ppm slow over the first 22 lines of the workload
                         case. AUD_TRIM must first step to at most 80 and then rise
                         once per block of eight frames, at least three times or up to
                         its limit of 368
fifo_limits              overflow of the CVBS and ADC FIFOs and underflow of the CVBS
                         and audio FIFOs. ADC_DROP during a 150 MHz clk_adc stretch is
                         held to what the paced reads allow (samples offered less half
                         the clk_dsp cycles less 256)
fifo_rates               clk_vid 3% fast and then 1% slow, past what the slip follows,
                         and clk_aud held with aud_valid high for 5.5 ms and then run at
                         eight times nominal. CVBS_DROP plus CVBS_SLIP must equal the
                         words missing or repeated at the output, the audio frames
                         delivered plus AUD_DROP must equal the model's, and both
                         outputs must return to normal at nominal rates
=======================  ==================================================================

The vertical case starts the carrier loop one line frequency (15.625 kHz)
off, where the phase error summed over the training windows alone is zero.
Its output is compared word for word with the model, and the field sync
follows from line 22.

The same case starts at -20 dBFS and steps up 14 dB between two acquisition
windows, because only a window at least four times stronger than the last
full window drives the normalized in-phase samples past the phase detector's
positive limit (mutant 14 of section 10.6). A step changes no phase, and the
level of the window after it is set before it, so the case generator places
the step on a run without it: halfway before the first full acquisition
window after the level-measuring one in which the step's gain would take a
normalized in-phase sample past the limit.

The limit reaches the outputs only through the acquisition step 4 fd of that
window, which saturates at 2^23 once abs(fd) exceeds 2^21. A step of 24 dB
drives both operands to their limits and fd beyond 2^21 whether the limit
is right or not, so the step is 14 dB. The generator refuses a case in which
the window after the step leaves the loop's acquisition, in which no
in-phase sample of it passes the limit, or in which a model run with the
limit reading -1 leaves every output unchanged. With make cases at 24 taps on
the current sources the step lands at ADC sample 39,868 (line 11.5), 14
samples of the next window pass the limit, fd reads 1,369,443 there (318,617
with the limit reading -1), and the model's loop locks at line 23.05 (21.05
with it).

Each case runs in full, and the drain after it ends 25 us after the last
expected CVBS word, audio frame and AGC update, which is longer than one audio
frame period, so that a surplus output still shows. The testbench reads the
word files with $readmemh, which stops the run on a line that is not hex, and
takes each file's length from the first entry that the file leaves at its
fill value.

The audio trim acts on a time scale of 13 ms, and within the clock tolerance
the first underflow without it would come after about 93 ms, which no RTL run
reaches. The trim run therefore holds clk_aud 8,000 ppm slow, outside the
tolerance, so that the trim acts within a short run. In run bench-h1 AUD_TRIM
read 40, 117, 195, 272, 350 and 368 after 16, 24, 32, 40, 48 and 56 frames.
The behaviour at 200 ppm over a longer time is covered by the sound model's
FIFO timing study (1 s at nominal and 200 ppm each way) and by the sound
unit's trim runs (6 million cycles against the model). The ppm run checks only
the continuity of the audio and the trim events that occur.

The fifo_rates run overflows the audio FIFO with 5.5 ms of held clk_aud
(256 frames at 48 kHz take 5.3 ms). Its checker cannot tell a discarded
sync-tip word from a skipped one, so it compares the sum of CVBS_DROP and
CVBS_SLIP with the output.

The workload case is generated with seed 1104, which a search with the model
over seeds 1100 to 1260 found as one of six in which an error in bit 9 of the
estimator's line error products changes the loaded weight. The ports show
only the top 16 bits of the weight accumulator, so the error shows only when a
weight lies near a word boundary. The case generator therefore replays each
estimator update with that error and refuses a workload case in which no
loaded weight changes. With the release 1.0 estimator the catch held for
every bench seed tried (workload with seeds 1 to 3, trim with seeds 11 to 13),
and this has not been repeated for the estimator of section 3.2.

The workload and restart runs measured the figures below in run b03. Run
bench-h1 gave the same figures except bench_cycles (242,540), because the
drain after the workload case then lasted a fixed 60 us.

==============================  ==========  =============
figure                          measured    run
==============================  ==========  =============
bench_adc_msps                  54.0015     test=workload
bench_cvbs_msps                 27.0000     test=workload
bench_cycles                    238,918     test=workload
bench_restart_cycles            33,728      test=restart
bench_restart_adc_stops         20          test=restart
bench_restart_vid_stops         20          test=restart
bench_restart_aud_stops         5           test=restart
bench_restart_adc_latency       3           test=restart
bench_restart_vid_latency       80          test=restart
bench_restart_aud_latency       367         test=restart
bench_restart_lost_samples      0           test=restart
bench_restart_repeated_samples  0           test=restart
==============================  ==========  =============

10.4 Unit testbenches
---------------------

Each unit group has its own testbenches against the model, run by make. The
checks that only a unit testbench can make are listed below.

================  ==================================================================
make target       content
================  ==================================================================
unit_frontend     every sync flag, fill slot, estimator picture sum, phase test,
                  line error, block error, accumulator and weight load against
                  the model, with slots 8 to 12 cycles apart, on the standards,
                  the vertical interval, a line-timing jump, short tip bursts,
                  five signals of the convergence run and 83 estimator buffers
                  (bad, short, long and skipped lines, porch ranges a sample late
                  or early, turned sound carriers, a porch brighter than the tip,
                  both amplitude thresholds, both accumulator limits, load points
                  at 1,699 and 1,700 slots). The first and last sample of every
                  training window against the model's flat range of its line,
                  on normal, equalizing and broad-pulse lines of every standard.
                  Also the estimator convergence run of section 3.2 and the flat
                  ranges of section 2.5.
unit_video        carrier-loop acquisition model (section 3.1.4), round-trip
                  assertion, Nyquist filter at 24, 32, 40 and 48 taps, clamp, AGC
                  and interpolator against the model
unit_video_tip    sync-tip settling of the standard cases (section 2.6.2), printed
                  as a table and not judged. It fails only when a case cannot be
                  measured (no carrier lock, no CVBS or lock stream, or no sync
                  word after line 60)
unit_sound        every standard, reserved code, dsp_quiesce, overload, slots
                  exactly 8 cycles apart, resets in mid-run with a sample in the
                  first cycle after, schedule assertions in every cycle, four-state
                  Icarus runs, trim runs at nominal, +200 and -200 ppm and across
                  a clk_aud stop, replayed through the model
unit_fifo         reset control (quiesce sequence, regional copies), ADC FIFO
                  capture and write pipeline with sample values compared, CVBS
                  and audio FIFO read sides at 500 ppm each way with underflow,
                  restart handshake at four clock ratios, and no FIFO enable or
                  pointer step under dsp_quiesce
unit_trim         audio rate trim against its block-mean rule cycle by cycle (band
                  edges, truncated mean, limits, queue overflow, quiet resync,
                  chip reset in mid-block), and the trim fed by the audio FIFO RTL
unit_regs         register port and register file
================  ==================================================================

The frontend, video and sound benches also run from a random start, with every
register and memory at all ones and from seeds 1, 2 and 3, and judge outputs
only once reset has acted. Every case passed in the recorded runs of these
targets, the 76 random-start runs of the video benches among them, apart from
the window misses below. Planted faults check the checks. Each of 22 changed
copies of the front-end RTL, four ways for old state to reach the audio, 16
listed faults of the reset and FIFO logic and nine faults of the rate trim is
caught by these benches.

The training-window check of make unit_frontend_rtl fails in four cases
(sync_i, sync_mn, sync_reserved and sync_mn_field) on the one equalizing line
that the first vertical interval after lock leaves unskipped (section 2.5),
and make unit_frontend_flat fails on the same lines of its runs (16 windows).
Both are listed misses. On every other line of every case the window lies
inside the flat range. With the window of release 1.0 (22 to 69, L 90 to 137)
the check fails on every window of a normal line in the negative-modulation
cases and on 10 of the 25 windows of sync_l_flat, whose grey picture puts a
step at the start of the active line. The ramp of sync_l starts at black and
leaves its porch flat, so that case passes with either window.

The trim runs of unit_sound and the model's trim replay lower the write
side's count in the same cycle as the read pulse, while the FIFO lowers it a
cycle earlier. This hid a fault in which the trim's quiet resync dropped the
entry being read, so that no latency was ever taken (979 frame writes, 976
resyncs and no latency over the nine top-level runs before the fix of
section 5.2). The unit_trim bench with the audio FIFO RTL failed on that
fault and passes with the fix.

10.5 Project scripts
--------------------

The project's own scripts cover a scan shift simulation through every chain,
a short four-state simulation of the block after reset, clock insertion delay
and skew per domain with macro clock pins, recovery and removal slack per
domain at both corners, utilization outside the keep-out and the grid's DC
current density. The utilization is also checked by the floorplan check of
section 7.9. The two simulations are described below.

make check-scan-shift traces every chain in the gate netlist from its scan
input to its scan output and shifts a random pattern through all eleven in
Verilator with test_mode and scan_en high. Each chain must return the pattern
bit for bit after exactly its traced length. The simulation is two-state and
covers shift only, so capture is not checked. On the final netlist of run
r06 the eight clk_dsp chains hold 1,300 or 1,301 flops and the clk_adc,
clk_vid and clk_aud chains 67, 118 and 122, and all eleven pass (10,711 scan
flops, 27 plain flops off the chains). The check was seen to fail on a
broken chain.

make check-xprop runs the RTL in Icarus for 1 ms after the chip reset, once
with every clock running (normal) and once with clk_adc and valid_clk_adc low
through reset and clk_adc started 2 us after the release (adc_stopped). Every
output is sampled at each falling clk_dsp edge. No output may be unknown in
reset, no control output may be unknown once its domain has left reset, no
data output while its strobe or valid is high, and every strobe must be seen
high. Neither run found an unknown output. The check was seen to fail on a
control register without reset. It has these known weaknesses:

* A synchronous reset of the ADC FIFO write pointer still passes, because the
  synchronized reset is still asserted when clk_adc restarts.
* The RTL simulation is X-optimistic, so an unknown condition of an if or a
  case statement takes a known branch.
* scan_out is tied low in the RTL, so the scan outputs pass trivially.

10.6 Coverage and mutants
-------------------------

The sign-off command measures line and branch coverage and draws mutants over
the testbench runs and the extra benches reset_ctrl_tb, tb_rate_trim,
tb_trim_fifo and, in release 1.1, tb_lms_corners, and make ci runs both with
the function checks. tb_lms_corners plays the estimator's guard cases (zero
power, zero turn, zero range sums, zero tip size, the wider porch sum, a zero
block error, a negative step shift and both weight limits) from the
lms_corners case that model/gen_cases.py writes, and compares every weight
load with the model. It reaches 12 of the 13 estimator branches that the
testbench leaves, and the one left is the default arm of the product group
case, which no named group code selects. At a release only the testbench's
own figures count. Two points are excluded from
coverage, with their reasons in the sign-off configuration: the default arm of
channel_fir_rom, which the folded address never selects, and the default
state of iq_lms, which no input reaches. Mutants proved equivalent are not
counted: two of each draw in release 1.0, and two of the general and three of
the control draw in release 1.1. The results are listed below.

======================================  ========  ===========================
figure                                  result    run
======================================  ========  ===========================
lines, testbench only                   97.50%    coverage-h1
branches, testbench only                96.37%    coverage-h1
lines, with exclusions and extra        98.31%    coverage-h1-after
benches
branches, with exclusions and extra     98.06%    coverage-h1-after
benches
lines, with exclusions, testbench only  97.6%     coverage-h1-after
branches, with exclusions, testbench    96.5%     coverage-h1-after
only
lines, testbench only, release 1.0      98.4%     rel-r09
branches, testbench only, release 1.0   97.7%     rel-r09
lines, with extra benches, release 1.0  98.4%     r10
branches, with extra benches, release   98.1%     r10
1.0
mutants, general draw, release 1.0      28 of 30  tests-h2, r09, r10
mutants, control draw, release 1.0      16 of 20  tests-h2, r09, r10
lines, testbench only, release 1.1      98.3%     func-e1
branches, testbench only, release 1.1   97.5%     func-e1
lines, with extra benches, release 1.1  98.3%     func-e1
branches, with extra benches, release   97.8%     func-e1
1.1
mutants, general draw, release 1.1      29 of 30  func-e1
mutants, control draw, release 1.1      18 of 20  func-e1
======================================  ========  ===========================

Run coverage-h1 had neither exclusions nor extra benches, and run
coverage-h1-after had reset_ctrl_tb and tb_rate_trim but not tb_trim_fifo.
Both were made before the trim fix of section 5.2 and before the trim and
signals runs were added. Runs r10 (with the extra benches) and rel-r09 (the
testbench alone, the figures a release is held to) measured the current
sources. Run tests-h2 (the sign-off bench and mutant checks with the fifo_rates
run and the new resets and standards steps) is at the current sources, and the
testbench alone gives its figures. It catches mutants 2 and 11, which survived
run mutants-h1c. Mutant 2 (fill[2] of the Nyquist filter inverted) was not
equivalent: after a dsp soft reset before any sample it starts the filter
four samples early from old delay-line data. Mutant 11 (positive_d of
sync_detect stuck at 0) shows when STANDARD changes to L without a soft reset.

The unit testbench tb_phase_detect (make unit_video) drives the phase
detector at every level from 4 to 16, on both sides of each saturation limit
and at full scale, and compares every output in every cycle with its own
reference of section 3.1.3. The reference covers the level step at the end of
a full window, the limits at bits 4 and 16, the short, empty and quiesced
window ends that leave the level, and the two-sample phase error after valid
and invalid samples. It fails on a copy of phase_detect whose positive limit
is 32765 and on one whose normalized in-phase sample reads -1 above the
positive limit, which is mutant 14's effect. It is not an extra bench of the sign-off command,
because that command places its mutants only in its netlist of the whole
block. Run tests-h3 repeated the bench, coverage and mutant checks with it
added as one: mutant 14 still survived, the run of mutant 14 on
tb_phase_detect passed, and both draws gave the same scores as run tests-h2.

Mutant 14 inverts the sign bit of norm_i's positive limit, which Yosys holds
as two bits, so the limit reads -1 in place of 32767 and the frequency
detector's in-phase operand reads -1 in place of 4095. The level step of the
vertical case (section 10.3) catches it at the top level. In run func-e1 on
the release 1.1 sources the signals run failed with it.

With the image zeros of release 1.3 mutant 14 survived the 24 dB step of the
vertical case (run ci-e6). The window after that step took 15 in-phase
samples past the limit, and fd read -2,124,786 with the limit and -6,283,648
with the mutant. Both lie beyond 2^21, so the acquisition step saturated at
-2^23 in both, the integrator read -7,277,096 after the window in both, and
the model's outputs were identical (run mut14-e1). With the 14 dB step the
model's outputs differ in 33,424 of 69,010 CVBS words, 84 of 123 audio
frames and the number of AGC updates (14 against 12), and the signals run
fails on an RTL copy whose norm_i reads -1 above the limit, which passes it
with the 24 dB step (run mut14-e2).
A positive operand limit of 4094 in place of 4095, which is not in the draw,
changes fd in no window of this case in the model (run mut14-e1).

The draws of release 1.1 differ from those of release 1.0 in number and, in
the control draw, in content, because the estimator's new logic takes part of
the draw. The 1.0 survivors 110 (loop bound of the old estimator's sum clear)
and 111 (frequency detector's history update) are not drawn in 1.1, and 1.0's
survivor 106 is 109 in 1.1. The surviving mutants of release 1.1 (run
func-e1) are listed below with the reason each survives.

====  =======  ==========================================  ===============================================
no.   draw     change                                      reason
====  =======  ==========================================  ===============================================
23    general  read enable of the ADC FIFO RAM stuck on    the extra reads never reach rd_data while
                                                           test_mode is low. An SBY proof of the FIFO with
                                                           the RAM's read data as a shared free input
                                                           passed with test_mode held low and found a
                                                           difference only when test_mode toggles in
                                                           traffic. The proof ran outside the repository
                                                           and its files are not committed
92    control  !pop stuck at 1 in the trim's queue count   acts only when a frame write and a read event
                                                           fall in one cycle
109   control  ~request stuck at 1 in the audio FIFO's     skips the restart grant only on a later clk_aud
               restart request                             restart after the write side has stopped
====  =======  ==========================================  ===============================================

11 Targets
==========

The specification's limits and goals are listed below with the check that
measures each.

=====================================  ============================  ==========================
target                                 limit                         checked by
=====================================  ============================  ==========================
setup uncertainty                      3% of each period (0.261,     SDC, sign-off timing
                                       0.556, 1.112, 2.442 ns,
                                       scan 1.2 ns)
hold uncertainty                       0.05 ns on every clock        SDC, sign-off timing
setup and hold slack                   at least 0, slow corner       sign-off timing
                                       setup, both corners hold
clock skew                             at most 0.6 ns per domain     clock report script
insertion delay                        at most 2.7 ns on every       clock report script
                                       clock
recovery and removal                   at least 0 on every           reset report script
                                       asynchronous reset pin,
                                       both corners, per domain
register-port data                     17.39 ns max-delay            sign-off timing
static IR drop                         at most 3% per rail           sign-off IR check
electromigration                       within the LEF's DC limits    grid current script
utilization at RTL freeze              52% outside the keep-out      outline (run r06)
utilization of release 1.3             56% +- 3 points on the        floorplan check script
                                       frozen outline
bench_adc_msps                         at least 54.0                 workload run
bench_cvbs_msps                        at least 27.0                 workload run
bench_restart_cycles                   at most 49,999                restart run
bench_restart_adc_stops                at least 20                   restart run
bench_restart_vid_stops                at least 20                   restart run
bench_restart_aud_stops                at least 5                    restart run
bench_restart_adc_latency              at most 512 clk_adc cycles    restart run
bench_restart_vid_latency              at most 512 clk_vid cycles    restart run
bench_restart_aud_latency              at most 512 clk_aud cycles    restart run
bench_restart_lost_samples             0                             restart run
bench_restart_repeated_samples         0                             restart run
cell count                             at most 172,000 (ceiling)     sign-off design check
carrier-loop round trip                at most 9 clk_dsp cycles      video unit testbench
                                                                     assertion
=====================================  ============================  ==========================

The throughput goals allow no refused sample and no empty cycle. At 54 Msps
every clk_adc cycle with adc_valid high must deliver a sample, and every
clk_vid cycle in the steady part must carry a CVBS word.
