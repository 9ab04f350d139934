==============================================
r10: make signoff passes from a clean checkout
==============================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran once in a fresh
clone of commit 8b41c19 with an empty build folder, on a machine that ran
nothing else. It rebuilt every stage from synthesis to the hand-off views,
then ran the sign-off command with every check and the project's own
checks. The flow took 3 h 3 min (04:24 to 07:28), the sign-off run 61 min
and the own checks 21 min, 4 h 25 min in all.

Commit 8b41c19 differs from r09's a968c5f only in records, documents,
runs/signoff.csv and a unit testbench outside the sign-off bench, so the
flow's inputs are r09's. Every stage repeated r09 exactly: the synthesized
netlist, the placed, ECO and final databases are byte for byte r09's, and
so is the routed SPEF apart from its date line.

Sign-off
--------

The command printed, shortened::

    PASS  lock, design, size, structure, placement, bench, antenna, equiv,
          coverage, grid, crossings, parasitics, electrical, slack,
          corners, power, clocks, exceptions, constrained, sdc, ir,
          routing, macros, lvs, gatesim, drc, mutants, goals
    PASS  rtl          7 of 7 items passed, 3408 s
    N/A   frozen, rebuilt, levels, faults
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atvd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 25 figures equal those of r09 in runs/signoff.csv, which is therefore
unchanged. The rtl check read 11,208 RTL registers and proved 10,544 next
states, 73 of 73 outputs and 1,418 of 1,420 macro inputs, with 666 of
35,089 compare points resting on random cycles and no difference in 64
random runs of 20,000 cycles. These are the figures of r07, r09t2 and
rel-r09. The failure of r09 (11,194 registers read, 37 differing) did not
recur here or in rel-r10. Its cause is still unknown, and the only
difference seen between the runs is the load on the machine.

The checks' figures are r09's, given in that record: worst setup +0.046 ns
(scan-mode recovery of rst_n, slow), functional setup +0.297 ns, worst hold
+0.037 ns (fast), worst SRAM input slew 0.4355 ns against 0.5952, and no DRC
marker on the kit's main rules.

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

Their logs equal r09's apart from times, so skew, insertion, recovery and
removal, SRAM output loads, grid current, utilization, scan chains and the
read-back of the views are as given in r09's record. The integration notes
now take their figures from this run.

Before and after
----------------

The table compares the two clean runs.

=====================  ==============  ===============
figure                 r09             r10
=====================  ==============  ===============
commit                 a968c5f         8b41c19
sign-off verdict       FAIL (rtl)      PASS
checks passed          28              29
rtl registers read     11,194          11,208
own checks             9 of 9          9 of 9
flow time              3 h 10 min      3 h 3 min
sign-off time          57 min          61 min
=====================  ==============  ===============

Release run
-----------

``signoff run signoff/atvd.toml --release -j 12`` then ran in the same clone
on r10's database (run rel-r10, 49 min, nothing else running). It compared
the figures with runs/signoff.csv and printed::

    PASS  rtl          7 of 7 items passed, 2879 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS atvd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not checked in this run
-----------------------

- The kit's extra DRC decks (left out, as at a release).
- The record check, which wrote the figures under --record instead of
  comparing them. The release runs rel-r09 and rel-r10 compared them.
- The unit testbenches, which are not part of make signoff.
