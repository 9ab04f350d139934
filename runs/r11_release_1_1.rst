=====================================================
r11: make signoff of release 1.1 from a clean clone
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
f154720 with an empty build folder. It rebuilt release 1.0 from commit
45e7de3 in ``build/v1.0`` at 8 threads and release 1.1 from the patched copy
of the sources beside it, then ran the sign-off command on 1.1 with
signoff/atvd_eco.toml and the project's own checks. The run was stopped twice
and started again in the same clone after a fast-forward, and each stage was
redone only where its inputs' content had changed.

=====  ========  =====================================================  ==========================
pass   commit    what stopped it                                        stages redone after it
=====  ========  =====================================================  ==========================
1      f154720   one antenna violation left by the ECO's single diode   ECO, final, GDS, views
                 round (clknet_1_0_2_clk_dsp_tap, Metal3 300.5 against
                 200), seen in the final stage's report
2      1445ece   a sign-off preview of pass 1's database (run           placement and after
                 trial11) failed frozen: the placer had moved 55 pins
                 and reordered 42 against 1.0
3      0072b5c   the sign-off failed slack: scan-mode recovery of rst_n  ECO, final, GDS, views
                 -0.140 ns on 38 reset pins of the sound path. The run
                 was stopped with 22 checks passed, frozen among them,
                 and rtl, drc, lvs, gatesim, mutants, ir and goals
                 still running
4      994489f   the ECO ran the scan-mode rule ahead of its repair and  ECO, final, GDS, views
                 found no gate under 0.30 ns (worst +1.09 ns on the
                 nominal SPEF); the failing path comes from the
                 repair's own fan-out buffers, so the run was stopped
5      d916d48   the rule, moved after the electrical and hold repairs  ECO, final, GDS, views
                 with 1.00 ns of margin, still found no gate: the
                 repair's new nets have no parasitics until the
                 incremental global route, and the run was stopped
6      f05c897   the rule, run after the incremental global route on    ECO, final, GDS, views
                 global route parasitics, still found no gate: the
                 unchanged nets carry none there, and the run was
                 stopped
7      c66afe5   ran to the end: SIGNOFF FAIL on rtl alone, 8 own       none
                 checks passed, check-xprop failed to build
=====  ========  =====================================================  ==========================

Between the passes only the ECO script, the place stage's pin source and the
own checks' corner parasitics changed, besides documents and the patched
tests, so synthesis and the floorplan of 1.1 and the whole 1.0 rebuild were
made once, at 7 threads (1.1 synthesis and floorplan, which use one) and 8
threads (1.0). Passes 3 to 7 ran the 1.1 stages from placement or from the
ECO at 8 threads.

Why 1.1 is built again and not patched
--------------------------------------

The estimator change replaces the whole estimator, about 6,000 cells of the
1.0 netlist, with about 9,500 new ones, and the frozen check of run trial11
counts 19,835 cells added and 16,107 removed against 1.0, far above the 5%
that a local ECO could place in the old region. Release 1.1 is therefore
placed and routed again from its RTL on the 1.0 floorplan script, whose die,
keep-out and macro places are fixed numbers, with the pin shapes of 1.0. The
[frozen] table keeps ports, pins, pin order and outline against the rebuilt
1.0 database.

1.0 rebuild
-----------

The 1.0 stages repeated r09 and r10: placement +0.215 ns, clock tree
+0.001 ns, extracted +0.586 ns and final +0.580 ns clk_dsp setup, 85,957
cells. The sign-off's slack check on the rebuilt database (run trace-r10)
gave the figures of runs/signoff.csv of release 1.0: setup +0.045782 ns,
hold +0.036585 ns and recovery +3.6253 ns.

Stage figures
-------------

The flow's own reports are given below beside those of the 1.0 rebuild,
slow corner for setup and both corners for hold, on the nominal SPEF of the
flow. The final row is pass 7's, the others pass 3's, which pass 7 kept.

================  ===================  ===================  ===========
stage             clk_dsp WNS 1.0      clk_dsp WNS 1.1      utilization
                  and hold             and hold             1.1
