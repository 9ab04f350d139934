====================================
r04: CI steps from a clean checkout
====================================

The steps of ``make ci`` were run in a fresh clone of commit f184f06, with
an empty build folder and no HOME, as CI runs them: the function checks
(lock, design, bench, mutants) with four cores on a loaded machine, then
synthesis, floorplan and placement with 8 threads, the early constraint
check and the floorplan check. The RTL is that of r02 with the dsp
soft-reset sequencer moved to the synchronized chip reset.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 127 s
    FAIL  mutants      21 of 30 caught (70%, at least 85)

    group           setup_wns_ns  setup_tns_ns   hold_wns_ns
    clk_dsp               -0.027        -0.093        -0.491
    clk_adc                8.888         0.000        -0.775
    asynchronous           3.917         0.000         0.821
    path_delay             4.907         0.000          none

    early: lock, sdc (25), constrained (19), exceptions (3) passed
    floorplan check: 41 passed, 0 failed (scan chains skipped before scan)

The function checks took 17 minutes and the flow steps 15. clk_dsp now
misses by 0.027 ns at placement, inside the 5% allowed before the clock
tree (-0.43 ns). The worst path is the one r02 showed with 0.39 ns to
spare: from the audio FIFO's read-pointer synchronizer through the rate
trim's pop decision into its block sum. Placement moved it, not the RTL,
since the sequencer change lies elsewhere; the path has no repair before
the clock stage and is left for post-tree repair, with an RTL pipeline
stage as the fallback.

The crossing check was first run on r02's placed database, where it found
rst_n releasing the soft-reset sequencer without a synchronizer; the
sequencer was moved to the synchronized chip reset (commit db6bedf). On
this database it then failed only on soft_hold gating the regional copies,
which is the soft reset's own hold and was named as the chain's gate. It
then passed 14 of 14.

=====================  ==========  ==========
figure                 r02         r04
=====================  ==========  ==========
clk_dsp WNS (ns)       +0.392      -0.027
crossings (items)      not run     14 of 14
=====================  ==========  ==========
