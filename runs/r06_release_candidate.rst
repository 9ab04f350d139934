=====================================
r06: frozen RTL from synthesis to GDS
=====================================

The frozen RTL (commit 9f258b1, with the rate trim fix) ran through every
stage of commit 916b50d with 8 threads, in 193 minutes: synthesis, the
floorplan sized for the scan-inserted netlist, placement, scan, clock trees,
routing, extraction, the ECO stage, final, GDS and the hand-off views. The
sign-off command judged it with every check (run folder full, with
-D flow=build/flow_b), and the project's own checks ran on the same
database.

Stage figures
-------------

The flow's own reports at each stage are given below, slow corner for setup,
both corners for hold.

================  ===========  ==========  =========  ===========
stage             clk_dsp WNS  TNS (ns)    hold WNS   utilization
================  ===========  ==========  =========  ===========
placement         +0.064       0.000       -0.499     48.7%
scan              -            -           -          51.92%
clock tree        -0.120       -0.231      +0.046     54.51%
global route      -0.142       -0.429      +0.124
extracted         +0.521       0.000       -0.028
final (ECO)       +0.529       0.000       +0.021     54.58%
================  ===========  ==========  =========  ===========

Global routing had no overflow, and the router, antenna check and net count
of the final stage found 0 markers, 0 antenna violations and 0 unrouted nets.
The ECO stage buffered 120 data ports, repaired slew and load and then hold,
and rerouted 510 nets of 308 new, resized or moved cells.

The worst path after the clock tree ran from the audio FIFO's read-pointer
synchronizer through the Gray decode and fill count into the FIFO macro's
write enable, with a 0.74 ns hold delay cell on it, and met by +0.52 ns on
extracted parasitics. Registering the decoded pointer would take about
3.5 ns off it; the change was tried on a copy and passed the bench and the
FIFO benches, but was not needed and is not in the frozen RTL.

Sign-off
--------

::

    PASS  lock, design, size, structure, placement, bench, antenna, coverage,
          crossings (11), equiv, grid, parasitics, slack (39), corners,
          clocks (28), constrained (19), exceptions, routing, power, macros,
          lvs, gatesim (22), ir, mutants
    FAIL  electrical   17 of 19: u_sound.u_delay0 A_DOUT[29] 66.51 fF
                       (at most 64), slow corner, both modes
    FAIL  sdc          23 of 25: functional scan-port delays without a port
                       entry
    FAIL  rtl          4 of 6: 1,924 of 10,897 registers' next states and 108
                       of 1,420 macro inputs differ from the RTL; 1,773 RTL
                       registers unmatched, 418 undecided

IR drop was 0.33% on each rail, fed only over the 32 TopMetal2 pin shapes at
the east and west ends of the straps. Mutants caught 26 of 30 and 16 of 20.
Coverage reached 98.3% of lines and 98.1% of branches.

The sdc miss was answered by port entries for the scan ports in functional
mode (commit 7fec1cc); the sdc check alone then passed 25 of 25 on this
database (run folder sdc-r06). The electrical miss is a 210 um net from an SRAM
read output to its capture flop, which the ECO stage's repair estimated
below its extracted load. It stands in signoff/pending, and the ECO stage's
load margin rises from 20% to 35% for the next run.

The rtl check compares the final netlist with the RTL as the sign-off
command reads it. Its first differing registers are the CVBS FIFO's write
Gray pointer, discard, skip and skip-arm flags, and then the first half-band
filter's centre taps. Equivalence of the synthesized and the final netlist
passed, and the bench passed on both netlists (gatesim), so the difference
lies between that reading of the RTL and synthesis. Whether registers that
synthesis merged or renamed (which would belong under [[retimed]]) explain
it, or a real mismatch, was not found in this run. Both rows stand in
signoff/pending.

Own checks
----------

The project's own checks on the same database are listed below.

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
check-floorplan        pass    52 items on the scan-inserted database, 51.9% utilization
check-clocks           pass    insertion 2.469 / 1.012 / 1.297 / 1.255 ns, skew 0.358 / 0.026
                               / 0.153 / 0.112 ns (dsp, adc, vid, aud), slow corner
check-resets           pass    worst removal +0.819 / +1.210 / +1.167 / +1.226 ns slow,
                               +0.322 / +0.459 / +0.427 / +0.456 ns fast; recovery at
                               least +4.1 ns
check-utilization      pass    54.57% outside the keep-out, no cell inside it
check-current-density  pass    worst ratio 0.24 of the LEF limit (Metal1 inside a cell pin,
                               not judged), 0.18 on the grid
check-scan-shift       pass    11 chains, 1,300 or 1,301 on clk_dsp, 67, 118, 122
check-xprop            pass    no unknown output in either run
=====================  ======  ==============================================================

The floorplan check first failed every chain on this database, because it
stopped at the scan inputs' buffers; it now follows chains through buffers
and delay cells (commit 911c840).

Not done
--------

The DRC, rtl, goals and record checks had not finished when this record
was written; the README gives their state. The release run was not repeated
from a clean checkout.
