==============
atvd run table
==============

Each row is one run that decided something. Timing is at the slow corner
(slow_1p08V_125C) with 5% OCV derates and the specification's uncertainty.
Before the clock tree the clocks are ideal, so hold figures there are
before repair and the setup figures are estimates of the routed design.

=====  =========  ==========  =====  ========  ===========  ==========  =========  ========  =====  =========  ======
run    commit     stage       taps   cells     clk_dsp WNS  TNS (ns)    hold WNS   overflow  DRC    cell area  util.
                                     (synth)   (ns)                     (ns)                        (mm2)      (%)
=====  =========  ==========  =====  ========  ===========  ==========  =========  ========  =====  =========  ======
r01    7a780d0    placement   32     89,207    +0.196       0.000       -0.576     n/a       n/a    1.303      48.76
r02    f6d7e4d    placement   24     86,192    +0.392       0.000       -0.487     n/a       n/a    1.258      48.74
r03    3d0c775    final       32     trial     +0.563       0.000       -0.228     0         0      1.649      57.94
r04    f184f06    placement   24     86,192    -0.027       -0.093      -0.491     n/a       n/a    1.258      48.73
r05    9cd55c2    final       24     86,105    +0.644       0.000       +0.058     0         0      1.602      58.06
r06    916b50d    final       24     86,105    +0.529       0.000       +0.021     0         0      1.601      54.58
r07    472b659    final       24     85,957    +0.575       0.000       +0.107     0         0      1.600      54.57
r08a   6bdb01f    eco, final  24     85,957    +0.576       0.000       +0.087     0         0      1.601      54.58
r08b   a8c0857    eco, final  24     85,957    +0.575       0.000       +0.107     0         0      1.600      54.57
r08c   a968c5f    eco, final  24     85,957    +0.580       0.000       +0.107     0         0      1.600      54.57
r09    a968c5f    final       24     85,957    +0.580       0.000       +0.107     0         0      1.600      54.56
r10    8b41c19    final       24     85,957    +0.580       0.000       +0.107     0         0      1.600      54.56
r11    c66afe5    final       24     88,842    +0.651       0.000       +0.091     0         0      1.646      55.73
r12    b3dfba4    final       24     89,239    +0.590       0.000       +0.065     0         0      1.649      55.79
r13    fdba407    final       24     90,031    +0.221       0.000       +0.039     0         0      1.663      56.16
r15    a733f8a    final       24     90,217    +0.568       0.000       +0.063     0         0      1.662      56.15
r16    0c363b7    final       24     103,571   -0.664       -3.550      +0.138     0         0      1.859      56.13
r17    25b5592    final       24     103,364   +0.206       0.000       +0.044     0         0      1.854      56.02
r18    d0b9dbd    final       24     103,364   +0.463       0.000       +0.044     0         0      1.854      n/a
r19    e4f61b2    final       24     104,750   +0.526       0.000       +0.051     0         0      1.869      61.42
=====  =========  ==========  =====  ========  ===========  ==========  =========  ========  =====  =========  ======

The testbench runs are recorded the same way.

===========  =========  ==================================================================
run          commit     result
===========  =========  ==================================================================
b01          f6d7e4d    ``make bench-local``: 9 passed, 0 failed, 24 s in total
b02          606059c    ``make check-function`` (12 cores): lock, design and bench pass with
                        the same figures as b01; mutants 23 of 30 caught (76.7%), control
                        draw passed
mutants-h1c  4b61417    mutants 26 of 30 general and 16 of 20 control caught, pass (4 jobs)
cov-r06      4b61417    lock, design, bench (11 runs) and coverage pass: lines 98.32%,
                        branches 98.06%; the figures of b01 unchanged
tests-h2     d1d9afb    ``signoff run --only bench,mutants`` with the fifo_rates run and the
                        new resets and standards steps: bench 18 of 18, mutants 28 of 30
                        and 16 of 20 (work tree before the commit)
ci-r07       0776e40    ``.ci/run`` in a clean clone: pass in 23 min 30 s at nice 19 beside
                        an 8-thread flow run; coverage 98.4% lines and 97.7% branches by
                        the testbench alone, mutants 28 of 30 and 16 of 20
ci-r09       8eb3d7b    ``.ci/run`` in a clean clone with an empty HOME, machine otherwise
                        idle: pass (2 passed, 0 failed) in 20 min 15 s
