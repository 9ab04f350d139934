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
===========  =========  ==================================================================

Records: ``r01_first_placement.rst``, ``r02_nyquist_taps.rst``,
``r03_trial_backend.rst``, ``r04_clean_checkout.rst``, ``r05_first_full_pass.rst``,
``r06_release_candidate.rst``, ``b01_bench.rst``. The DRC column is the
router's own marker count; the kit's deck is judged by the sign-off run of
each record. Hold is the worst at either corner on extracted parasitics. The
layout picture ``atvd_place.png`` is from r02, ``atvd_final.png`` from r06.
