=========================================
r09: make signoff from a clean checkout
=========================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran once in a fresh
clone with an empty build folder. It started at commit f3ee056 and rebuilt
every stage from synthesis to the hand-off views, then ran the sign-off
command with every check and the project's own checks. During the route
stage the clone was moved forward to commit a968c5f, which changes only
flow/atvd/eco.tcl: f3ee056's ECO stopped with EST-0104 in a trial on r07's
database, and a968c5f is the fix judged in run r08c. The ECO stage's inputs
were stamped and read after the move, so every stage ran from the content
of a968c5f. The flow took 3 h 10 min to the views (22:22 to 01:32), the
sign-off run 57 min and the own checks 19 min, 4 h 26 min in all.

Changes since r07
-----------------

The ECO stage alone changed (commits f3ee056 and a968c5f).

- A cell whose SRAM pin reads over 0.40 ns on the extracted parasitics
  takes the next drive strength of its own function ahead of the repair, and
  a new or changed driver over 0.20 ns at its output is upsized after the
  incremental global route. Here 3 NOR gates and 10 buffers were upsized
  first and 2 buffers after the global route.
- The ECO reads the scan ports' functional budgets, so the scan_in paths
  get hold repair.

Synthesis, placement, scan, clock tree and routing gave the same results as
r07: the netlist and the routed SPEF (apart from its date line) are
identical, as expected at a fixed thread count.

Stage figures
-------------

The flow's own reports are given below, slow corner for setup and both
corners for hold. Up to the extracted routed database they equal r07's.

================  ===========  ==========  =========  ===========
stage             clk_dsp WNS  TNS (ns)    hold WNS   utilization
================  ===========  ==========  =========  ===========
placement         +0.215       0.000       -0.767     45.87%
scan              -0.094       -0.128      -0.638     51.94%
clock tree        +0.001       0.000       +0.050     54.50%
global route      -0.917       -27.037     -0.108
global repair     -0.201       -0.617      +0.047
extracted         +0.586       0.000       -0.129
final (ECO)       +0.580       0.000       +0.107     54.57%
================  ===========  ==========  =========  ===========

Synthesis gave 85,957 cells and 10,739 flops, as in r07. Global routing had no
overflow, and the final stage found 0 router markers, 0 antenna violations
and 0 unrouted nets. The ECO stage upsized 13 SRAM input drivers ahead of
its repair, buffered 121 data ports, found no slew violation, inserted 20
hold buffers for 21 endpoints and rerouted 617 nets; after the global route
it upsized 2 more drivers and rerouted 30 nets.

Sign-off
--------

::

    PASS  lock, design, size, placement, structure, bench, antenna, grid,
          crossings, coverage, equiv, parasitics, electrical, slack, corners,
          macros, clocks, constrained, exceptions, sdc, power, routing,
          gatesim, ir, mutants, lvs, drc, goals
    FAIL  rtl          4 of 6 items passed, 3360 s
          fail registers: 37 of 11194 registers' next states differ from the
          RTL: u_carrier_loop.u_phase_detect.error[0], ... and 32 more
          fail macros: 2 of 1420 macro inputs differ from the RTL:
          u_sound.u_delay1.g_256x32.u_macro/A_ADDR[7],
          u_sound.u_delay0.g_256x32.u_macro/A_ADDR[7]
          note: 4 registers of the RTL have no partner: u_sound.audio_address[7],
          u_sync_detect.square_i[0], u_sync_detect.square[0],
          u_sync_detect.u_square.lower[0]
          note: 4 registers of the final netlist have no partner: _149825_,
          _149826_, _149827_, _149828_
    N/A   frozen, rebuilt, levels, faults
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL atvd (not signed off): 28 passed; failed: rtl

Electrical now passes at every corner and mode: the worst SRAM input slew is
0.4355 ns against 0.5952 (u_cvbs_fifo A_ADDR[6], slow), and A_MEN of the
audio FIFO reads 0.1524 ns against 0.38 at the fast corner. The worst setup
figure is +0.046 ns, the recovery of rst_n into the audio FIFO's restart
arming synchronizer in scan mode at the slow corner (functional setup
+0.297 ns), and the worst hold +0.037 ns at the fast corner, into the audio
FIFO's A_DIN[31]. DRC ran the kit's main rules with no marker.

