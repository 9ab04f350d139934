====================================================
e01: release 1.1 estimator, training window and bench
====================================================

Release 1.0 left three functional misses: the I/Q estimator missed -40 dB
with a sound carrier 3 kHz off the picture's mirror (-33.5 dB) and with A2 FM
sound and a tuner offset (-18.9 dB), the carrier training window ran past
the flat sync tip (design review R8), and mutant 14 survived because no run
stepped the input level before carrier lock. Release 1.1 fixes them in
rtl/iq_lms.sv and rtl/sync_detect.sv, in the model and in the benches. The
changes are eco/rtl.patch, eco/model.patch and eco/tests.patch, applied by
make eco-src to a copy of the 1.0 sources, and `git diff --stat v1.0 --
rtl/` stays empty. These runs judged the function. The layout is in r11.

Estimator
---------

The level-difference operator of 1.0 cancels a sound carrier only while its
phase is the same in both tip ranges. Off the mirror or frequency-modulated,
the carrier leaves a residual that rotates at the offset, and the run
measured the alias at +142 Hz against +141 Hz predicted for the 3 kHz case::

    level_difference_alias_predicted         PASS measured +142 Hz predicted +141 Hz
    level_difference_fm_spread               PASS turn spread per block 0.313

The 1.1 estimator forms its error line by line, turns the porch sum back by
the square of the picture's measured turn, filters the second A2 carrier with
one zero and keeps only lines whose correlation passes a phase test
(specification, section 3.2). Run lms-e1 (make eco-unit
UNIT=unit_frontend_lms, commit 84cabe9) gives 29 passed and 2 failed. All nine
cases of release 1.0 pass the run's own limit of -44.4 dB, and the two
failures are new cases::

    bg_half_line   ... -43.3   -43.2     27 1.00  FAIL
    bg_a2_m100k    ... -36.5   -36.5     27 0.08  FAIL

The 3,906.25 Hz case meets -40 dB. The -100 kHz case, with the second A2
carrier at 50 kHz deviation, misses it after three attempts (radial term
counted once, one and a half times, and a zero that follows the offset) and
is a listed miss. The table of the 23 cases, old and new, is in section 3.2.5
of the specification. The time-scale part of the run passed: the image was
-35.6 and -36.5 dB around a clk_adc stop and -38.8 and -41.2 dB around a
carrier step of one line frequency, and the loop locked again 28.7 lines
after the step with the estimator running and with the weight held.

Training window
---------------

The window is 32 samples from position 18 (negative modulation) and from 80
(L porch), where 1.0 let the level gate run it from 22 to as far as 69. Run
flat-e1 (make eco-unit UNIT=unit_frontend_flat) measured the flat tip of
every standard in the front-end model::

    B/G   normal         388      -1 to 53      -2 to 54       380      18 to 49
    B/G   equalizing      40      -1 to 22      -2 to 23         4      18 to 28  4 OFF FLAT
    L     normal         324     72 to 118     64 to 480       276     79 to 112

Every window of a normal line ends inside the flat tip, with a least margin of
2 samples on a 4.5 us sync. The first equalizing line after each lock is not
skipped yet, because the skip starts with the first broad pulse, and its
window runs 4 to 7 samples onto the pulse's trailing edge. That makes 4
windows per standard (16 in all) and is a listed miss. Run unit-e1 (make
eco-unit UNIT="unit_frontend_lint unit_frontend_rtl") compares the RTL with
the model bit for bit and gives 255 passed and 5 failed. The five are the
window-flat assertions of sync_i, sync_mn, sync_reserved, sync_mn_field and
lms_mn_fm, each on that first equalizing line.

Run tip-e1 (make eco-unit UNIT=unit_video_tip) measured the sync-tip
settling. B/G with LMS_ENABLE high still does not settle in 96 lines, but
its tip codes wander over 10 to 20 instead of 5 to 33, and the other cases
settle in 22 or 23 lines apart from single lines (section 2.6.2).

