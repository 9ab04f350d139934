============================================================
r18: make signoff of the release 1.3 mends, third ECO round
============================================================

A fresh clone of commit d0b9dbd took a copy of r17's build folder, flow
and 1.0 rebuild included, and ran ``make final-views``: the content stamps
found every stage up to the routed database's extraction current and redid
the ECO from round 1, since eco.tcl had changed. Round 1 ran at 8 threads
and gave a database byte for byte equal to r17's at 14; the run then went
on at 14 threads. Round 2 and the fanout stage gave r17's databases again
(the fanout stage found no clock buffer over the limit). At 18:59 the clone
was moved to commit 1019473 (documents and an empty pending file) and
``make signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record`` started, finding
every layout stage current.

ECO round 3
-----------

On the extraction of the fanout stage's database the round read clk_dsp
-0.196 ns at slow before its repair, the sign-off's figure of r17 at the
same endpoint. Its repair of slew and load inserted 1 buffer in 3 nets,
setup repair resized 3 cells and swapped 2 pins and ended at +0.152 ns
against its 0.10 ns margin, and hold repair found no violation. The flow's
final report read +0.463 ns and hold +0.044 ns on the nominal SPEF.

Sign-off
--------

The sign-off printed, shortened::

    FAIL  slack        38 of 39 items passed, 764 s
            fail setup/func/slow_1p08V_125C: -0.089068 ns (at least 0),
            u_regs.standard_field[2]$_DFFE_PN0P_/Q to
            u_iq_lms.operand_b[9]$_SDFFCE_PN0P_/D; 1 of 23962 endpoints
            miss, by 0.08907 ns in all
    PASS  design, size, placement, structure, antenna, bench, equiv,
          crossings, coverage, grid, frozen, parasitics, electrical,
          corners

The verdict is FAIL, not OPEN, because the pending file had no slack row.
The checks after corners were still running when the record was written,
and the verdict line was not read.

The path runs from the STANDARD field through the decode gate _090689_
(sg13g2_nor2_2), which drives 8 loads and 249 fF with a 1.59 ns slew and
takes 1.34 ns. The ECO's setup repair fails to rebuffer that net
(RSZ-0075, makeBufferedNet failed for driver _090689_/Y, in rounds 2 and
3), and the round-2 buffer max_cap39052 (sg13g2_buf_1, 129 fF, 0.683 ns)
sits ahead of it.

Next layout
-----------

Either a scripted ECO that splits the decode gate's loads and upsizes the
round-2 buffers on the STANDARD field's net by hand, or a copy of the
decoded standard registered in the estimator, whose behaviour change (one
cycle after a CONTROL write) needs its own test.
