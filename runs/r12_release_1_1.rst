====================================================
r12: make signoff of release 1.1 from a clean clone
====================================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 88a2dd2 with an empty build folder. It rebuilt release 1.0 from commit
45e7de3 in ``build/v1.0`` and release 1.1 from the patched copy beside it,
then ran the sign-off command on 1.1 with signoff/atvd_eco.toml and the
project's own checks. The run was started again twice in the same clone
after a fast-forward, and make redid only the stages whose inputs had
changed.

=====  ========  ===================================================  ====================
pass   commit    result                                               stages redone after
=====  ========  ===================================================  ====================
1      88a2dd2   slack failed at -0.323 ns, one functional setup      ECO, final, GDS,
                 endpoint at the slow corner; stopped with 16 checks  views
                 passed, and rtl passed alone on a copy of its
                 database (run r12p1-rtl)
2      e73642d   SIGNOFF PASS, 30 passed; own checks 8 of 9,          none
                 check-floorplan failed on its own chain trace
3      b3dfba4   SIGNOFF PASS, 30 passed; own checks 9 of 9            none
=====  ========  ===================================================  ====================

The release 1.0 rebuild gave a final database byte for byte equal to that of
r11's rebuild, so r10's figures stand for it.

Synthesis and the rtl check
---------------------------

r11 failed rtl on 37 registers and 2 macro inputs. Two synthesis effects
caused it, and section 7.9 of the specification now holds both back:

- Yosys recoded the phase detector's 5-bit level_bit register one-hot into
  flops that kept its name, so the check paired RTL bits with flops of
  another meaning. The register now has fsm_encoding none.
- Bit 7 of the resampler's delay-line address has no reset and is only
  loaded with 1, and Yosys replaced it by a constant. The check, comparing
  from arbitrary start states, found no partner for it and called A_ADDR[7]
  of both sound delay lines different. The bit now has a power-up value of 0
  and keeps its flop.

With the first fix alone the check still failed on the two macro inputs
(trial fsm-rtl); with both it passed on the floorplan netlist (fsm2-rtl) and
in every pass here. It now reads 11,437 RTL registers, proves 10,898 next
states and 1,420 of 1,420 macro inputs, and finds no difference in 64 random
runs of 20,000 cycles, with 539 of 35,578 compare points resting on those
runs. Synthesis gave 89,239 cells and 10,966 flops against r11's 88,842 and
10,981.

Setup at the slow RC corner
---------------------------

Pass 1 failed the sign-off's slack check on one endpoint::

    FAIL  slack        38 of 39 items passed, 257 s
            fail setup/func/slow_1p08V_125C: -0.32253 ns (at least 0),
            u_iq_lms.product_step[0]$_DFFE_PN0P_/Q to
            u_iq_lms.operand_b[10]$_SDFFCE_PN0P_/D; 1 of 22201 endpoints
            miss, by 0.3225 ns in all

The path is the estimator's operand select, with size-1 gates at 89 to
120 fF and slews up to 1.5 ns. The flow's final report read +0.302 ns on it
from the nominal SPEF, and the sign-off scales the wire capacitance by 1.12
at the slow corner. The ECO repaired only slew and hold, on the nominal
SPEF at both corners. It now reads a copy of the SPEF for each corner with
its C_UNIT scaled as the sign-off does (1.12 slow, 0.88 fast), and repairs
setup with a 0.10 ns margin ahead of hold (commit e73642d). Its report
before repair then read -0.323 ns, the sign-off's figure, and one upsized
cell gave +0.307 ns. The sign-off read +0.296 ns after routing.

The scan chain trace of check-floorplan
---------------------------------------

In pass 2 check-floorplan failed one item::

    FAIL  scan-chain   scan_in_dsp[1]: 1329 flops on {clk_dsp}, ends at reg_ack

The chain's last flop is the reg_ack register, which drives the reg_ack
port directly and scan_out_dsp[1] through a buffer. The trace stopped at the
first output port that it met. Only scan_out ports end a chain now (commit
b3dfba4). The check passes on this database and fails the chain with no
scan output on a scratch copy with scan_out_dsp[1] disconnected.
check-scan-shift had already shifted all 11 chains through in pass 2.

