.. ----------------------------------------------------------------------------
.. video.rst
.. Carrier loop and video path design note
.. ----------------------------------------------------------------------------

======================================
Carrier Loop and Video Path
======================================

1 Carrier loop
==============

The carrier loop turns the pre-mixer slot stream into the bb stream, with the
picture carrier at DC and in phase (sync tip on the positive real axis). It is
a second-order phase-locked loop that updates on every training-window sample,
aided by a frequency detector that measures the phase slope across each window
and rules out lock at a multiple of the line frequency. The model is
``carrier_loop`` in ``model/atvd_model/carrier.py``, and the RTL matches it bit
for bit at any slot spacing of 8 cycles or more.

1.1 Pipeline
------------

The loop is built from ``cmixer``, ``phase_detect``, ``freq_detect``,
``pi_filter`` and ``nco``. The stages below follow the specification's budget.
Cycle 0 is the mixer input register, one cycle after ``slot_valid``. The sync
flags arrive in cycle 2 together with the mixer output.

=====  ============================================================
cycle  register
=====  ============================================================
0      mixer input (slot_i, slot_q)
1      partial products of the complex multiply
2      mixer output, 18 bits, rounded
3      bb output, phase error, detector operands
4      integrator
5      NCO frequency word
6      NCO phase (updated phase)
7      quarter-wave lookup
8      cosine and sine
=====  ============================================================

The cosine and sine that include the correction from sample n are in their
register in cycle 8, which is the earliest cycle 0 of sample n+1. The round trip
is therefore 8 cycles against the limit of 9. The frequency detector runs in
cycles 3 to 9 beside the loop and acts only at the end of a window.

1.2 NCO and nominal frequencies
-------------------------------

The phase accumulator has 24 bits for one turn (0.805 Hz per LSB). Its top 10
bits address a quarter-wave table of 256 entries, 11 bits plus sign, amplitude
2047, sampled at the middle of each step so that truncation error is centred.
The mixer forms (x_i + j x_q)(cos - j sin), adds 1024 and shifts right by 11.

The tuner centres the channel on DC. The picture carrier lies 1.25 MHz above
the lower channel edge in every supported standard, so its offset from the
centre is 1.25 MHz less half the channel width. The nominal words follow in the
table below.

==============  =================  ================  ===================
standard        channel raster     picture carrier   nominal word
==============  =================  ================  ===================
B/G, D/K, I, L  8 MHz              -2.75 MHz         0xCBDA13
M/N             6 MHz              -1.75 MHz         0xDED098
==============  =================  ================  ===================

Note that M/N lies outside the range of -2.25 to -3 MHz quoted in the plan. B
on a 7 MHz VHF raster would need -2.25 MHz, but STANDARD has one code for B/G,
and the B/G mirror case of the plan assumes the 8 MHz raster. Reserved STANDARD
codes are treated as B/G.

1.3 Detectors
-------------

The loop works on normalized samples. During every window the OR of the
ones'-complement magnitudes of both mixer outputs is collected, and at the window
end its leading-one position becomes the level of the next line. The mixer
output is shifted so that this bit lands on bit 12, which holds the sync-tip
amplitude between 4096 and 8191 whatever the input level. The first window after
a chip reset only measures the level, and the loop starts to act after it.

The phase error is the normalized quadrature sample, ``e = Q``, on window
samples in track mode and zero otherwise. On a sync tip it equals A sin(phi),
and it locks with the tip on the positive real axis.

The frequency detector works on the normalized samples shifted right by 3 and
limited to +-2047. Each window sample passes a 7-tap binomial filter (1, 6, 15,
20, 15, 6, 1)/64 that runs only inside the window, and each filtered sample from
the seventh on forms the cross product with its predecessor,
``I[n-1] Q[n] - Q[n-1] I[n]``, added into a 24-bit accumulator that saturates at
+-(2^23 - 1). A 48-sample window gives 41 products.

