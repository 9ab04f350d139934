=========================================================
r19: make signoff of release 1.3 with the new zero tables
=========================================================

A fresh clone of commit b78ecf7 on an empty build folder first rebuilt
release 1.0 (``make base``, 8 threads). The layout of the release 1.3
sources started at commit 603c399 with ``make final-views FLOW_THREADS=8``,
after the frequency detector's zeros had moved off the picture carrier and
its lock test had moved to the mean of four windows. Later commits changed
only tests, documents and the pending file, which no stage reads, so every
stage from synthesis to the third ECO round ran once. ``make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran first at commit 6dee25a and, after
the final stage gained a metal patch, again at commit e4f61b2, which reran
the final stage, the GDS and the views.

Stage figures
-------------

clk_dsp setup at the slow corner and hold, from the flow's own reports with
both corners loaded. The ECO rows are each round's report before its
repair on the corner RC of an extraction, and the final row is on the
nominal SPEF.

=====================  ===================
stage                  clk_dsp WNS and
                       hold (ns)
=====================  ===================
placement              -0.373, -0.506
scan                   -0.634, -0.392
clock tree (before)    -0.684, -0.638
clock tree             -0.001, +0.059
global route           -1.120, +0.095
global repair          -0.145, +0.094
ECO round 1 (routed)   +0.138, +0.088
ECO round 2            +0.216, +0.062
ECO round 3            +0.216, +0.062
final                  +0.526, +0.051
=====================  ===================

Synthesis gave 104,750 cells, 1,379 more than r17's, and the floorplan
check read 58.6% on the scan-inserted placement (56% +- 3). The worst
placement and global-route paths run from the NCO's cosine and sine
registers into the mixer's low sums, as in r15, and none runs through the
frequency detector or the STANDARD field. Every ECO round started above its
0.10 ns setup margin, so the rounds repaired hold and slew only (736, 17
and 8 cells new, resized or moved). The router left 0 markers.

First sign-off
--------------

At commit 6dee25a, with an empty pending file, every check that finished
passed but drc::

    FAIL  drc          3 of 4 items passed, 1275 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch:
            0.21 um.' at (864.48, 1295.87) in atvd

slack passed (39 of 39). The run was stopped while the rtl check and the own
checks were still to come, since the next pass repeats them.

The marker lies on net24819, a repair buffer's output. The router reached
its Via1 and Via2 at x 864.480 um with a wire at x 864.475 um, so the merged
Metal2 has a jog of one 5 nm grid step, whose corners the kit's deck reads
0.205 um apart. The router's own rules pass it. Commit e4f61b2 adds to the
final stage a Metal2 rectangle on the net (864.375 to 864.585 by 1295.130
to 1296.090 um), written into the wire like the router's own patches, so
the DEF, the GDS and LVS carry it. The nearest other Metal2 lies 0.275 um
away on each side. The stage stops if the wire no longer has the 115 shapes
in 243 entries of this route.

Second sign-off
---------------

At commit e4f61b2 (the final stage logged ``final: Metal2 patch on net24819
at 864480 1295610``)::

    PASS  drc          3 of 3 items passed, 1414 s
    PASS  rtl          7 of 7 items passed, 1750 s
    SIGNOFF PASS atvd: 29 passed; not applicable: lock, rebuilt, levels,
    faults, record

The lock check has nothing to compare in a clone outside the project's
folder. The figures below are from this pass.

==========================  ==============================================
figure                      r19
==========================  ==============================================
setup, slow, func           +0.21561 ns (NCO cosine[5] to the mixer)
setup, typical and fast     +3.4677 ns, +5.2989 ns
setup, scan mode, slow      +4.4525 ns (rst_n to a synchronizer)
hold                        +0.048286 ns fast (scan_in_vid), +0.061573 slow
static IR drop              4.004 mV VSS, 3.96 mV VDD (0.334% of 1.08 V)
power                       118.24 mW, workload run, typical corner
cells                       104,743 (Yosys), 104,659 (sign-off)
coverage                    98.49% lines, 98.32% branches; 98.0% and 97.4%
                            by the testbench alone
mutants                     28 of 30, 18 of 20 (survivors 4, 23, 92, 108)
bench                       12 runs, 47 s in all
==========================  ==============================================

The own checks that followed are given in the README with this run's
figures.