tests-h3     e649588    ``signoff run --only bench,coverage,mutants`` with tb_phase_detect
                        added as an extra bench (work tree): pass; mutant 14 still survives,
                        since mutants reach only benches of the whole block; scores as
                        tests-h2
lms-e1       84cabe9    ``make eco-unit UNIT=unit_frontend_lms`` (1.1 model): 29 passed,
                        2 failed (3,906.25 Hz case -43.3 dB, -100 kHz case -36.5 dB); the
                        nine 1.0 cases pass
flat-e1      ae09ea9    ``make eco-unit UNIT=unit_frontend_flat``: every normal-line
                        window inside the flat tip; 16 misses, 4 windows per standard on
                        the first equalizing line after lock
unit-e1      ae09ea9    ``make eco-unit UNIT="unit_frontend_lint unit_frontend_rtl"``: 255
                        passed, 5 failed (window-flat on the first equalizing line)
tip-e1       a8ffd15    ``make eco-unit UNIT=unit_video_tip``: settling table of section
                        2.6.2; B/G with LMS_ENABLE high not settled, tips 10 to 20
func-e0      ae09ea9    ``signoff run --only lock,design,bench,coverage,mutants`` on the
                        1.1 sources (work tree): standards run fails, no AGC step after
                        the change to L written at 6.0 us
func-e1      6f85df8    the same with L written at 5.2 us (work tree): bench 18 of 18,
                        lines 98.3%, branches 97.8%, mutants 29 of 30 and 18 of 20,
                        mutant 14 caught by the signals run
bench-e1     9efab43    ``signoff run signoff/atvd_eco.toml --only lock,design,bench``
                        from the checkout: 4 runs fail, the bench read the 1.0 cases
func-e2      1675715    ``make eco-function`` equivalent with ``-j 4``: bench 18 of 18,
                        lines 98.9%, branches 98.7% (98.3% and 97.5% by the testbench
                        alone), mutants 29 of 30 and 18 of 20
bench-r10b   1675715    the 1.0 bench (``signoff/atvd.toml --only lock,design,bench``)
                        beside bench-e2: rtl_simulation_s 32.9 s, 34.81 ms simulated
bench-e2     1675715    the 1.1 bench beside bench-r10b: rtl_simulation_s 27.4 s, 28.90 ms
                        simulated
ci-e1        1675715    ``.ci/run`` in a clean clone with an empty HOME at nice 10 beside
                        two 7- and 8-thread flow runs: pass (2 passed, 0 failed) in 39 min
ci-e2        961349b    ``.ci/run`` in a clean clone with an empty HOME at nice 10 beside
                        the 8-thread ECO of r11: pass (2 passed, 0 failed) in 12 min 13 s,
                        157 pins from eco/pins_1_0.tcl, floorplan check 40 passed
ci-e3        7320fef    ``.ci/run`` in a clean clone with an empty HOME at nice 10 beside
                        the 8-thread ECO of r12: pass (2 passed, 0 failed) in 13 min 11 s
ci-e4        7c9792f    ``.ci/run`` in a clean clone with an empty HOME at nice 10 beside
                        an 8-thread flow run: pass (2 passed, 0 failed) in 11 min 10 s
bench-e3     2c8fa00    the bench with the L, carrier and grey-mirror cases on the mended
                        RTL (``--only lock,design,bench -j 4``): 18 of 18
function-e3  fdba407    ``make check-function SIGNOFF_JOBS=3`` beside r13: pass, bench 18
                        of 18 (the runs took 53 s), coverage 98.2% / 97.6% by the bench
                        alone, mutants 28 of 30 and 17 of 20 (85.0%)
function-e4  788ffa9    the same with the quiet-line rule: pass, mutants 28 of 30 and 18
                        of 20; survivors 4, 23, 92, 108
ciflow-e3    fdba407    ``make ci-flow`` on a placement of the same RTL at 4 threads: early
                        check 4 passed, floorplan check 40 passed
ci-e5        dfb877f    ``.ci/run`` in a fresh clone, HOME unset: check-function 5 passed
                        (bench 18 of 18), early check 4 and floorplan check 40 passed,
                        ``ci: 2 passed, 0 failed``, 20 min
bench-e4     f70b408    the bench with image_bg, image_l and l_vertical on release 1.2's
                        RTL and model: 10 passed, 2 failed (image_bg and image_l: no
                        CARRIER_LOCK 41 line starts after SYNC_LOCK; l_vertical:
                        SYNC_LOCK fell at frame lines 327 and 354)
