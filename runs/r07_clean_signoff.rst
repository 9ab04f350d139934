=========================================
r07: make signoff from a clean checkout
=========================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran once in a fresh
clone with an empty build folder. It started at commit 472b659 and rebuilt
every stage from synthesis to the hand-off views, then ran the sign-off
command with every check and the project's own checks. During the route
stage the clone was moved forward to commit ea3460c, which changes only
signoff/pending (the rtl and electrical rows dropped) and signoff/atvd.toml
(the kit's extra DRC decks left out, as at a release). Neither file is an
input of a flow stage. The flow took 3 h to the views (16:49 to 19:49), the
sign-off run 48 min and the own checks 17 min, 4 h 5 min in all.

Changes since r06
-----------------

Three causes found in r06 were fixed before this run.

- Synthesis merged the words of some register arrays into one wide
  register (the half-band centre and total, the DC remover's block total,
  the sync-tip store's word), so their flops took names such as
  ``total[0][29]`` where the RTL has ``total[1][5]``. The rtl check paired
  them with the wrong words and found everything downstream differing.
  The arrays are now mapped to flops right after reading, so each flop
  keeps its element's name. The rtl check alone on the placed netlist of
  this run (rtl-floorplan) then passed registers and macros.
- Placement puts a buffer at each of the 208 connected SRAM outputs, so no
  macro drives a long read net. check-macro-outputs reports each SRAM
  output's load and slew on extracted parasitics.
- The die, core and keep-out are numbers in the flow's settings.

Stage figures
-------------

The flow's own reports are given below, slow corner for setup and both
corners for hold.

================  ===========  ==========  =========  ===========
stage             clk_dsp WNS  TNS (ns)    hold WNS   utilization
================  ===========  ==========  =========  ===========
placement         +0.215       0.000       -0.767     45.87%
scan              -0.094       -0.128      -0.638     51.94%
clock tree        +0.001       0.000       +0.050     54.50%
global route      -0.917       -27.037     -0.108
global repair     -0.201       -0.617      +0.047
extracted         +0.586       0.000       -0.129
final (ECO)       +0.575       0.000       +0.107     54.57%
================  ===========  ==========  =========  ===========

Synthesis gave 85,957 cells and 10,739 flops. Global routing had no
overflow, and the final stage found 0 router markers, 0 antenna violations
and 0 unrouted nets. The ECO stage buffered 121 data ports, found 6 slew
violations on extracted parasitics and inserted 4 buffers for them,
inserted 15 hold buffers, and rerouted 513 nets of 297 new, resized or
moved cells.

Sign-off
--------

::

    PASS  lock, design, size, placement, structure, bench, antenna, grid,
          equiv, crossings, coverage, parasitics, slack, corners, exceptions,
          clocks, constrained, sdc, macros, power, gatesim, ir, routing, lvs,
          mutants, drc, rtl, goals
    FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 6 pins over; worst
          u_synctip_store.u_ram1.g_512x32.u_macro/A_DIN[3] 0.8748 ns (at most 0.5952)
          fail slew/func/typ_1p20V_25C: 3 pins over; worst
          u_synctip_store.u_ram1.g_512x32.u_macro/A_DIN[3] 0.5129 ns (at most 0.476)
          (the same pins in scan mode)
    N/A   frozen, rebuilt, levels, faults
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL atvd (not signed off): 28 passed; failed: electrical

The rtl check passed 7 of 7 items, with 666 of 35,089 compare points
resting on 20,000 random cycles rather than a proof. DRC ran the kit's main
rules with no marker in 29 minutes. The extra rules, left out here, had
found no marker on the r06 layout in a run of their own (drc-r06, 2 h 20
min, one deck alone over two hours). Coverage reached 98.2% of lines and
97.6% of branches by the testbench alone. The sign-off figures include a
setup slack of +0.070 ns and a hold slack of +0.002 ns, the worst over
both modes and all corners.

The electrical miss is new. The ECO stage's repair found six slow nets into
the sync-tip store's write data and drove each with a new buffer of size 1.
Its estimate gave those buffers an output slew of 0.48 ns, and once routed
and extracted the SRAM pins read up to 0.87 ns at the sign-off corner. The
fix (commit 6bdb01f) upsizes, after the electrical repair, every buffer that
drives an SRAM input until its own output slew reads below 0.20 ns. It is
judged in run r08.

Own checks
----------

The make target then ran the project's own checks on the same database and
printed::

    check-floorplan          pass
    check-clocks             pass
    check-resets             pass
    check-macro-outputs      pass
    check-utilization        pass
    check-current-density    pass
    check-scan-shift         pass
    check-xprop              pass
    own checks: 8 passed, 0 open, 0 failed

Skew was at most 0.401 ns (clk_dsp) and insertion at most 2.436 ns at the
slow corner, macro pins included. Removal was at least +0.352 ns (clk_dsp,
fast) and recovery at least +3.885 ns. The worst SRAM output load was
12.3 fF against 64 with the wire scaled by 1.12 (66.5 fF in r06). The grid
current reached at most 0.20 of the LEF's limit, and the utilization of the
routed block was 54.55%.

Worst paths
-----------

``make worst-paths`` on the r07 database (extracted SPEF, one corner a
session, both functional SDCs) gave the five worst clk_dsp setup paths at
the slow corner and the worst hold path at each corner, shortened below.
What would be tried next is given for each, from reading the path.

=====  ===========================================  ========  ==============================================
path   start and end                                slack     next
=====  ===========================================  ========  ==============================================
1, 2   u_synctip_store.sample[16] to the carrier    +0.575,   place17998 (buf_1, 70 fF) takes 0.504 ns and
       mixer's u_imag.high_sum[21], [20]            +0.605    place17999 (buf_1, 46 fF) 0.365 ns; upsize both,
                                                              which the ECO's repair leaves alone on a
                                                              positive-slack path without a setup margin
3, 4   u_carrier_loop.u_nco.sine[1] to the mixer's  +0.640,   place16086 (buf_1, 65 fF, a 241 um hop) takes
       u_real.low_sum[22], [21]                     +0.701    0.418 ns; upsize it or split its far branch
5      u_nco.cosine[3] to u_imag.low_sum[21]        +0.717    46 cells with 5 repair buffers, mostly the
                                                              multiplier's XOR tree; a setup margin in the
                                                              ECO's repair, as the RTL is frozen
hold   scan_in_dsp[6] to u_halfband2.centre_d       +0.104    the ECO reads only the functional SDC, so the
slow   [0][20]/SCD                                            scan ports' functional budgets get no hold
                                                              repair; read atvd_func_scan.sdc in the ECO, or
                                                              add a delay cell after each scan-input buffer
hold   the same path                                +0.003    as above
fast
=====  ===========================================  ========  ==============================================

Not checked in this run
-----------------------

- The kit's extra DRC decks (left out, as at a release).
- The hand-off views of this commit are the earlier ones (copies of the
  mode SDCs). The stand-alone SDCs and check-views came later, at commit
  9b65bfb and after.