The filter is needed because the sum of cross products telescopes to the phase
change between the first and last samples. A sound carrier of relative amplitude
s adds up to 2s rad of phase noise at the two ends. For the B/G main carrier
(s = 0.2 at the tip) that is 0.4 rad per window, which reads as a frequency
error of up to 21 kHz and stopped the first model from acquiring at all. The
filter response ((1 + cos w)/2)^3 is -65 dB at 5.5 MHz, -36 dB at 4.5 MHz and
below -90 dB at 6.0 and 6.5 MHz, which leaves under 330 Hz of error in the worst
standard (M/N).

1.4 Loop gains
--------------

The integrator has 24 bits with an LSB of 2^-6 phase LSB (0.0126 Hz) and a
range of +-105.5 kHz. It saturates. The frequency word is
``nominal + integ/64 + 32 e``. The gains below follow from these formats with A
the normalized amplitude (4096 to 8191) and A_f = A/8.

=====================  ================================  ======================
term                   definition                        value
=====================  ================================  ======================
proportional, per      32 A 2 pi / 2^24                  0.049 to 0.098 rad/rad
sample
integral, per sample   A 2 pi / 2^30                     2.4e-5 to 4.8e-5
integral, per line     Ki 864 / Kp                       0.42
frequency step, per    41 x 4 A_f^2 2 pi / 2^30          0.25 to 1.0
window (acquisition)
=====================  ================================  ======================

The proportional term settles the phase inside a window with a time constant
of 10 to 20 samples, so a 48-sample window removes the phase error carried over
from the gap. The integral gain per line is independent of the level because
both terms scale with A. The acquisition step is a first-order frequency loop
with a gain between 0.25 and 1 per window, so it converges without overshoot
past the carrier.

1.5 Acquisition and lock
------------------------

A loop that acts only in a 48-sample window of every 64 us line cannot see whole
turns made between windows. With the NCO off by k times 15.625 kHz the phase
turns k times per line, every window starts at the same phase, the phase error
sums to zero and the integrator holds the wrong frequency. The phase in the
window still moves by 41 x 2 pi k f_line / 13.5 MHz (0.3 rad for k = 1), and at
the equilibrium of the integral path the proportional corrections within the
window also sum to zero. The frequency detector therefore reads the true
frequency error of such a false lock.

The loop has two modes, kept in ``freq_detect`` and decided at every window end.
The thresholds below apply to the accumulated detector output fd, and the last
column gives the carrier offset they correspond to over the level range.

===========  ===========================================  =================
mode         action at the window end                     threshold
===========  ===========================================  =================
acquire      integ += 4 fd (saturating); no P or I term.  abs(fd) < 8192 for
             Track after 4 windows in a row below the     4 windows:
             threshold                                    410 to 1640 Hz
track        P and I terms on every window sample.        abs(fd) >= 32768
             Acquire after 8 windows in a row at or       for 8 windows:
             above the threshold                          1.6 to 6.6 kHz
===========  ===========================================  =================

Both thresholds lie well below half the line frequency (7.8 kHz), and a false
lock at one line frequency reads at least 78,000. CARRIER_LOCK in STATUS is the
track mode. The pull-in range is set by the integrator range, +-105 kHz about
the nominal carrier.

The acquisition run below (``tests/unit/video/check_carrier_model.py``, from
``make unit_video``) starts the model from the given carrier offset, or locks it
at the given offset and then steps the carrier after 40 lines. Every case must
lock within 40 lines, stay locked, end within 100 Hz of the carrier, and hold the
mean window phase within 3 degrees.

==============  ========  =========  ==============  ==========  ===========
case            standard  offset     lines to lock   error (Hz)  phase (deg)
==============  ========  =========  ==============  ==========  ===========
zero            B/G       0          4.7             2.3         0.01
3 kHz           B/G       3000       8.7             2.8         0.04
-5 kHz          D/K       -5000      6.7             -4.0        -0.15
+1 line         B/G       15625      18.7            2.1         0.02
-1 line         I         -15625     13.7            -0.1        -0.05
+3 lines        B/G       46875      18.7            2.8         0.04
-4 lines        D/K       -62500     19.7            -3.4        -0.13
+2 lines        L         31250      18.8            5.5         0.01
+1 line         M/N       15734      6.7             -6.6        0.06
step +1 line    B/G       0, step    20.7 after      2.2         0.02
                          +15625     the step
