.. ----------------------------------------------------------------------------
.. frontend.rst
.. Front end from the ADC FIFO to the I/Q weights
.. ----------------------------------------------------------------------------

==========================================
Front end: DC removal to I/Q estimator
==========================================

1 Design
========

The front end takes the complex ADC samples from the read side of the ADC
FIFO, removes the DC offset, corrects the I/Q imbalance with a widely-linear
weight, decimates by four in two half-band stages and issues the 13.5 Msps
stream in slots at least 8 cycles apart. A sync detector derives line timing
and the sample windows, a ping-pong store keeps window samples of eight lines,
and a block estimator turns each filled buffer into one weight update. All
values are a function of the sample sequence alone, and the reference model
(``model/atvd_model/frontend.py``) holds every constant named below.

The units and their measured latencies are listed in the following table.

=============  ==========================  =====================  =============
Unit           Rate                        Latency (cycles)       Reset
=============  ==========================  =====================  =============
dc_remove      up to 1 sample per cycle    1                      region 0, keep
iq_correct     up to 1 sample per cycle    5                      region 0, keep
halfband_dec   output on every 2nd input   5 (from odd input)     region 1
slot_buffer    slots >= 8 cycles apart     2 minimum              region 1
sync_detect    13.5 Msps                   flags 3 after slot     region 2
synctip_store  13.5 Msps                   write at flags         region 2
iq_lms         one update per buffer       see 2.7                region 2, keep
=============  ==========================  =====================  =============

After any reset (chip reset, or the dsp soft reset that leaves the delay lines
holding old data) every unit's output depends only on samples taken after it.
The estimates that must survive a soft reset (DC offset, weight) are the
exception. The outputs held back after a reset are listed below.

=============  ===================  ============================================
Unit           Outputs held back    Reason
=============  ===================  ============================================
dc_remove      none                 output register loaded with each sample
iq_correct     none                 pipeline read only under the reset valids
halfband_dec   11 in each stage     23-tap delay lines (section 2.3)
slot_buffer    none                 an entry is read only after it is written
sync_detect    none                 envelope history takes the reset
synctip_store  none                 every word of a filled buffer is written
                                    after the reset (section 6.2)
iq_lms         none                 sums cleared or loaded before they are read
=============  ===================  ============================================

2 Units
=======

2.1 dc_remove
-------------

The s12 input is shifted left by 3 to the s16 scale of every stream. The DC
estimate is a leaky integrator at the block rate. Each block of 256 samples
gives a rounded mean, ``mean = (sum + 128) >> 8``, and the 24-bit accumulator
steps by ``mean - (acc >> 8)``. The estimate ``acc >> 8`` of a block is
applied from the last sample of the next block, so the time constant is
65,536 samples (1.2 ms at 54 Msps) and no adder exceeds 24 bits. The output
``sample - dc`` cannot leave s16, because both terms lie in the s12 << 3
range, so no saturation is built. The accumulator and the applied estimate
take ``rst_keep_n`` and hold while ``dsp_quiesce`` is high.

2.2 iq_correct
--------------

The corrector forms ``y = x + w conj(x)`` with ``w = weight / 2**15`` (Q15).
Each of the four products is floor-shifted by 8 before the two are summed
(24 bits), and the sum is rounded half up by the remaining 7 bits and added
to the delayed input. The result saturates to s16. The multipliers use the
``pipelined_multiplier`` helper, which splits the weight into a signed upper
byte and an unsigned lower byte so that the second stage adds 24 bits.

A weight load takes effect at a counted input sample so that the model stays
bit-exact. iq_lms asserts ``weight_load`` with ``weight_index``, and the new
weight applies from the input sample whose count (10 bits, from reset)
equals the index. The active weight takes ``rst_keep_n`` and does not change
while ``dsp_quiesce`` is high.

2.3 halfband_dec
----------------

One module serves both stages (54 to 27 and 27 to 13.5 Msps complex). It has
23 taps from a Kaiser window (beta 6.5), quantized to Q15 with a DC gain of
exactly one. The table below gives the coefficient of taps 11 - (2k+1) and
11 + (2k+1); the centre tap is 1/2 and the other even offsets are zero.