================  ===================  ===================  ===========
placement         +0.215, -0.767       +0.326, -0.767       46.81%
scan              -0.094, -0.638       +0.049, -0.673       53.02%
clock tree        +0.001, +0.050       +0.000, +0.074       55.61%
global route      -0.917, -0.108       -1.062, +0.033
global repair     -0.201, +0.047       -0.053, +0.033
extracted         +0.586, -0.129       +0.654, -0.110
final (ECO)       +0.580, +0.107       +0.651, +0.091       55.73%
================  ===================  ===================  ===========

Synthesis gave 88,842 cells and 10,981 flops against 85,957 and 10,739 for
1.0. The place stage took all 157 pin shapes from eco/pins_1_0.tcl. Global
routing had no overflow on any layer. In pass 7 the ECO upsized 9 SRAM input
drivers and 232 gates of the scan-mode rst_n paths ahead of its repair,
inserted 16 hold buffers, changed 523 cells and rerouted 803 nets, then
upsized 3 more SRAM drivers after the global route and rerouted 21 more
nets. Its antenna rounds found 7, then 1, then 0 violations and inserted 9
diodes. A hold buffer (hold33206) on A_DIN[28] of sync-tip buffer 1 and a
NOR gate on its A_MEN had no larger size. The final stage found 0 router
markers, 0 antenna violations and 0 unrouted nets.

Sign-off
--------

Pass 7's sign-off printed, shortened::

    PASS  lock, design, size, structure, bench, antenna, grid, equiv,
          placement, crossings, parasitics, electrical, corners, slack,
          frozen, coverage, clocks, constrained, sdc, exceptions, routing,
          macros, gatesim, power, mutants, ir, lvs, drc, goals
    FAIL  rtl          4 of 6 items passed, 800 s
            fail registers: 37 of 11432 registers' next states differ from
            the RTL: u_carrier_loop.u_phase_detect.error[0], ... and 32 more
            fail macros: 2 of 1420 macro inputs differ from the RTL:
            u_sound.u_delay1.g_256x32.u_macro/A_ADDR[7],
            u_sound.u_delay0.g_256x32.u_macro/A_ADDR[7]
            note: 4 registers of the RTL have no partner:
            u_sound.audio_address[7], u_sync_detect.u_square.lower[0],
            u_sync_detect.square_i[0], u_sync_detect.square[0]
            note: 4 registers of the final netlist have no partner:
            _155112_, _155113_, _155114_, _155115_
    SIGNOFF FAIL atvd (not signed off): 29 passed; failed: rtl; not
    applicable: rebuilt, levels, faults, record

This is the signature of r09's failure on 1.0 (37 registers and 2 macro
inputs, 4 partners missing on each side), which passed on the same files in
r09t2, rel-r09, r10 and rel-r10. Here the check ended after 800 s, against
3,408 s in r10's pass. The four unpartnered RTL registers are kept by
synthesis under generic names (_155112_ to _155115_ in 1_synth.v already),
and the sound delay lines' A_ADDR[7] and the phase detector's error register
depend on them. Equiv (synthesis against final) and gatesim (the bench on
both netlists) pass. The cause is not found, and signoff/pending lists the
two rows. The release run rel-r11 (``signoff run signoff/atvd_eco.toml
--release -j 12`` in the same clone at commit 561e7a0, nothing else running)
repeated the failure exactly, with 30 checks passed and record 27 of 27, so
it is not the load that r09's record suspected. The four netlist flops with
no partner are reset by rst_keep_n, while the four RTL registers are not.

A diagnostic run with those four RTL registers under [[retimed]], in a
configuration that was not committed (run rtl-diag), failed the same way and
noted that none of them reaches the differing u_phase_detect.error
registers. The phase detector's 5-bit level_bit register (reset value 12) is
recoded by synthesis into one-hot flops that keep the name, level_bit[0] to
level_bit[15] and more, so the RTL's level_bit[0..4] meet netlist flops of
the same names but another meaning, and the error registers that it steers
read as different. The 1.0 netlist has the same recoding. r09 failed with
the same counts, and r10 passed. Keeping synthesis from recoding that
register, and rebuilding, is the next step.

