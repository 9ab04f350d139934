==================================================
r16: make signoff of the release 1.3 mends
==================================================

A fresh clone of commit 0dbe304 with an empty build folder started the
layout of the release 1.3 mends, and the clone was moved forward as the
frequency detector's timing was reworked (commits 3c9c71f, ac3d5d4, a68a5c7
and 0c363b7), each time redoing the stages whose inputs had changed. From
a68a5c7 on the flow ran at 14 threads. Its release 1.0 rebuild in
``build/v1.0`` is a copy of r15's (the same commit 45e7de3), and ``make
base`` ran no stage of it. At 0c363b7 ``make final-views FLOW_THREADS=14``
redid the layout from the route stage on (09:54 to 11:53), and the clone
was moved to commit bbcc5e1 (tests, documents and the pending row only) for
``make signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record``, which found every
layout stage up to date.

Synthesis gave 102,596 cells, 12,379 more than r15, for the frequency
detector's image zeros, pull-back and their two-stage multipliers.

Detector timing
---------------

The first synthesis of the zeros (commit 0dbe304) shared one complex
multiplier that formed each product and its rounded difference in one
cycle. Placement read -5.3 ns on clk_dsp, the path being 13.5 ns long::

    Startpoint: u_carrier_loop.u_freq_detect.zero_i[2]
    Endpoint:   u_carrier_loop.u_freq_detect.zero_q[18]
    13.49   data arrival time

The multiplier became two product pairs with the steps two cycles apart,
the cross and dot products and the pull-back got product pairs of their
own, and the window decisions moved to the sample after the window end
(3c9c71f). Placement then read -1.28 ns from the STANDARD register through
the coefficient table; with the coefficient registered a cycle ahead
(ac3d5d4) -0.94 ns from the operand mux and the filtered samples' limit; with
both registered (a68a5c7) -0.90 ns, every failing endpoint in the first
stage of u_zero_re and u_zero_im, from the registered coefficient bits.

Route stage
-----------

At a68a5c7 the route stage stopped in the repair's first incremental
update::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
    (154, 142) usage=65532 limit=3400

Trials on r16's clock-tree database stopped the same way with
``-skip_gate_cloning`` and with the sequence unbuffer, sizeup, swap,
buffer. Without the incremental router the repair completed and a second
full global route followed (trial C, -0.419 ns), which the route stage now
does (0c363b7).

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
placement              -0.897, -0.496
scan                   -1.160, -0.375
clock tree             -0.174, +0.053       61.00%
global route           -1.128, +0.056
global repair          -0.419, +0.056
ECO round 1 (routed)   -0.270, +0.106
ECO round 2            -0.938, +0.063
final                  -0.664, +0.138       61.16%
=====================  ===================  ===========

Global routing removed its overflow in its extra iterations, and the
routed block has 0 markers. ECO round 1 resized 8 instances, swapped 19
pins and inserted 20 hold buffers, and read +0.100 ns against its 0.10 ns
margin on the global route's estimate of the repaired nets. Round 2, on the
extraction of round 1, read -0.938 ns before its repair and left -0.406 ns
against the margin (25 resized, 39 pin swaps). Every worst path runs from a
coefficient bit of the zero multiplier, which drives about 84 partial
products, to the low sum of its first stage.

Sign-off
--------

The sign-off printed, shortened::

    OPEN  slack        38 of 39 items passed, 460 s
            fail setup/func/slow_1p08V_125C: -1.0105 ns (at least 0),
            u_carrier_loop.u_freq_detect.coefficient_im[3]$_DFF_P_/Q to
            u_carrier_loop.u_freq_detect.u_zero_im.low_sum[27]$_DFF_P_/D;
            12 of 23745 endpoints miss
    PASS  size, structure, antenna, bench, placement, equiv, grid,
          coverage, parasitics, electrical, corners, crossings, frozen,
          clocks, exceptions, constrained, sdc, routing, power, gatesim,
          macros, ir, mutants, lvs, drc, goals
    PASS  rtl          7 of 7 items passed, 2200 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN atvd (not signed off): 28 passed; open: slack; not
          applicable: lock, rebuilt, levels, faults, record

The slack row of signoff/pending names the miss, so the verdict is OPEN
and release 1.3 is not signed off. Every other check passed, frozen
against the 1.0 rebuild included (0 changes of ports, pins, pin order and
outline).

Figures: functional setup -1.0105 ns at slow (+2.762 typical, +3.486
fast), scan-mode setup +2.878 ns at slow, hold +0.0484 ns fast, +0.105
typical and +0.160 slow, worst SRAM input slew 0.4929 ns against 0.5952,
clock fanout at most 8 (worst pin 4), static IR drop 3.82 mV (VDD) and 3.78
mV (VSS), power 116.5 mW on the workload run, 103,571 cells synthesized and
103,487 logic cells at sign-off, utilization 56.13%. Mutants 28 of 30 and
17 of 20 (survivors 4, 23, 92, 99 and 108; mutant 14 is caught again by the
vertical case's 14 dB step), coverage 98.55% of lines and 98.39% of
branches, bench 46 s. rtl proved 11,335 of 12,231 next states and every
output, clock, reset and macro input. The figures were written to the
clone's runs/signoff.csv; the committed one keeps release 1.2's (r15),
since release 1.3 is not signed off.

Own checks
----------

``make signoff``'s own pass of the checks ran after the sign-off and
printed ``own checks: 9 passed, 0 open, 0 failed``. check-clocks read
insertion 2.635 / 1.082 / 1.378 / 1.470 ns and skew 0.283 / 0.055 / 0.141 /
0.122 ns at slow (dsp, adc, vid, aud); check-resets read the worst clk_dsp
recovery +3.090 ns and removal +0.913 ns at slow; check-floorplan,
check-macro-outputs, check-utilization, check-current-density,
check-scan-shift, check-xprop and check-views passed. Their figures other
than these were not copied into the integration notes, which keep release
1.2's (r15).

Next layout
-----------

The zero multipliers' coefficient registers must drive fewer loads: one
copy for each product pair and for each half of its split would bring each
bit to about 21 partial products. This changes no behaviour and the model
stays as it is.