Stage figures
-------------

The flow's own reports are given below, clk_dsp setup at the slow corner and
hold at either corner. The rows up to global repair are pass 1's, which pass
2 kept. The extracted row is the ECO's report before repair on the corner
RC, and the final row is on the nominal SPEF.

================  ===================  ===========
stage             clk_dsp WNS and      utilization
                  hold (ns)
================  ===================  ===========
placement         +0.386, -0.478
scan              -0.023, -0.382
clock tree        +0.093, +0.038
global route      -0.867, +0.107
global repair     -0.038, +0.170
extracted         -0.323, +0.091
final (ECO)       +0.590, +0.065       55.79%
================  ===================  ===========

Global routing had no overflow. In pass 2 the ECO upsized 29 SRAM input
drivers and 65 gates of the scan-mode rst_n paths, buffered the ports,
resized one gate for setup and inserted 27 hold buffers, then changed 471
cells and rerouted 790 nets. After the incremental global route it upsized 3
more SRAM drivers (5 cells, 12 nets). One antenna round found 21 violations
and inserted 25 diodes, and the next found none. The final stage found 0
router markers, 0 antenna violations and 0 unrouted nets.

Sign-off
--------

Pass 3's sign-off printed, shortened::

    PASS  lock, design, size, structure, bench, placement, equiv,
          parasitics, electrical, corners, slack, antenna, grid, crossings,
          frozen, exceptions, clocks, constrained, sdc, coverage, routing,
          macros, power, gatesim, ir, mutants, drc, lvs
    PASS  rtl          7 of 7 items passed, 1298 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   rebuilt, levels, faults
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atvd: 30 passed; not applicable: rebuilt, levels, faults, record

Pass 2's sign-off printed the same verdict on the same database. The
timing figures: functional setup +0.296 ns at slow, scan-mode recovery of
rst_n +2.581 ns, recovery +3.789 ns, hold +0.047 ns at fast, +0.068 ns
typical and +0.073 ns slow, removal +0.324 ns at fast, worst SRAM input slew
0.4964 ns against 0.5952 (CVBS FIFO B_ADDR[5], slow), static IR drop 0.340%
(4.08 mV), power 110.7 mW on the workload run. Mutants 29 of 30 and 18 of 20,
coverage 98.9% of lines and 98.7% of branches.

While pass 3's sign-off ran, a make of the unit-coloured picture was started
in the same build tree without the 1.1 settings. It synthesized the 1.0
sources into build/eco/flow and ran placement, scan and the clock tree on
them until it was stopped, and it left the 1.1 databases from
global routing on untouched. The sign-off had read the synthesized netlist
before it was overwritten (size and equiv had finished, and gatesim had
flattened it), and every other check reads the final database,
GDS and views of pass 2. The own checks then found the synthesis stamp
changed back, and make synthesized 1.1 again and ran its floorplan,
placement and scan before check-floorplan. The new netlist is byte for byte
the one of pass 1, and check-scan-shift found the chains of the new scan
report equal in length and end flops to those of pass 2's netlist. The
build tree's 4_clock.odb is left from the 1.0 sources, so the next make in
this tree will redo the layout from the clock tree on.

Release run
-----------

``signoff run signoff/atvd_eco.toml --release -j 12`` ran in the same clone on
the same database with nothing else running (run rel-r12) and printed::

    PASS  rtl          7 of 7 items passed, 1290 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS atvd: 31 passed; not applicable: rebuilt, levels, faults

Fourth pass
-----------

To show that the layout repeats without the stray make, make signoff was
started once more in the same clone at commit 326ebf1. It redid the 1.1
stages from the clock tree on. Its placement, scan and clock-tree reports
equal pass 1's figure for figure, and its routed, ECO and final databases
(5_route.odb, 5_eco.odb, 6_final.odb) and final DEF are byte for byte those of
passes 1 and 2. The route stage's SPEF and the GDS differ from the earlier
files as whole files. Each carries the date it was written, and their
contents were not compared further. The fourth pass's sign-off and own checks
were still running when this record was written.