The timing figures: functional setup +0.392 ns at slow (sync-tip sample to
the carrier mixer's imaginary low sum), scan-mode recovery of rst_n
+2.332 ns, hold +0.039 ns at fast, +0.067 ns typical and +0.111 ns slow,
removal +0.210 ns at fast, worst SRAM input slew 0.4395 ns against 0.5952,
static IR drop 0.333% (4.00 mV), power 110.5 mW on the workload run.

Scan-mode recovery
------------------

Pass 3's sign-off printed, before it was stopped::

    PASS  lock, design, size, structure, bench, equiv, parasitics,
          electrical, placement, corners, antenna, grid, crossings, frozen,
          clocks, constrained, sdc, exceptions, coverage, routing, power,
          macros
    FAIL  slack        38 of 39 items passed, 230 s
            fail recovery/scan/slow_1p08V_125C: -0.13968 ns (at least 0),
            rst_n to u_sound.u_cic0.third[13]$_DFFE_PN0P_/RESET_B; 38 of
            2592 endpoints miss, by 2.797 ns in all

With test_mode set, rst_n drives every reset tree through the synchronizers'
bypass gates, bounded by one clk_dsp period (set_max_delay 8.695 in the scan
SDC). The failing path runs from the north pin, where 1.0 put rst_n, to the
sound path, which 1.1 places in the south, through a size-1 buffer at 97 fF,
a size-1 NAND at 134 fF (1.31 ns), two size-1 fan-out buffers at 186 and
166 fF and a size-1 OAI gate, 5.20 ns before the regional tree even starts::

    2  52.9373  0.3396  0.3419  0.3821 ^ fanout6726/X (sg13g2_buf_1)
    5  97.3102  0.6181  0.6446  1.0268 ^ place21217/X (sg13g2_buf_1)
    3 133.5800  1.3180  1.3105  2.3373 v _116853_/Y (sg13g2_nand2_1)
    8 186.0949  0.9595  1.0541  3.3914 v fanout30936/X (sg13g2_buf_1)
    8 166.2999  0.8573  0.9984  4.3898 v fanout30935/X (sg13g2_buf_1)
    2  61.3809  0.9967  0.8116  5.2014 ^ _116854_/Y (sg13g2_o21ai_1)

No stage of the flow times the scan mode, and 1.0 met the same bound by only
+0.046 ns. The ECO now times the rst_n paths with the scan SDC's bound and
upsizes every gate with less than the margin, for up to three rounds. On
pass 3's final database one round at 0.30 ns upsized 48 gates and left
+2.41 ns, in a session without rerouting. Pass 4 ran the rule ahead of the
repair, where the routed database still read +1.09 ns on the nominal SPEF,
and upsized nothing. The rule now runs after the electrical repair and again
after the hold repair, with 1.00 ns of margin (commit de592db), which pass 5
showed to see no parasitics on the repair's new nets. It now runs once the
repaired nets have a global route, in an incremental round of its own
(commit f05c897), but pass 6 found that the unchanged nets carry no
parasitics there. The rule is back ahead of the repair, on the extracted
parasitics, with 2.00 ns of margin for the slow corner's RC and the repair's
own fan-out buffers (commit c66afe5). Pass 3's final database reads +0.44 ns
on the sound path with the nominal SPEF, against -0.14 ns in the sign-off.
On the routed database one round at 2.00 ns upsizes 232 gates and leaves
+3.32 ns ahead of the repair. In pass 7 the sign-off read +2.332 ns for
the scan-mode recovery of rst_n at the slow corner.

Frozen
------

The [frozen] table keeps ports, pins, pin order and outline against the
rebuilt 1.0 database. All four items passed in passes 3 and 7. Pass 7's
check counted 19,335 cells added, 15,741 removed, 64,511 resized, 89,790
moved and 110,987 nets rerouted against 1.0.
On pass 1's database,
with the pins still from the placer, the check (run trial11) counted 19,835
cells added, 16,107 removed, 64,338 resized, 89,432 moved and 111,280 nets
rerouted, and failed pins and pin order.

Own checks
----------

The make target then printed::

    check-floorplan          pass
    check-clocks             pass
    check-resets             pass
    check-macro-outputs      pass
    check-utilization        pass
    check-current-density    pass
    check-scan-shift         pass
    check-xprop              FAIL  build/signoff/eco-check-xprop.log
    check-views              pass
    own checks: 8 passed, 0 open, 1 failed

check-xprop stopped at the build: ECO_VARS handed Icarus the 1.1 sources in
sorted order, so atvd.sv came before atvd_pkg.sv. With design.json's order
(commit 561e7a0) it passed alone on the same database (run xprop-r11): no
unknown control or data output in either run. check-resets now reads the
corner RC and gives the sign-off's figures: recovery +4.013 ns and removal
+0.605 ns (slow) and +0.210 ns (fast) in clk_dsp. check-clocks gives clk_dsp
insertion 2.537 ns and skew 0.363 ns at slow. All 11 scan chains shift
through (10,953 scan flops, 1,330 or 1,331 in each clk_dsp chain).
check-views compared 365 arcs a corner within 0.0007 ns.

Worst paths
-----------

``make worst-paths`` on the final database (corner parasitics, both
functional SDCs) gave the paths below, shortened. All five setup paths end
in the carrier mixer's low and high sums, as in 1.0, and start either at the
sync-tip store's sample register or at the sync detector's q_hold.

=====  ============================================  ========  ==============================================
path   start and end                                 slack     note
=====  ============================================  ========  ==============================================
1, 5   u_synctip_store.sample[4] to the mixer's      +0.392,   41 cells, 990 um of wire, 3 repair buffers,
       u_imag.low_sum[21], [22]                      +0.468    _082278_ (inv_1, 56 fF) 0.487 ns
2, 3,  u_sync_detect.q_hold[4] to the mixer's        +0.392,   place19627 (buf_1, 80 fF) 0.549 ns, 33 cells,
4      u_real.low_sum[22], [20], [21]                +0.397,   999 um of wire
                                                     +0.418
hold   u_adc_fifo.read_ptr[3] to the ADC FIFO's      +0.111    one hold delay cell (hold33180, 0.675 ns)
slow   B_ADDR[3]
hold   the same path                                 +0.045    0.279 ns through the delay cell
fast
hold   u_cvbs_fifo.read_ptr[2] to the CVBS FIFO's    +0.039    the worst of the other clocks (clk_vid)
fast   B_ADDR[2]
=====  ============================================  ========  ==============================================

The sync-tip store's read paths (design review R12) have +1.019 ns at the
slow corner.

Before and after
----------------

The table compares release 1.1 (r11) with release 1.0 (r10).

The table compares release 1.1 (r11, seventh pass) with release 1.0 (r10).

==============================  ==================  ==========================
figure                          r10 (1.0)           r11 (1.1)
==============================  ==================  ==========================
commit                          8b41c19             c66afe5
synthesized cells (Yosys)       85,957              88,842
flops                           10,739              10,981
utilization, routed             54.56%              55.73%
setup, worst                    +0.046 ns (scan     +0.392 ns (functional)
                                recovery)
setup, functional               +0.297 ns           +0.392 ns
scan-mode recovery of rst_n     +0.046 ns           +2.332 ns
hold, fast / slow               +0.037 / +0.150 ns  +0.039 / +0.111 ns
recovery (sign-off)             +3.625 ns           +4.013 ns
removal, fast                   +0.339 ns           +0.210 ns
clk_dsp skew / insertion        0.397 / 2.434 ns    0.363 / 2.537 ns
                                (nominal RC)        (slow RC)
worst SRAM input slew           0.4355 ns           0.4395 ns
IR drop                         0.34% (4.06 mV)     0.33% (4.00 mV)
power                           107.8 mW            110.5 mW
bench_cycles                    242,540             238,918
other bench figures             as recorded         unchanged
sign-off verdict                PASS                FAIL (rtl)
own checks                      9 of 9              8 of 9, check-xprop
                                                    passed alone after a fix
==============================  ==================  ==========================

Not checked in this run
-----------------------

- The kit's extra DRC decks (left out, as at a release).
- The record check, which wrote the figures under --record instead of
  comparing them. runs/signoff.csv now holds r11's.
- A passing release run: rel-r11 failed rtl as above.
- The unit testbenches, which are not part of make signoff (runs lms-e1,
  flat-e1, unit-e1 and tip-e1 in the e01 record).