bench-e5     3c9c71f    ``make bench-local`` with the mends and the cases from the mended
                        model: 12 passed, 0 failed (standards 15.0 s, signals 15.2 s)
unit-e2      a68a5c7    ``make unit_video_carrier``: 10 cases (four new with the image,
                        one with a false lock dropped on a non-zero pull-back) match the
                        model bit for bit, window figures included; copies with
                        PULL_LAST 26 or a wrong scale term fail carrier_bg_line
ci-e6        ac3d5d4    ``.ci/run`` in a fresh clone, HOME unset: check-function passed
                        (design 14 of 14, bench 18 of 18, lines 98.61%, branches 98.45%,
                        mutants 27 of 30 and 18 of 20, survivors 4, 14, 23, 92, 108);
                        ci-flow failed, floorplan check utilization 56.4% against
                        52% +- 3; 22 min
mut14-e1     0f828fa    the vertical case in the model with norm_i reading -1 above the
                        limit: at 24 dB fd -2,124,786 against -6,283,648 in the window
                        after the step, both acquisition steps saturated, outputs
                        identical; at 14 dB fd 1,369,443 against 318,617, 33,424 of
                        69,010 CVBS words and 84 of 123 audio frames differ, 14 against 12
                        AGC updates, lock at line 23.05 against 21.05
mut14-e2     0f828fa    the bench built with a copy of phase_detect whose norm_i reads -1
                        above the limit (copy not committed): signals failed with the
                        14 dB case (first at CVBS word 20,875, agc 12 of 14,
                        CARRIER_FREQ 0x130b against 0x12db), passed with the 24 dB case
bench-e6     0f828fa    ``make bench-local``: 12 passed, 0 failed, 51.5 s on a shared
                        machine (signals 15.8 s, 15.2 and 17.2 s with the 24 dB case)
ci-e7        1e16f30    ``.ci/run`` in a fresh clone, HOME unset, beside r16's sign-off:
                        design 14 of 14, bench 18 of 18, lines 98.55%, branches 98.39%,
                        mutants 28 of 30 and 17 of 20 (survivors 4, 23, 92, 99, 108),
                        floorplan check passed (utilization 55.9% against 56% +- 3),
                        ``ci: 2 passed, 0 failed``, 17 min
ci-e8        25b5592    ``.ci/run`` in a fresh clone, HOME unset, at nice 10 beside r17's
                        synthesis and placement: ``ci: 2 passed, 0 failed``, 20 min
===========  =========  ==================================================================

Single checks of the sign-off command were run on their own where a record
cites them.

=============  =========  ===============================================================
run            commit     result
=============  =========  ===============================================================
drc-r06        916b50d    drc alone on the r06 GDS with the kit's extra rules: pass, 0
                          markers, 2 h 20 min (one extra deck alone over two hours)
rtl-floorplan  472b659    rtl alone on the placed netlist of r07 (synthesis with the
                          arrays mapped early): registers and macros pass, 29 min
views-r07      3e32c92    ``make views`` (stand-alone SDCs) and ``make check-views`` on the
                          r07 database: abstract and models 19, netlist and scan SDC 4,
                          GDS 12 and models against the routed block 16 passed, 0 failed;
                          365 arcs a corner within 0.0007 ns, 11 min
rel-r09        45e7de3    ``signoff run --release`` on the r09 database: SIGNOFF PASS, 30
                          passed, rtl 7 of 7, record 27 of 27, 52 min
rel-r10        8b41c19    ``signoff run --release`` on the r10 database: SIGNOFF PASS, 30
                          passed, rtl 7 of 7, record 27 of 27, 49 min
r09t2          a968c5f    the layout, rtl and power checks (13) on r07's build with the
                          r08c ECO, whose final database equals r09's byte for byte: pass,
                          rtl 7 of 7 in 63 min
trace-r10      5f40366    on the 1.0 database rebuilt in r11: sign-off parasitics and slack
                          (recovery +3.6253 ns, setup +0.045782, hold +0.036585, r10's
                          figures) and make check-resets on the nominal SPEF (+3.885 ns)
                          and on the corner copies (+3.625 ns)
rel-r11        561e7a0    ``signoff run signoff/atvd_eco.toml --release -j 12`` on r11's
                          seventh database, nothing else running: SIGNOFF FAIL, 30 passed,
                          record 27 of 27, rtl fails as in r11 (37 registers, 2 macro
                          inputs), 26 min