step -2 lines   B/G       1000, step 25.7 after      2.5         0.03
                          -31250     the step
==============  ========  =========  ==============  ==========  ===========

With the lock-loss threshold raised out of reach (``--false-lock``, also run by
``make unit_video``), the two step cases end 15,620 and 31,250 Hz off the
carrier while the window phase stays within 0.06 degrees. This is the false
lock that the detector removes.

1.6 Reset, quiesce and enable
-----------------------------

The phase accumulator, integrator, mode, window counters, level, frequency
accumulator and detector history are reset by ``rst_keep_n`` only, so lock
survives valid loss and the clk_dsp soft reset. None of them changes while
``dsp_quiesce`` is high. The pipeline valids take the region reset ``rst_n``,
and the data stages have no reset. With CARRIER_ENABLE low the NCO runs at the
nominal word plus the held integrator, and the P and I terms, the acquisition
step and the mode stay still. The level and the detector sum keep running.

2 Nyquist filter
================

The Nyquist filter forms the real video from the bb stream:
``vid[n] = sum(h_re[k] i[n-k] - h_im[k] q[n-k])`` over NYQ_TAPS complex taps.
The taps are conjugate-symmetric, ``h[N-1-k] = conj(h[k])``, so the response
has linear phase with a group delay of (NYQ_TAPS - 1)/2 samples.

2.1 Design
----------

The taps are a weighted least-squares fit, made by ``model/gen_video_tables.py``,
to the response below. The slope makes the two sidebands of the vestigial region
add to a flat response, and the gain of 2 in the single-sideband region gives
unity gain for the video. The upper stopband rejects the sound carriers, the
lower one the adjacent channel. Stopbands have weight 5.

======================  =============  ===================================
region                  response       band
======================  =============  ===================================
lower stopband          0              below -1.75 MHz
Nyquist slope           1 + f/0.75 MHz -0.75 to +0.75 MHz
passband                2              0.75 MHz to the passband edge
upper stopband          0              from the stopband edge
======================  =============  ===================================

Three sets are used. B/G passes to 4.8 MHz and stops from 5.4 MHz. D/K, I and L
pass to 5.0 MHz and stop from 5.8 MHz, which covers NICAM at 5.85 MHz. M/N
passes to 3.9 MHz and stops from 4.4 MHz. The taps are quantized to 12 bits with
11 fraction bits. The generator's figures for the quantized taps are listed
below (``--report``). The slope error is the largest deviation of the summed
vestigial response from 1.

====  =========  ========  ========  ===========  =======================
taps  set        stopband  ripple    slope error  sound rejection (dB)
====  =========  ========  ========  ===========  =======================
24    B/G        -22.5 dB  2.19 dB   0.015        35, 33
24    D/K, I, L  -26.9 dB  1.26 dB   0.010        32, 38, 41, 40
24    M/N        -20.0 dB  2.85 dB   0.020        30
32    B/G        -26.6 dB  1.23 dB   0.028        59, 45
32    D/K, I, L  -33.9 dB  0.54 dB   0.006        44, 43, 67, 54
32    M/N        -23.7 dB  1.74 dB   0.044        53
40    B/G        -31.5 dB  0.68 dB   0.030        45, 46
40    D/K, I, L  -40.6 dB  0.30 dB   0.018        59, 52, 70, 100
40    M/N        -27.6 dB  1.10 dB   0.017        43
48    B/G        -36.2 dB  0.41 dB   0.016        47, 54
48    D/K, I, L  -45.5 dB  0.19 dB   0.011        69, 57, 62, 56
48    M/N        -31.7 dB  0.67 dB   0.017        42
====  =========  ========  ========  ===========  =======================

The sound rejection is given at 5.5 and 5.742 MHz (B/G), at 5.85, 6.0, 6.5 and
6.552 MHz (D/K, I, L) and at 4.5 MHz (M/N). Note that the passband ripple at 24
taps exceeds 2 dB for B/G and M/N, because the transition from passband to
sound carrier is only 0.5 to 0.6 MHz wide.

2.2 Arithmetic and structure
----------------------------

