==================================================
r15: make signoff of release 1.2
==================================================

A fresh clone of commit 0fc7086 with an empty build folder built the layout
from the checkout's sources through routing and extraction
(``make build/flow/5_route.spef FLOW_THREADS=8``, 22:52 to 00:22). Its
release 1.0 rebuild in ``build/v1.0`` is a copy of r13's (the same commit
45e7de3): ``make base`` found every stage of it up to date and ran none. The
clone was then moved to commit b08a01f, which adds the ECO's second round
and the removal of rebuffer chains, and ``make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record`` redid the layout from the ECO on (first pass). The
clone was moved once more, to commit a733f8a, which adds the fanout stage
and empties ``signoff/pending``, and ``make signoff`` redid the stages from
the fanout stage on (second pass).

Commit 0fc7086 holds every mend of release 1.2, the estimator's quiet-line
rule (commit 788ffa9) included. Synthesis gave 90,217 cells, 186 more than
r13's netlist without the rule.

Stage figures
-------------

clk_dsp setup at the slow corner and clk_dsp hold, from the flow's own
reports with both corners loaded. The ECO rows are each round's report
before its repair on the corner RC of an extraction, and the final row is
on the nominal SPEF.

=====================  ===================  ===========
stage                  clk_dsp WNS and      utilization
                       hold (ns)
=====================  ===================  ===========
placement              +0.250, -0.512
scan                   -0.075, -0.376
clock tree             +0.010, +0.062
global route           -1.040, +0.148
global repair          -0.106, +0.150
ECO round 1 (routed)   +0.320, +0.042
ECO round 2            +0.318, +0.097
final (second pass)    +0.568, +0.084       56.15%
=====================  ===================  ===========

Global routing had no overflow. ECO round 1 took out 10 rebuffer cells in
two chains, upsized 32 SRAM input drivers and 76 gates of the scan-mode
rst_n paths, buffered the ports, repaired 4 slew misses, found no setup
endpoint under its 0.10 ns margin, inserted 25 hold buffers and 23 antenna
diodes, and rerouted 964 nets. Round 2, on the extraction of round 1,
upsized 4 SRAM drivers, repaired 2 slew misses and inserted 2 hold buffers
(14 nets rerouted). Before round 1 the clk_adc hold read -0.052 ns; before
round 2 every group met hold with 0.097 ns or more.

First pass
----------

The sign-off of the first pass printed, shortened::

    FAIL  electrical   13 of 19 items passed, 665 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst
            clkbuf_1_0_0_clk_aud_regs/X 16 (at most 8),
            clkbuf_1_1_0_clk_aud_regs/X 16 (at most 8)
    FAIL  slack        39 of 40 items passed, 675 s
            fail pending/*: nothing fails under the pending row atvd:slack:
            remove the row
    SIGNOFF FAIL atvd (not signed off): 28 passed; failed: slack,
          electrical; not applicable: rebuilt, levels, faults, record

Setup was met (+0.3195 ns at slow), so the slack check asked for the pending
row to go. Both fanout misses come from the clock tree stage: the clk_aud
register sinks lay in a flat strip, and the tree builder put no buffers on
levels 2 to 4, so each level-1 buffer drove the 16 level-5 buffers of its
half over 380 um. Every other check passed, ir, drc, lvs, rtl and mutants
included. The make was stopped during the own checks.

Second pass
-----------

The fanout stage split each of the two buffers: a copy of it took the 8
loads farther from it, at their centre (moved 43 um in legalization), and
the six nets of the split were routed again with 0 markers and 0 antenna
violations. The sign-off printed, shortened::

    PASS  lock, design, size, structure, bench, placement, equiv,
          electrical, parasitics, slack, corners, antenna, grid, coverage,
          crossings, frozen, clocks, exceptions, sdc, constrained, routing,
          macros, power, gatesim, ir, mutants, lvs, drc, goals
    PASS  rtl          7 of 7 items passed, 2122 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atvd: 30 passed; not applicable: rebuilt, levels, faults,
          record

Figures: functional setup +0.3195 ns at slow (the NCO's cosine[1] to the
mixer's low sum), scan-mode recovery of rst_n +3.345 ns, recovery +4.195 ns
slow, removal +0.610 ns slow and +0.218 ns fast, hold +0.0174 ns fast,
+0.047 ns typical and +0.086 ns slow (the audio FIFO's read pointer to its
SRAM's B_ADDR[1]), worst SRAM input slew 0.5155 ns against 0.5952, clock
fanout at most 8, static IR drop 4.00 mV (VDD) and 3.95 mV (VSS), power
111.3 mW on the workload run, 90,128 cells. Mutants 28 of 30 and 18 of 20
(survivors 4, 23, 92 and 108), coverage 98.2% of lines and 97.6% of
branches by the testbench alone, bench 37.3 s. frozen passed against the
1.0 rebuild, and rtl compared 538 of 35,818 points on random cycles.
runs/signoff.csv took r15's figures under --record.

The split moved the clk_aud register clocks against the audio FIFO's SRAM
clock: the worst hold at the fast corner, on that SRAM's B_ADDR[1], read
+0.0613 ns in the first pass and +0.0174 ns in the second. The fanout
stage runs after the ECO's last hold repair, so nothing repaired it; the
next layout should split the tree before the ECO's second round.

Own checks
----------

``make signoff``'s own pass of the checks ran after the sign-off and
printed::

    signoff: SIGNOFF PASS atvd: 30 passed; not applicable: rebuilt, levels,
             faults, record
    own checks: 9 passed, 0 open, 0 failed

check-clocks read insertion 2.558 / 1.061 / 1.392 / 1.232 ns and skew 0.273
/ 0.047 / 0.148 / 0.213 ns at slow (dsp, adc, vid, aud); check-resets read
the sign-off's recovery and removal figures; check-current-density read at
most 0.24 of the limit (a Metal1 rail); check-scan-shift traced chains of
1,337 and 1,338 flops (dsp), 67, 118 and 122; check-views passed with the
models within 0.0007 ns of the block at each corner's SPEF and derate
margins of up to 0.23 ns (slow setup).

Release run
-----------

``signoff run signoff/atvd.toml --release -j 10`` ran in the same clone on
the same database, beside the own checks of the second pass (run rel-r15),
from 03:11 to 03:51, and printed::

    PASS  bench        18 of 18 items passed, 176 s
            note: the runs took 42 s in all; over 40 s makes gatesim and
            mutants slow
    PASS  rtl          7 of 7 items passed, 2442 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS atvd: 31 passed; not applicable: rebuilt, levels, faults

What went unchecked
-------------------

The kit's extra DRC decks were not run, as at every release. The first
pass's sign-off and the second's differ only in the fanout stage's six nets
and two cells, but the second pass judged the whole layout again.
