==================================================
r13: make signoff of the release 1.2 mends
==================================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone
with an empty build folder. The clone was made at commit 0392725, where
``make base`` rebuilt release 1.0 from commit 45e7de3 in ``build/v1.0``
(16:35 to 18:45). The clone was then moved forward to commit fdba407, and
``make signoff`` found the 1.0 database up to date and built the layout from
the checkout's sources on the 1.0 floorplan with the 1.0 pin shapes, then
ran the sign-off command and the project's own checks.

Commit fdba407 holds the sync detector's L sound zero and capture ranges,
the carrier loop's level, full-window and two-sample error rules, the
per-corner views and the open keep-out of the abstract. The estimator's
quiet-line rule (commit 4c09dfb, merged in 788ffa9) came later and is not in
this layout.

What the mends changed
----------------------

The sync detector's L thresholds came from an envelope that held the L
sound carrier, whose AM moves its level by up to 0.30 of the peak carrier
from line to line, more than the sixteenth of the spread that the threshold
allows. The L envelope now squares the output of a zero on the sound carrier
at +3.75 MHz, which passes the picture carrier with a gain of 1 and leaves
0.010 of the sound. The capture ranges lay on the picture at standard timing
(the porch range ran 9 samples into active video at 625 lines and lay
wholly on it at 525); they now lie between the burst and the active line for
each line standard, and the porch bound is 3/8 of the peak.

The carrier loop decided its mode and took a level at every window end,
whatever the window's length, and took the level from the raw mixer
magnitudes, which on the L porch include the sound. Only a window with 25
products now counts, the level comes from the frequency detector's smoothed
samples, and the phase error is the two-sample sum, whose zero at 6.75 MHz
keeps the sound carriers out of the loop filter.

Synthesis gave 90,031 cells and 11,033 flops after routing (89,239 cells
in r12). The model and the RTL were compared by the unit benches and the
top-level bench (bench-e3, 18 of 18); the new bench cases l_sound_3k,
l_line_offset and mirror_grey fail on release 1.1's RTL and pass here. In
the model the L sync lock comes after 10.7 lines for every tone from 400 Hz
to 15 kHz (before: 17.7 lines at 400 Hz, never at 3 kHz), and the L carrier
from +-15,625, +10,000 and +31,250 Hz locks after full windows only and ends
within 2 Hz (lsound-e3).

Stage figures
-------------

The flow's own reports are given below, clk_dsp setup at the slow corner and
hold at either corner. The extracted row is the ECO's report before repair
on the corner RC, and the final row is on the nominal SPEF.

================  ===================  ===========
stage             clk_dsp WNS and      utilization
                  hold (ns)
================  ===================  ===========
placement         +0.161, -0.496
scan              -0.118, -0.385
clock tree        -0.054, +0.016
global route      -1.109, +0.081
global repair     -0.309, +0.081
extracted         +0.003, -0.061
final (ECO)       +0.221, +0.039       56.16%
================  ===================  ===========

Global routing had no overflow. The ECO upsized 24 SRAM input drivers and
203 gates of the scan-mode rst_n paths, buffered the ports, repaired four
setup endpoints (one upsize, three pin swaps) and inserted 17 hold buffers.
One antenna round inserted 17 diodes, and the final stage found 0 router
markers, 0 antenna violations and 0 unrouted nets.

Sign-off
--------

The sign-off printed, shortened::

    PASS  lock, design, size, structure, placement, antenna, bench, equiv,
          coverage, crossings, grid, parasitics, electrical, corners, frozen,
          clocks, exceptions, constrained, sdc, routing, macros, power,
          gatesim, mutants, ir, drc, lvs, goals
    PASS  rtl          7 of 7 items passed, 2750 s
    FAIL  slack        38 of 39 items passed, 655 s
    SIGNOFF FAIL atvd (not signed off): 29 passed; failed: slack; not
          applicable: rebuilt, levels, faults, record

Figures: functional setup -0.009 ns at slow, scan-mode recovery of rst_n
+2.977 ns, recovery +4.528 ns, removal +0.928 ns slow and +0.325 ns fast,
hold +0.047 ns fast, +0.053 typical and +0.056 slow, worst SRAM input slew
0.417 ns against 0.5952, static IR drop 4.13 mV (VSS) and 4.12 mV (VDD), power
111.4 mW on the workload run, 89,942 cells. Mutants 28 of 30 and 17 of 20
(survivors 4, 23, 92, 99 and 108), coverage 98.2% of lines and 97.6% of
branches by the testbench alone. frozen passed against the 1.0 rebuild.
runs/signoff.csv keeps release 1.1's figures, since r13 is not a release.

The failing path runs from the NCO's cosine register through an XOR and a
chain of 21 rebuffer cells (2.3 ns) into the mixer's low sum::

    FAIL  slack        38 of 39 items passed, 655 s
            fail setup/func/slow_1p08V_125C: -0.009027 ns (at least 0),
            u_carrier_loop.u_nco.cosine[3]$_DFF_P_/Q to
            u_carrier_loop.u_cmixer.u_imag.low_sum[21]$_DFF_P_/D; 1 of
            22334 endpoints miss, by 0.009027 ns in all

The chain was strung by repair before the ECO (the final database holds 134
rebuffer cells), and the NAND2B_1 after it drives 71 fF with a 0.67 ns slew.
The ECO read +0.003 ns on this path on the corner RC before its repair, and
the final report read +0.221 ns on the nominal SPEF; neither timed the
corner RC after the ECO's incremental route. The next layout has to remove
such chains ahead of setup repair and time the corner RC again after the
ECO's route. signoff/pending lists the row.

Own checks
----------

To land the record in time, the 9 own checks were run once by hand in the
same tree while the sign-off ran (the recipe of ``make signoff``, one check
after another). Eight passed; check-current-density failed because the
sign-off's current files did not exist yet, and passed (20 items) when run
again after the ir check. check-views passed 65 items, with the corner C_UNIT
lines, the open keep-out and the models within 0.0007 ns of the block at
each corner's SPEF. ``make signoff``'s own pass of the checks then ran after the
sign-off and printed::

    signoff: SIGNOFF FAIL atvd (not signed off): 29 passed; failed: slack; ...
    own checks: 9 passed, 0 open, 0 failed

What went unchecked
-------------------

The estimator's quiet-line rule (commit 788ffa9) is not in this layout. The
kit's extra DRC decks were not run, as at every release. The bench took 53 s
in function-e3, over the command's 40 s guideline.