rel-r12        b3dfba4    ``signoff run signoff/atvd_eco.toml --release -j 12`` on r12's
                          database, nothing else running: SIGNOFF PASS, 31 passed, rtl 7 of
                          7, record 27 of 27, 25 min
rtl-diag       561e7a0    rtl alone on r11's seventh database with the four unpartnered RTL
                          registers under [[retimed]] in an uncommitted configuration:
                          fails the same way, the phase detector's error registers are
                          not fed by them
xprop-r11      561e7a0    ``make check-xprop`` with the 1.1 settings on r11's seventh
                          database, sources in design.json's order: pass, both runs
trial11        1445ece    20 layout, logic and timing checks and then drc and lvs on r11's
                          first 1.1 database: frozen fails on 55 pins and 42 in a changed
                          order, antenna on one net; the other 20 pass
fsm-rtl        a876157    rtl alone on the 1.1 floorplan netlist with the level register
                          kept binary: the phase detector's registers no longer differ,
                          A_ADDR[7] of both sound delay lines still does (resampler
                          address bit 7 without a partner), 229 s
trace-bg       63c746f    the 1.1 model (the sources as eco/ patches them) on the B/G tip
                          wander with LMS_ENABLE high, scripts outside the repository: the
                          weight folds the main FM carrier onto the picture carrier, FM
                          makes the updates noisy, zero weight drifts without sound
r12p1-rtl      88a2dd2    rtl alone on a copy of the final database of r12's first pass:
                          pass, 7 of 7 items, 640 s
fsm2-rtl       88a2dd2    rtl alone on the 1.1 floorplan netlist with the level register
                          binary and the resampler's address bit 7 kept as a flop: pass,
                          7 of 7 items, 539 of 35,578 points on random cycles, 700 s
views-r13      fdba407    ``make views check-views`` of the corner-RC views and the open
                          keep-out on a copy of the 1.0 database rebuilt in r13 (GDS
                          streamed from its DEF): 65 items passed; bad inputs (corner
                          obstructed, nominal C_UNIT at slow) fail
lsound-e3      61a8645    ``check_carrier_model.py --l-sound`` on the mended model: sync
                          lock 10.7 lines in every case, carrier cases pass but the L
                          step case (false lock held 13 windows), 3.5 min
lms-e3         61a8645    ``lms_convergence.py``: 40 passed, 6 failed (D/K pictures
                          369 to 374 LSB, bg_a2_50k and bg_half_line on the run's own
                          limit, bg_a2_m100k -34.7 dB)
lms-e4         788ffa9    the same with the quiet-line rule: 43 passed, 3 failed (D/K
                          pictures 145 to 153 LSB)
tip-e3         fdba407    ``tip_settling.py``: LMS_ENABLE low settles by line 42 in every
                          case; B/G and M/N with it high do not
rel-r15        a733f8a    ``signoff run signoff/atvd.toml --release -j 10`` on r15's second
                          pass, beside its own checks: SIGNOFF PASS, 31 passed, record
                          27 of 27, 40 min
eco-t13        b08a01f    the two ECO rounds on r13's routed database (7 threads): round 1
                          took out 24 rebuffer cells in chains (21 and 3) and added 17
                          hold buffers, and left clk_dsp setup +0.359 ns and hold +0.056 ns
                          on the corner RC (+0.003 and -0.061 before it); round 2, on its
                          extraction, upsized 3 SRAM drivers, added 1 hold buffer and left
                          +0.359 and +0.097 ns. Both corners loaded in one session, as in
                          the flow; the sign-off did not run on it
image-e1       4209921    ``check_carrier_model.py --image`` and ``--l-bars`` on the release
                          1.2 model: 19 of 50 image cases fail (B/G 15 to 45 lines, D/K 52
                          to 57 or never, L never in three, M/N 18 to 93, I and B/G losing
                          true locks); 3 of 6 bar cases fail (L falls at lines 15, 44,
                          327 and 354)
image-e2       ed06673    the same runs on the mended model: --image 50 of 50 (lock 4.1 to
                          11.1 lines after SYNC_LOCK, within 18.2 Hz), --l-bars 6 of 6,
                          --l-sound passed (the L step's false lock dropped after 8
                          windows), default run 11 of 11, --false-lock shown
scan-e1        ed06673    ``image_run`` of check_carrier_model.py over 25 offsets (-3 to
                          +3 kHz) in every standard with LMS_ENABLE low (scan script not in
                          the repository): no true lock lost with the imbalance; 8 of 125
                          lost with the zeros before the pull-back (a9ef1de), 1 of 125 (L,
                          +250 Hz) on the release 1.2 model without imbalance
