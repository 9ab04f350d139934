=========================================================
r17: make signoff of the release 1.3 mends, second layout
=========================================================

A fresh clone of commit 2c3791d with an empty build folder started ``make
signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record``; its release 1.0 rebuild in
``build/v1.0`` is a copy of r16's (the same commit 45e7de3). The run was
stopped during scan insertion and moved to commit 25b5592, which redid
synthesis and placement; every later stage ran once, at 14 threads.

Zero multipliers
----------------

Run r16 missed setup by 1.01 ns in the first stage of the frequency
detector's zero multipliers. Commit 2c3791d gave each product pair its own
copy of the operand and coefficient registers and let each pair's first
stage register its four partial products, leaving their sums to the second
stage (product_pair PARTIAL). Synthesis merged the copies into one set of
registers. Kept apart (keep on their registers, tried in the work tree and
not committed), they cost 1,608 cells (103,729 to 105,337), since the
coefficient bits that are constant over the table then no longer simplify
the products. The placement of the merged netlist read -0.076 ns on
clk_dsp, with the worst path in the sync detector's L envelope square and
none in the zero multipliers, so commit 25b5592 keeps one set of registers
and the registered partial products alone.

Stage figures
-------------

clk_dsp setup at the slow corner and hold, from the flow's own reports with
both corners loaded. The ECO rows are each round's report before its
repair on the corner RC of an extraction, and the final row is on the
nominal SPEF.

=====================  ===================  ===========
stage                  clk_dsp WNS and      utilization
                       hold (ns)
=====================  ===================  ===========
placement              +0.176, -0.485
scan                   -0.069, -0.380
clock tree (before)    -0.188, -0.635
clock tree             -0.013, +0.039       60.93%
global route           -1.081, -0.031
global repair          -0.198, +0.071
ECO round 1 (routed)   +0.156, +0.058
ECO round 2            -0.898, +0.059
final                  +0.206, +0.044
=====================  ===================  ===========

Synthesis gave 103,371 cells, 775 more than r16's first synthesis. The
routed block has 0 markers. ECO round 2's repair of slew and load (3 slew,
2 load and 1 fanout misses) started its setup repair at -0.669 ns and ended
at +0.119 ns against its 0.10 ns margin.

Sign-off
--------

The sign-off printed, shortened::

    OPEN  slack        38 of 39 items passed, 715 s
            fail setup/func/slow_1p08V_125C: -0.19605 ns (at least 0),
            u_regs.standard_field[2]$_DFFE_PN0P_/Q to
            u_if_agc.step[6]$_SDFF_PP0_/D; 4 of 23962 endpoints miss,
            by 0.4526 ns in all
    PASS  design, size, placement, structure, antenna, bench, grid, equiv,
          coverage, crossings, frozen, parasitics, electrical, corners,
          macros, clocks, exceptions, constrained, sdc, routing, gatesim,
          power, drc, lvs, mutants, ir
    PASS  rtl          7 of 7 items passed, 2567 s
    SIGNOFF OPEN atvd (not signed off): 28 passed; open: slack; not
          applicable: lock, rebuilt, levels, faults, record

The failing path runs from the STANDARD field through three fan-out
buffers that ECO round 2 had added on its net, each timed there without
wire: fanout39023 (sg13g2_buf_2, 131 fF, 0.478 ns), wire39050
(sg13g2_buf_1, 138 fF, 0.843 ns) and fanout39022 (sg13g2_buf_1, 64 fF,
0.643 ns), then through the AGC's step table.

Figures: functional setup -0.1960 ns at slow (+3.2745 typical, +3.5951
fast), scan-mode setup +3.0394 ns at slow, hold +0.0468 ns fast, +0.0592
typical and slow, static IR drop 4.026 mV, power 118.1 mW on the workload
run, 103,364 cells synthesized and 103,280 logic cells at sign-off,
utilization 56.02%, coverage 98.55% of lines and 98.39% of branches,
mutants 28 of 30 and 18 of 20 (survivors 4, 23, 92 and 108), bench 49.1 s.
The own checks that ``make signoff`` starts after the sign-off were
stopped, since the next layout replaces this one.

Next layout
-----------

A third ECO round repairs on an extraction of the fanout stage's database
(commit d0b9dbd), where the round-2 buffers have their routes; its hold
repair then also follows the split of the clock buffers. Run r18 carries
it.