The rtl failure does not come from the layout. The rtl check ran on the
same files in run r09t2 (a copy of r07's build with the r08c ECO, whose
6_final.odb is byte for byte the one of this run, and whose synthesized
netlist, sources and configuration are the same) and passed 7 of 7 items,
as it did in r07. There it read 11,208 RTL registers and left 3 without a
partner (the sync detector's three bit-0 squares), and in this run it read
11,194, found no partner for audio_address[7] and the four netlist flops
_149825_ to _149828_, and called everything they feed different. Its SAT
step also ran with a conflict limit of 5,000 here against 3,000 in r09t2
and r07. No input of the check differed between the two runs, and the release run
below passed it on this database.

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
    check-views              pass
    own checks: 9 passed, 0 open, 0 failed

Skew was at most 0.397 ns (clk_dsp) and insertion at most 2.434 ns at the
slow corner, macro pins included. Removal was at least +0.352 ns (clk_dsp,
fast) and recovery at least +6.578 ns in functional mode. The worst SRAM
output load was 18.7% of 64 fF. The grid current reached at most 0.20 of the
LEF's limit, static IR drop was 0.34% on each rail, and the utilization of
the routed block was 54.56%. check-views read every hand-off view back and
found the models' 365 port arcs a corner within 0.0006 ns of the routed
block.

Worst paths
-----------

``make worst-paths`` on the r09 database gave the paths below, shortened.
The five setup paths are r07's, 0.005 ns apart at most, and what would be
tried next for them is given in r07's record. The hold path changed.

=====  ===========================================  ========  ==============================================
path   start and end                                slack     next
=====  ===========================================  ========  ==============================================
1, 2   u_synctip_store.sample[16] to the carrier    +0.580,   place17998 (buf_1, 69 fF) 0.501 ns; upsize
       mixer's u_imag.high_sum[21], [20]            +0.610    it and place17999
3, 4   u_carrier_loop.u_nco.sine[1] to the mixer's  +0.640,   place16086 (buf_1, 65 fF, a 241 um hop)
       u_real.low_sum[22], [21]                     +0.701    0.419 ns
5      u_nco.cosine[3] to u_imag.low_sum[21]        +0.717    46 cells, 5 repair buffers
hold   u_sound.u_resampler.aud_wr_data[31] to       +0.107    a 1,202 um net (place18470, buf_2, 107 fF)
slow   u_aud_fifo A_DIN[31]                                   from the sound path to the audio FIFO; the
                                                              repair left the margin of 0.05 at fast
hold   the same path                                +0.051    as above
fast
=====  ===========================================  ========  ==============================================

The scan input that held the worst hold in r07 (+0.003 ns) now has its hold
repaired in the ECO.

Release run
-----------

``signoff run signoff/atvd.toml --release -j 12`` then ran in the same
clone, moved forward to commit 45e7de3, on r09's database (run rel-r09,
52 min, nothing else running on the machine). Commit 45e7de3 adds to
a968c5f only runs/signoff.csv from r09, the unit-coloured picture, a unit
testbench outside the sign-off bench, and documents, so the flow's inputs
are r09's. It printed::

    PASS  lock, design, size, placement, structure, bench, antenna, grid,
          coverage, equiv, crossings, parasitics, electrical, slack,
          corners, clocks, constrained, exceptions, sdc, macros, routing,
          gatesim, power, lvs, ir, drc, mutants, goals
    PASS  rtl          7 of 7 items passed, 3083 s
    PASS  record       27 of 27 items passed, 0 s
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF PASS atvd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rtl check gave the figures of r07 and r09t2 (11,208 RTL registers,
666 of 35,089 compare points resting on random cycles). The record check
compared the run's figures with r09's in runs/signoff.csv.

Not checked in this run
-----------------------

- The kit's extra DRC decks (left out, as at a release).
- The function checks ran on the sign-off bench only; make unit_video and
  the other unit testbenches are not part of make signoff.