Frozen
------

The [frozen] table keeps ports, pins, pin order and outline against the
rebuilt 1.0 database, and all four items pass. The check counted 20,760
cells added, 16,646 removed, 64,066 resized, 88,882 moved and 111,720 nets
rerouted.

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
    check-xprop              pass
    check-views              pass
    own checks: 9 passed, 0 open, 0 failed

check-clocks gives clk_dsp insertion 2.506 ns and skew 0.372 ns at the slow
corner with its RC. check-resets gives recovery +3.789 ns and removal
+0.939 ns (slow) and +0.324 ns (fast) in clk_dsp, the sign-off's figures.
All 11 scan chains shift through (10,939 scan flops, 1,329 in each clk_dsp
chain). check-views compared 365 arcs a corner within 0.0008 ns.

Worst paths
-----------

``make worst-paths`` on the final database (corner parasitics, both
functional SDCs) gave the paths below, shortened.

=====  ============================================  ========  ==============================================
path   start and end                                 slack     note
=====  ============================================  ========  ==============================================
1      u_iq_lms.product_step[0] to                   +0.296    14 cells, 1,742 um of wire, _151439_ (o21ai_1,
       u_iq_lms.operand_b[10]                                  89 fF) 1.280 ns
2 to   u_carrier_loop.u_nco.cosine[3] to the         +0.332,   42 or 43 cells, 943 to 1,020 um of wire, 5 to
5      mixer's u_real.low_sum[21], [22], [20], [19]  +0.380,   7 repair buffers
                                                     +0.395,
                                                     +0.412
hold   u_adc_fifo.read_ptr[4] to the ADC FIFO's      +0.073    one hold delay cell (hold33496, 0.658 ns)
slow   B_ADDR[4]
hold   u_reset.u_dsp_sync.stage[0] to stage[1]       +0.056    the worst of clk_dsp
fast
hold   u_cvbs_fifo.read_ptr[7] to the CVBS FIFO's    +0.047    the worst of all clocks (clk_vid)
fast   B_ADDR[7]
=====  ============================================  ========  ==============================================

Before and after
----------------

The table compares release 1.1 (r12, third pass) with release 1.0 (r10).

==============================  ==================  ==========================
figure                          r10 (1.0)           r12 (1.1)
==============================  ==================  ==========================
commit                          8b41c19             b3dfba4
synthesized cells (Yosys)       85,957              89,239
flops                           10,739              10,966
utilization, routed             54.56%              55.79%
setup, worst                    +0.046 ns (scan     +0.296 ns (functional)
                                recovery)
setup, functional               +0.297 ns           +0.296 ns
scan-mode recovery of rst_n     +0.046 ns           +2.581 ns
hold, fast / slow               +0.037 / +0.150 ns  +0.047 / +0.073 ns
recovery (sign-off)             +3.625 ns           +3.789 ns
removal, fast                   +0.339 ns           +0.324 ns
clk_dsp skew / insertion        0.397 / 2.434 ns    0.372 / 2.506 ns
                                (nominal RC)        (slow RC)
worst SRAM input slew           0.4355 ns           0.4964 ns
IR drop                         0.34% (4.06 mV)     0.34% (4.08 mV)
power                           107.8 mW            110.7 mW
bench_cycles                    242,540             238,918
other bench figures             as recorded         unchanged
mutants                         28 of 30, 16 of 20  29 of 30, 18 of 20
coverage, lines / branches      98.4% / 98.1%       98.9% / 98.7%
sign-off verdict                PASS                PASS
own checks                      9 of 9              9 of 9
==============================  ==================  ==========================

Not checked in this run
-----------------------

- The kit's extra DRC decks (left out, as at a release).
- The record check in make signoff, which wrote the figures under --record
  instead of comparing them. runs/signoff.csv now holds r12's, and rel-r12
  compared all 27.
- The unit testbenches, which are not part of make signoff (runs lms-e1,
  flat-e1, unit-e1 and tip-e1 in the e01 record).
- A finished fourth pass: its sign-off and own checks on the repeated
  database were still running when this record was written.