==  ========  ==============================================
k   Q15       signed digits (exponents)
==  ========  ==============================================
0   10174     +13 +11 -6 -1
1   -2773     -12 +10 +8 +6 -4 -2 -0
2   1089      +10 +6 +0
3   -387      -9 +7 -2 +0
4   98        +7 -5 +1
5   -9        -3 -0
==  ========  ==============================================

Each digit of each pair sum is kept to 2**-6 of an LSB (floor), the 23 terms
and the centre tap are summed in 24 bits, and the total is rounded half up
by 6 bits and saturated to s16. The passband ripple is 0.004 dB up to
4.1 MHz at 27 Msps and the stopband rejection is 67 dB from 9.4 MHz, which
passes the sound carriers up to +4 MHz (D/K) and the vestige down to
-4 MHz. The polyphase delay lines hold 12 odd and 6 even samples per rail.

The delay lines take no reset. A counter that takes the region reset holds
back the first 11 outputs after every reset, because their taps still reach
samples from before it, and the model drops the same outputs. The first slot
after a reset is therefore issued after the 70th input of iq_correct, and
slot k after input 4k + 69 (counted from 0).

2.4 slot_buffer
---------------

The buffer holds two entries and issues one when at least 8 cycles have
passed since the last issue. A sample that finds both entries full is
dropped and ``overflow`` pulses. With the FIFO read timing of a 54 MHz
writer (spacing 2 or 3 cycles, jitter of one cycle) no sample is lost. A
backlog read back to back (400 samples in the unit test) loses samples, so
the ADC FIFO read side must not read faster than one sample per two cycles
on average over any stretch of more than about 30 samples.

2.5 sync_detect
---------------

The envelope is the sum of the last 8 powers ``((i >> 4)**2 + (q >> 4)**2) >> 3``.
Thresholds come from the envelope peak and floor of the previous line.

==========================  ===============================  ==================
Quantity                    Negative modulation              L (positive)
==========================  ===============================  ==================
sync threshold              peak x 49/64 (0.875 amplitude)   floor + (peak - floor)/16
porch bound                 peak / 4                         as sync threshold
training window             positions 22 to 69, tip          90 to 137, porch
estimator capture, level 1  42 to 56, sync tip               42 to 56, sync
estimator capture, level 2  123 to 137, back porch           123 to 137, porch
==========================  ===============================  ==================

Positions count from the detected leading edge (position 0, the
``line_start`` flag), which lies 13 samples (0.96 us) after the 50 % point of
the sync edge at the ADC because of the half-band delay and the envelope
average. The L floor term is needed because the L sound carrier alone fills
the sync tip.

Pulses are measured between threshold crossings. A width of 48 to 80 samples
is a line sync, 16 to 47 is an equalizing pulse, 160 or more is a broad
pulse, and shorter pulses are ignored. A line sync whose edge lies within 4
samples of position 0 is a hit, and an error of 2 or more moves the flywheel
by one sample. Eight lines with a hit lock the detector, and 16 lines without
one unlock it. While unlocked, a line sync moves position 0 onto its edge.
A line is skipped when the detector is unlocked, when the previous line
carried a pulse other than a line sync, or from 306 (625 lines) or 255
(525 lines) lines after the last broad pulse until the next one.

Every flag refers to the state left by the samples before it, so the flags of
a slot sample are valid exactly 3 cycles after its ``slot_valid``. The flags
are ``window``, ``line_start``, ``skip_line``, ``capture``, ``capture_last``
and ``level_ok``.

2.6 synctip_store
-----------------

Each line contributes 30 words, 15 from each capture range, and a buffer
holds 8 lines (240 of its 512 words). A line is good when all 30 samples
passed the level check. Lines are kept in pairs of consecutive good lines,
because the second A2 carrier lies 15.5 line frequencies from the first and
its cross term with the picture changes sign from line to line. The read
data of each macro goes straight into a register.

2.7 iq_lms
----------

