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
=====  =========  ==========  =====  ========  ===========  ==========  =========  ========  =====  =========  ======

The testbench runs are recorded the same way.

=====  =========  ==================================================================
run    commit     result
=====  =========  ==================================================================
b01    f6d7e4d    ``make bench-local``: 9 passed, 0 failed, 24 s in total
b02    606059c    ``make check-function`` (12 cores): lock, design and bench pass with the same
                  figures as b01; mutants 23 of 30 caught (76.7%), control draw passed
=====  =========  ==================================================================

Records: ``r01_first_placement.rst``, ``r02_nyquist_taps.rst``,
``r03_trial_backend.rst``, ``r04_clean_checkout.rst``, ``b01_bench.rst``. The DRC count of r03 is the
router's own; the kit's deck was not run. The layout picture ``atvd_place.png`` is from r02.