Top-level bench
---------------

The vertical case now starts one line frequency off at -30 dBFS and steps up
24 dB between two acquisition windows, and the carrier_line_offset case is
merged into it. The bench also drains 25 us after the last expected output
in place of a fixed 60 us, runs the standard cases at the length that they
are generated, runs B/G once on the strong signal and reads the word files
with $readmemh.

The first run of the sign-off function checks on the 1.1 sources (func-e0)
failed the standards run::

    BENCH FAIL standards: standard change: no AGC step within two lines of the change to L

The bench wrote L 6.0 us (81 samples) into a locked line, after the new L
window had opened at position 80, so that line had no L window. It now
writes L 5.2 us into the line, and the interface document gives the rule as
the first 70 samples. Run func-e1 (commit 6f85df8 sources, without
tb_lms_corners) then passed with 2,751 of 2,799 lines and 1,391 of 1,422
branches, below the 98.4% and 98.1% of release 1.0, because 13 estimator
branches were guards that no top-level case reaches. The extra bench
tb_lms_corners plays such blocks from the model's lms_corners case and
compares every weight load. It was seen to fail on a changed expected weight
and on copies of iq_lms without the positive weight clamp or without the
negative-total arm. The next run from the checkout's root (bench-e1) failed
four runs, because the benches read tests/cases from the root, where the 1.0
cases lie. Each 1.1 run now names the copy's cases with +cases=DIR.

Run func-e2 (``signoff run signoff/atvd_eco.toml --only
lock,design,bench,coverage,mutants -j 4``, commit 1675715) gave:

==================================  ============  ============  ============
figure                              r10 (1.0)     func-e1       func-e2
==================================  ============  ============  ============
bench runs passed                   18 of 18      18 of 18      18 of 18
lines, with extra benches           98.4%         98.3%         98.9%
branches, with extra benches        98.1%         97.8%         98.7%
lines, testbench alone              98.4%         98.3%         98.3%
branches, testbench alone           97.7%         97.5%         97.5%
mutants, general draw               28 of 30      29 of 30      29 of 30
mutants, control draw               16 of 20      18 of 20      18 of 20
bench_cycles                        242,540       238,918       238,918
==================================  ============  ============  ============

The testbench alone, which binds at a release, covers slightly less than in
1.0, because the new estimator's guards are reached only by the extra bench.
The survivors are 23 of the general draw and 92 and 109 of the control draw.
The control draw changed with the estimator's logic, and 1.0's survivors 110
and 111 are not drawn. The other bench figures (bench_adc_msps,
bench_cvbs_msps and the restart run's ten figures) did not move.

Mutant 14 fails the signals run::

    14,all,caught,"test=signals,seed=10","rtl/phase_detect.sv:74: bit 1 of a constant inverted in 'return 16'sd32767;', ..."

The sign-off command's rtl_simulation_s figure, the CPU time of the twelve
runs, varies by up to a fifth with the load on the machine, so the two
benches were run side by side on the same machine (runs bench-r10b and
bench-e2, both ``--only lock,design,bench -j 3``).

=======================  ==============  ==============
figure                   1.0 bench       1.1 bench
=======================  ==============  ==============
simulated time           34.81 ms        28.90 ms
rtl_simulation_s         32.9 s          27.4 s
=======================  ==============  ==============

r10 recorded 49 s for the 1.0 bench on another machine under load, and
func-e1 and func-e2 read 32.6 s and 33.0 s. Every figure is under the
command's guideline of 40 s.

Not checked in these runs
-------------------------

- Gate-level simulation, which r11 runs.
- The release 1.0 model figures of section 3.2.5 differ by up to 6.9 dB from
  the table of the 1.0 specification, and the cause was not traced.
- The L case with 80% AM sound gives only 9 estimator updates in 240 lines,
  and a run in which every line takes the magnitude fallback was not built.