The estimator works on the pre-mixer samples of the two capture ranges,
where the picture carrier is a tone of two different amplitudes (sync tip
and back porch for negative modulation, sync and back porch for L).

Error term. After correction the window signal is
``y = A e^{jwn} + B e^{-jwn}`` with ``A = a P + r S*`` and ``B = a S + r P*``,
where P is the picture carrier, S a sound carrier on its mirror, a is close
to 1 and ``r = v + w u*`` is the residual image of an imbalance
``x = u s + v conj(s)``. The operator

    q[n] = y[n]**2 - y[n-1] y[n+1]

is free of every term at twice a carrier frequency, sample by sample, and
its mean is ``4 sin(w)**2 A B``. With picture amplitudes p1 and p2 in the two
ranges and the same S,

    p2 Q(p1) - p1 Q(p2) = 4 sin(w)**2 a r (p1 - p2)(p1 p2 - |S|**2),

so the sound carrier cancels exactly and the factor in front of r is real and
positive for negative modulation (p1 > p2, p1 p2 > |S|**2) and for L
(p1 < p2, p1 p2 < |S|**2). The amplitudes p1 and p2 are the square roots of
the powers of ``g = (1 - cs z^-1)(1 - cc z^-1) y``, which has zeros on the
nominal main sound carrier and on the chroma subcarrier, so that it carries
the picture alone.

Window length. q is summed over 13 values per range, and the porch range
starts 81 samples (3 x 27) after the tip range. The sum frequency of picture
and main sound carrier is a multiple of 0.5 MHz in every standard with the
channel centred, so any term linear in the picture amplitude has the same
phase in both ranges and cancels in the error. The capture is placed after
the colour burst, whose cross term with the picture would not cancel.

Update. Per block the sums ``Q1``, ``Q2`` (complex, 40 bits) and ``G1``,
``G2`` (real) are formed with every product floor-shifted by 8. G1 and G2 are
scaled by a common even power of two into [2**28, 2**30) and their integer
square roots give p1 and p2. The four Q components are scaled by a common
power of two into 16-bit mantissas. The error ``e = p2 Q1 - p1 Q2`` is
normalised by the cube of the larger amplitude (a shift, refined by
comparing the amplitude with 20642 and 26008) and by the step 2**-3, limited
to 2**26, and subtracted from the Q31 weight accumulator, which is limited to
+-1/2. The weight word is the accumulator shifted right by 16.

Timing. An update computed from a buffer filled at slot k becomes due at the
first line start at or after slot k + 1700, and it applies from iq_correct
input sample ``4 (slot + 120)``, which lies after the porch range of that
line. The 1700 slots (at least 13,600 cycles) bound the sequential
computation.

3 Results
=========

The estimator was run in the model (``tests/unit/frontend/lms_convergence.py``)
on the unit-test signal generator, with VSB shaping, burst and ADC noise, for
240 lines (27 updates). The table gives the image left at the last update,
``20 log10 |w - w_true|``.

=====================  ==================  ============  ==========  ======
Case                   Imbalance           Start weight  Image (dB)  Result
=====================  ==================  ============  ==========  ======
B/G, sound on mirror   0.5 dB, 3 deg       0             -44.9       pass
B/G, sound on mirror   0.5 dB, 3 deg       -0.05+0.04j   -44.6       pass
B/G, sound on mirror   -0.9 dB, -4 deg     0.06+0.06j    -45.0       pass
B/G, A2 FM, 3 kHz off  -1.0 dB, -5 deg     0             -18.9       fail
B/G, mirror, 3 kHz off 0.5 dB, 3 deg       0             -33.5       fail
D/K, 2 kHz off         0.3 dB, 6 deg       0             -47.9       pass
I                      0.6 dB, -2 deg      0.02j         -49.7       pass
L, 1 kHz off           -0.8 dB, 2 deg      0             -65.9       pass
M/N                    1.0 dB, -3 deg      0             -68.1       pass
=====================  ==================  ============  ==========  ======