lms-e5         ec97a78    ``make unit_frontend_lms``: 43 passed, 3 failed (the three cases
                          of lms-e4); L -57.1 dB and L, AM -82.8 dB with the blanking-level
                          threshold, the other cases unchanged
flat-e2        ec97a78    ``flat_tip.py --check``: 16 misses on the first equalizing line as
                          in flat-e1; L 380 normal lines (326 before), flat 72 to 119
unit-e3        a9ef1de    ``make unit_frontend_lint unit_frontend_rtl``: 255 passed, 5 failed
                          (the window-flat assertions of unit-e1)
tip-e4         780e6f6    ``tip_settling.py`` on the release 1.3 model: the table of
                          specification 2.6.2
offset-e1      c753869    ``offset_settling.py``: SYNC_LOCK and weight under ADC offsets
                          (specification 2.4)
carrier-e1     603c399    the model from a chip reset through the front end (work files, not
                          in the repository) on B/G with the image from -100 to +100 kHz, 24
                          ADC-offset cases, 15 offset steps after lock, the 50 image cases,
                          200 drawn pull-in cases and 120 drawn cases with image, offset and
                          tuner offset: every case locks within 25.1 lines of SYNC_LOCK and
                          holds; the release 1.3 model before the change failed 6 of 28, 16
                          of 24 and 8 of 15 of the first three groups
unit-e4        603c399    ``make unit_video_lint unit_video_carrier``: 13 cases (3 new: ADC
                          offset in B/G and D/K, B/G 60 kHz below with the image), 0 errors
tip-e5         603c399    ``tip_settling.py``: the table of specification 2.6.2;
                          standard_bg with LMS_ENABLE low settles at line 43
xprop-e2       8d8cecf    ``make check-xprop``: 2 of 2 runs pass
model-e3       b0e2483    ``make unit_video_model``: every option passes, --offset 56 of 56
                          and --pull-in 86 of 86 cases; on 5c154f5 --offset failed 30 and
                          --pull-in 10
model-e4       2d5b058    ``check_carrier_model.py --pull-in`` with the B/G cases below
                          nominal also on colour bars: 91 of 91 pass (-95 kHz on colour bars
                          failed on the model of 5c154f5, 40.1 lines)
bench-e2       c7b5c5c    ``make bench-local``: 13 of 13 runs pass with the seven new
                          acquisition cases; on 5c154f5 all seven fail
func-e3        c7b5c5c    ``make check-function``: design fails (13 runs, at most 12), bench
                          19 of 19, coverage 98.0% lines and 97.4% branches by the bench
                          alone, mutants 28 of 30 and 18 of 20 (survivors 4, 23, 92, 108)
bench-e3       a9aabd6    ``signoff run --only lock,design,bench``: pass, 12 runs in 46 s
rel-r19        c4e70f4    ``signoff run signoff/atvd.toml --release -j 8`` on r19's database:
                          SIGNOFF PASS, 30 passed, record 27 of 27, in 34 min
ci-r19         c4e70f4    ``.ci/run`` in a fresh clone with an unset HOME, beside the release
                          run: pass (2 passed, 0 failed) in 16 min; coverage 98.0% lines
                          and 97.4% branches by the testbench alone, mutants 28 of 30 and
                          18 of 20
=============  =========  ===============================================================

Records: ``r01_first_placement.rst``, ``r02_nyquist_taps.rst``,
``r03_trial_backend.rst``, ``r04_clean_checkout.rst``, ``r05_first_full_pass.rst``,
``r06_release_candidate.rst``, ``r07_clean_signoff.rst``,
``r08_sram_input_slew.rst``, ``r09_clean_signoff.rst``,
``r10_clean_signoff.rst``, ``r11_release_1_1.rst``, ``r12_release_1_1.rst``,
``r13_release_1_2.rst``, ``r15_release_1_2.rst``, ``r16_release_1_3.rst``,
``r17_release_1_3.rst``, ``r18_release_1_3.rst``, ``r19_release_1_3.rst``,
``e01_estimator_window.rst``,
``b01_bench.rst``,
``v01_views_readback.rst``. The DRC column is the
router's own marker count; the kit's deck is judged by the sign-off run of
each record. Hold is the worst at either corner on extracted parasitics. The
layout picture ``atvd_place.png`` is from r02, ``atvd_final.png`` from r06,
and ``atvd_units.png`` (cells coloured by unit) from r19.