Each tap term is ``(i h_re - q h_im + 256) >> 9``. A lane of two multipliers
handles 8 taps, one per cycle of the slot, and accumulates them in 23 bits. The
lane sums are added in two stages to 24 bits, and
``vid = sat16((sum + 2) >> 2)``. The generator proves that no lane and no sum
can wrap for a full-scale input with every table, so only the output saturates.
The multipliers split the coefficient into a signed high and an unsigned low
part of 6 bits, which keeps every adder within 24 bits.

The delay line (NYQ_TAPS complex s16 samples) and the flag delay are clocked by
``clock_gate``, enabled by ``bb_valid``. The lanes, sequencer and sums run on the
free clock. ``vid_valid`` rises from the NYQ_TAPS-th sample after the region
reset, so no unwritten delay-line word reaches the output. The window and
line-start flags are delayed by NYQ_TAPS/2 samples to follow the group delay.
A tap count that is not a multiple of 8 from 24 to 48 instantiates a module
named ``nyq_taps_not_a_multiple_of_8_from_24_to_48``, which does not exist, so
elaboration stops with that name in every tool.

3 Levels, clamp and AGC
=======================

3.1 Levels
----------

The CVBS codes below fix the sync amplitude at 240 codes. For negative
modulation the carrier is at 100% at the sync tip and 75% at blanking. For L the
carrier is at 0% at the sync tip, 30% at blanking and 100% at peak white, which
is why the window lies on the back porch.

========  ========  ========  =============================================
level     code      clamp     vid (s16)
========  ========  ========  =============================================
sync tip  16        512       8192 (negative), 0 (L)
blanking  256       8192      6144 (negative), 2458 (L)
white     816       26112     1365 (negative, 16.7%), 8192 (L)
========  ========  ========  =============================================

The clamp stream carries the code times 32 (5 fraction bits).

3.2 Clamp
---------

The reference level is the mean of the first 32 window samples of a line, rounded.
The first one is taken as it is, and each later one moves the reference by a
quarter of the difference (rounded). A new reference applies from the sample
after the 32nd window sample. The output is
``512 + ((R - vid) 15 + 2) >> 2`` for negative modulation, which puts the sync
tip at code 16, and ``8192 + ((vid - R) 25 + 4) >> 3`` for L, which puts the back
porch at code 256 and the sync tip at code 16 to within the AGC's settling. It
saturates to s16.

The sync flag of a clamp sample is set when the sample lies within 64 samples
of the line start (the line-start sample counts as 0) and its code is below 136,
midway between sync tip and blanking. The position limit keeps colour
undershoots in the picture out of the flag.

The windows open when the sync detector locks, 7 to 11 lines before the
carrier loop does, so the first references are means of an unlocked carrier
and lie far from the tip. After the carrier locks, each line removes a
quarter of the remaining error, and an error of about 9,000 vid units at lock
takes about 25 lines to fall within one code (8.5 vid units). The table below
gives the lines from carrier lock until every later sync tip lies within
16 +-2, from a model run of the standard cases extended to 96 lines.

=========  ===========  ============  =================  =========================
standard   LMS_ENABLE   carrier lock  lines after lock   tip codes after line 60
=========  ===========  ============  =================  =========================
B/G        0            line 21       23                 15 to 17
B/G        1            line 21       not reached        5 to 33
D/K        1            line 17       26                 15 to 17
M/N        1            line 19       25                 14 to 17
=========  ===========  ============  =================  =========================

A case of 32 lines therefore ends inside this settling, which is why its sync
tips lie at codes 0 to 6. In B/G with LMS_ENABLE high the weight that the
estimator reaches with FM sound on the mirror injects an image that moves the
line level by about 1 % from line to line, and the tip code follows it. For I
the tip codes spread from 11 to 20 with the estimator on or off, and the cause
has not been analysed. For L the tip code also depends on the input level until
the AGC has settled, because the clamp holds the back porch.

3.3 IF AGC
----------