The same run checks two points of the derivation. With the subtraction of a
window-average sound carrier, the error changes by 1.1e8 per unit weight
against 2.9e10 for the q sum, so that error cannot steer the weight. On a
balanced signal without sound, the plain sum of ``y**2`` over the tip ranges
is 6.4e-2 of the window power (the picture's own 2x-carrier term), while the
q sum is 1.4e-3.

The floor near -45 dB in the mirror case comes from the quadrature component
that VSB shaping leaves on the back porch, which gives the picture a slightly
different phase in the two ranges. Without VSB shaping the same case reaches
about -65 dB.

4 Size
=====

Cells were counted with a quick Yosys synthesis (``synth -flatten``,
``dfflibmap`` and ``abc`` on the typical library), per unit.

=============  ===========  ========================================
Unit           Cells        Plan estimate
=============  ===========  ========================================
dc_remove      1,444        600
iq_correct     7,187        2,400 (6,057 with ``synth -booth``)
halfband_dec   6,022 each   4,500 for both stages
slot_buffer    256          included with the decimator
=============  ===========  ========================================

5 Limits
========

The level difference cancels a sound carrier only while its phase is the
same in both ranges, 6 us apart. A carrier a few kHz off the exact mirror
(tuner offset) or an FM carrier with large deviation leaves a residual that
rotates at the offset, and when the offset aliases onto the block rate it
biases the weight. Both cases above fail for that reason and remain open.

The notch constants assume the picture offsets of the carrier loop (-2.75 MHz,
and -1.75 MHz for M/N) and must change with them.

The RTL of sync_detect, synctip_store and iq_lms is described in section 6.

6 RTL of the sync detector, store and estimator
===============================================

The three units are bit-exact with the model for every input that the
slot stream can carry. sync_detect and synctip_store follow the slot rate.
iq_lms is a sequential machine with one multiplier that works through a
filled buffer in about 5,400 cycles and then waits for the load point.

6.1 sync_detect
---------------

The ports are listed in the following table. The standard code comes from
the register file, and codes 5 to 7 run as B/G.

==================  =====  ===  ===================================================
Port                Width  Dir  Meaning
==================  =====  ===  ===================================================
standard            3      in   STANDARD field of CONTROL
slot_valid          1      in   slot sample, pulses at least 8 cycles apart
slot_i, slot_q      16     in   pre-mixer slot sample
flags_valid         1      out  exactly 3 cycles after slot_valid
flag_window         1      out  training window sample
flag_line_start     1      out  position 0
flag_skip_line      1      out  line skipped (unlocked, after a vertical pulse, or predicted)
flag_capture        1      out  estimator capture sample (tip or porch range)
flag_capture_last   1      out  last capture sample of the line (position 137)
flag_level_ok       1      out  capture sample passed its level check
flag_lock           1      out  lock state before this sample
sync_lock           1      out  lock state, for STATUS
==================  =====  ===  ===================================================

Every flag is a function of the state left by the earlier samples, so the
step of a sample and the flags of the next one share the 8-cycle slot as
shown below. Cycle 0 is the cycle of slot_valid.

=====  ==============================================================
Cycle  Work
=====  ==============================================================
0      I into the squarer (one two-stage multiplier for I and Q)
1      Q into the squarer, flags read the state
2      flags registered, I squared held
3      power of the sample
4      power minus the oldest history entry, history shifted
5      envelope updated
6      line extremes, level against the threshold, pulse classified
7      pulse width and edge, flywheel position, threshold parts
8      new line: thresholds, lock counters, skip (if position 0)
=====  ==============================================================

The next sample reads the state in its own cycle 1, which is cycle 9 at the
earliest, so nothing is bypassed. The threshold for L (``floor + spread/16``)
needs a subtraction and an addition, and the spread is formed in cycle 7
so that each cycle holds one 24-bit adder. The eight history entries take
the reset, because the running sum subtracts its oldest entry. The model's
``vert_prev`` is only read in the step that writes it, so the RTL uses the
pulse flag of the ending line directly and keeps no copy.

6.2 synctip_store
-----------------

The ports are listed in the following table. The flag inputs come from
sync_detect, and the read port serves iq_lms.

=================  =====  ===  ====================================================
Port               Width  Dir  Meaning
=================  =====  ===  ====================================================
test_mode          1      in   forces the macro enables low
lms_enable         1      in   LMS_ENABLE, gates the capture
slot_valid         1      in   sample, held until its flags arrive
slot_i, slot_q     16     in   pre-mixer slot sample
flags_valid        1      in   flags of the held sample
flag_line_start    1      in
flag_capture       1      in
flag_capture_last  1      in
flag_level_ok      1      in
filled             1      out  one-cycle pulse when a buffer holds 8 lines, 1 cycle after flags_valid
read_en            1      in   read request for the buffer not being filled
read_addr          8      in   word, line x 30 + range x 15 + sample
read_valid         1      out  3 cycles after read_en
read_i, read_q     16     out  word read
=================  =====  ===  ====================================================

Buffer 0 is u_ram0 and buffer 1 is u_ram1, both sram_1p 512x32 with the
word ``{q, i}``. Writes go to the buffer being filled and reads to the
other one, so each macro sees at most one access in a cycle. Every macro
input is driven from a register. Each macro output goes into its own
register with no logic in front, because the 512-word macro's clock to
output leaves about 0.8 ns of the period, and the two registers are
selected after that. A write reaches the macro in cycle 4 after its
slot_valid and filled rises in cycle 4, so a read requested in cycle 5 or
later sees the whole buffer.

A buffer counts as filled only when four pairs of lines have passed with
all 30 words of each line written in that pass, so the estimator never reads
a word left from before a reset.

A sample that carries both line_start and capture would have its capture
ignored. sync_detect never produces it, because capture lies at positions
42 to 137.

6.3 iq_lms
----------

The ports are listed in the following table.

===============  =====  ===  ===========================================================
Port             Width  Dir  Meaning
===============  =====  ===  ===========================================================
rst_n            1      in   region 2 reset (sequencer, load point)
rst_keep_n       1      in   chip reset only (weight accumulator, weight words)
dsp_quiesce      1      in   holds the accumulator and suppresses weight_load
standard         3      in   selects the notch constants
flags_valid      1      in   from sync_detect
flag_line_start  1      in
filled           1      in   from synctip_store, starts one estimate
read_en          1      out  to synctip_store
read_addr        8      out
read_valid       1      in
read_i, read_q   16     in
weight_load      1      out  one-cycle pulse, 1 cycle after the flags of the line start
weight_index     10     out  ``4 (slot + 120) mod 1024``, for iq_correct
weight_re        16     out  Q15 weight word, changes with weight_load
weight_im        16     out
lms_active       1      out  estimate running or load pending, for STATUS
===============  =====  ===  ===========================================================

The weight accumulator is Q31 (``w = acc / 2**31``, limited to
``+-2**30``) and the weight word is ``acc >> 16`` in Q15. The slot counter
behind weight_index counts flags_valid from the region reset, as the input
counter of iq_correct counts its samples, and both are released in the
same cycle.

Each q value and notch output takes 19 products: five for each part of the
notch output (the first is the sample times 8192, which loads the sum),
seven for q and two for the power. The products run through one 17 x 17
multiplier over three register stages (wide_multiplier), because a
notch output after the shift by 2 can reach 17 bits with full-scale
samples. A term is shifted as its step requires (floor by 8 or 13, none,
or doubled) and is added to one of eight sum registers. Each sum register
is split into 24 low and 8 high bits, and the high part adds the registered
carry one cycle after the low part, so back-to-back terms into one
register sum correctly. The tip ranges of all 8 lines are processed first,
then the porch ranges.

The estimate runs in the steps below, in the order of the model.

=======================  ===========================================  ========
Step                     Method                                       Cycles
=======================  ===========================================  ========
window sums              16 ranges of 13 values at 24 cycles          5,161
power exponent           bit length of ``G1 | G2``                    1
largest ``|q|``          negation through the sum adder, OR, length   44
mantissas                one-bit shifts of the work register          up to 72
amplitudes               two-bit shifts, then 15 root digits          up to 64
error                    4 products through the multiplier            13
step and limits          one-bit shifts, limit checks, two additions  up to 112
=======================  ===========================================  ========

A square root digit compares a remainder of 19 bits, and every addition
that is wider than 24 bits goes through the split sum adder, so no adder
in the unit is wider than 24 bits. The longest estimate measured is 5,367
cycles from filled to the end (run of section 6.4), against the 13,600
cycles that 1,700 slots take at the least.

The power of one range is at most about 7.5e8, which is below 2**30. The
figure is 8 times the largest power of one 15-sample range, found for
every standard by dynamic programming over the full-scale corner values.
The power is convex in the samples, so its largest value lies at a corner. The exponent
shift of the amplitudes is therefore never negative, and the RTL shifts
only left there. The model keeps the general case.

6.4 Unit tests
--------------

The tests are in ``run_frontend.py`` and play a slot stream into
sync_detect, synctip_store and iq_lms with the PDK memory models, with
slots mostly 8 cycles apart and 30 % of them 9 to 12 cycles apart. Every
flag of every slot, the fill slots, the six sums, the amplitudes, exponents
and error of every block, the accumulator after every block and every
weight load are compared with the model. The cases are listed below with
the result of the run with ``make unit_frontend_rtl``.

==============  ============================================================  ======
Case            Content                                                       Result
==============  ============================================================  ======
sync_bg         B/G, 44 lines through the vertical interval                   pass
sync_dk_jump    D/K, line timing jumps after 30 lines, lock lost and found    pass
sync_i          I, 36 lines                                                   pass
sync_l          L, 44 lines through the vertical interval                     pass
sync_mn         M/N, 44 lines through the vertical interval                   pass
sync_reserved   code 6 on a B/G signal                                        pass
sync_glitch     B/G, a short tip burst in every line (pulses of 13 to 18)     pass
sync_bg_field   B/G, 345 lines, lines skipped ahead of the broad pulses       pass
sync_mn_field   M/N, 300 lines, lines skipped ahead of the broad pulses       pass
store_lms       73 buffers from file flags, see below                         pass
lms_keep        dsp_quiesce held high, region reset with rst_keep_n high      pass
==============  ============================================================  ======

store_lms bypasses sync_detect. Its lines include bad, short (29 samples),
long (31 samples), skipped and disabled lines, and a level failure on the
last sample. Its data include full-scale random and corner samples, zero
and constant buffers (both skip paths of the estimator), weak blocks
(positive mantissa shift) and a strong carrier on the notch zero (positive
step shift). Four buffers have a larger amplitude of exactly 20641, 20642,
26007 and 26008, and 54 biased buffers drive the accumulator to both
limits. One line start is placed exactly 1,699 or 1,700 slots after each
fill. The test also checks that flags_valid follows slot_valid by exactly
3 cycles and that no load falls while an estimate runs.

``make unit_frontend_start`` runs dc_remove, iq_correct, halfband,
halfband_burst, sync_bg, sync_l, store_lms and lms_keep again from a random
start. Verilator builds the benches with ``--x-initial unique``, and each
runs with every register and memory at all ones and from seeds 1, 2 and 3.
The benches judge outputs only once reset has acted. All four starts pass.
The halfband_dec that issued its first outputs failed this run at the first
output of both stages from all ones and from seeds 1 and 2, while it passed
from the zero start of the other runs.

The checks were run against 22 changed copies of the RTL (thresholds,
positions, limits, the pair rule, the square root digit, the multiplier
carry, the keep reset and the quiesce gate), and every change was caught.
The glitch limit was first missed and is caught since sync_glitch was
added.

6.5 Size
--------

Cells were counted with a quick Yosys synthesis of each unit alone
(``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` on the
typical library), with the macros as black boxes. The counts are estimates.

==============================  ======  =====  ==================================
Unit                            Cells   Flops  Part of it
==============================  ======  =====  ==================================
sync_detect                     3,437   559    squarer about 1,200
synctip_store                   406     168    plus 2 macros
iq_lms                          6,060   974    wide_multiplier 1,890
==============================  ======  =====  ==================================

Together they take about 9,900 cells against 3,500 in the plan (900 for
the detector, 2,600 for the store and the estimator).