The AGC compares the same 32-sample mean with a target of 8192 (sync tip) or
2458 (L back porch). A 16-bit accumulator, reset to 0x8000, adds
``clamp((target - mean) >> 4, -512, 512)`` once per line and saturates at 0 and
0xFFFF. ``agc_gain`` is its top 10 bits (reset 512), so one line moves the gain
by at most 8 codes. A rising word means more gain. ``agc_strobe`` pulses for one
cycle, together with the new ``agc_gain``, whenever the word changes. The
accumulator and the outputs take ``rst_keep_n`` only, do not change while
``dsp_quiesce`` is high, and hold while AGC_ENABLE is low. AGC_ENABLE is sampled
two cycles after the line's 32nd window sample.

4 Interpolator
==============

``interp2`` doubles the rate with a half-band filter whose even phase is the
input delayed by 8 samples and whose odd phase is
``sum((x[k] + x[15-k]) c[k] + 32) >> 6`` over 8 coefficient pairs, rounded by
``(acc + 512) >> 10``. The coefficients (12 bits, 11 fraction bits) are -5, 15,
-34, 65, -117, 207, -400 and 1292, a least-squares fit up to 5.4 MHz that gives
49.3 dB of image rejection there. Both words are limited to 0..1023.

Each input sample from the 16th on gives two ``cvbs_wr`` words on consecutive
cycles, the even one first. The even word carries the sync flag of its input
sample, and the odd word the AND of the flags of the two samples around it.

5 Streams and latencies
=======================

The latencies below are from the input valid to the output valid, in clk_dsp
cycles, and hold at any slot spacing of 8 cycles or more.

==================  ==============================  =========================
unit                output                          latency
==================  ==============================  =========================
carrier_loop        bb, bb_window, bb_line_start    4 after slot_valid
nyquist_filter      vid, vid_window, vid_line_start 15 after bb_valid
synctip_clamp       clamp, clamp_sync               3 after vid_valid
interp2             cvbs_wr (two words)             13 and 14 after
                                                    clamp_valid
if_agc              agc_gain, agc_strobe            4 after the 32nd window
                                                    sample
==================  ==============================  =========================

The sync flags enter the carrier loop only. They travel with the bb stream and,
delayed to the group delay, with the vid stream, so if_agc and synctip_clamp
take them aligned with their own input.

6 Start after reset
===================

Every unit's output after a region reset, chip reset or dsp soft reset depends
only on samples taken after that reset. The delay lines take no reset, so the
units hold back the outputs whose taps still reach older samples, and the model
drops the same outputs. The state that survives a soft reset (section 1.6 and
the AGC) is exempt because it is meant to. The outputs held back after a reset
are listed below.

================  =====================  =====================================
unit              outputs held back      reason
================  =====================  =====================================
carrier_loop      none                   data stages are read only under a
                                         valid that takes the reset
nyquist_filter    NYQ_TAPS - 1 samples   delay line of NYQ_TAPS samples
synctip_clamp     none                   reference is reset
if_agc            none                   window mean is reset
interp2           15 samples (30 words)  delay line of 16 samples
================  =====================  =====================================

The benches of ``make unit_video`` run again from a random start
(``unit_video_start``). Verilator builds them with ``--x-initial unique``, and
each case runs with every register and memory at all ones
(``+verilator+rand+reset+1``) and from seeds 1, 2 and 3
(``+verilator+rand+reset+2``). The benches judge outputs only once reset has
acted. All 76 runs pass.

7 Cell counts
=============

The counts below come from ``make unit_video_cells`` (Yosys ``synth``,
``dfflibmap`` and ``abc`` with the typical library). They are estimates for
comparison with the plan, not the block's synthesis.

=================  ========  ============
unit               cells     plan
=================  ========  ============
carrier_loop       10,081    4,000
nyquist_filter 24  9,766
nyquist_filter 32  12,766    7,000
nyquist_filter 40  15,726
nyquist_filter 48  18,643
if_agc             589       800
synctip_clamp      1,136     500
interp2            2,535     1,500
=================  ========  ============

One lane of the Nyquist filter costs about 2,960 cells, of which the pair of
16 x 12 multipliers takes about 2,400. The mixer's four multipliers take about
5,000 cells of the carrier loop and the frequency detector about 2,900.
