======================================
r05: first full pass at 24 taps
======================================

The whole flow ran once on the RTL of commit 4304a61, from synthesis to a
GDS, with 8 threads: scan, clock trees, routing, then the extraction and
hold ECO stages of commit 9cd55c2 and the final stage. The outline was the
one the floorplan then derived, 2,564.16 x 1,602.72 um. The run was judged
by part of the sign-off command (run folder r05), by the project's own
clock, reset and utilization scripts, and by the scan shift simulation.

::

    stage            clk_dsp WNS  TNS      hold WNS   utilization
    placement        -0.027       -0.093   -0.491     48.73%
    scan             -             -        -         55.19%
    clock tree       +0.063        0.000   +0.023     58.01%
    global route     -0.085       -0.526   +0.060
    extracted        +0.644        0.000   -0.062 (16 endpoints)
    final (ECO)      +0.644        0.000   +0.058     58.06%

    router_markers 0, antenna_violations 0, unrouted_nets 0

Placement, scan and the clock tree behaved as in r03. Global routing again
read setup about 0.7 ns worse than extraction. On extracted parasitics 16
hold endpoints missed by up to 0.062 ns, at the inputs of the sound delay
lines and one reset synchronizer. The ECO stage repaired them with 15
buffers and 30 rerouted nets, in 25 minutes.

The scan-inserted netlist filled 55.19% of the core outside the keep-out,
where the floorplan had planned 51.87%. Scan insertion gave every tied pin a
tie cell of its own (8,471 tie-high cells for the flops without a reset, 811
tie-low), and scan_en a buffer tree (2,060 buffers). The floorplan counted
neither, nor the 3.3% of cell area that placement repair adds. It now counts
all three, and r06 lands at 51.92% on a 2,642.88 x 1,651.86 um outline.

The partial sign-off run on this database passed size, placement, grid,
antenna, equivalence, LVS, corners, parasitics, slack (39 items, setup,
hold, recovery and removal in both modes at every corner), clocks, sdc and
exceptions. It failed these, each fixed for r06:

============  ===============================================  ==========================================
check         finding                                          fix
============  ===============================================  ==========================================
structure     reg_wdata bits 7 and 15 to 12 unread             listed: CONTROL has no field there
crossings     a scan-mode entry for the functional inputs      entry removed: with chains, the search
              matched nothing                                  covers the functional mode only
electrical    102 ports meet logic with no buffer;             ECO stage buffers every data port and
              SRAM read outputs up to 78 fF (limit 64);        repairs slew and load with 20% margins
              two SRAM data inputs at 0.70 ns slew (0.60)
constrained   scan ports without port delays in func mode      second functional SDC for the scan ports
============  ===============================================  ==========================================

The run was stopped during DRC, so DRC, power and IR were not judged on
this database. Its partial IR figures showed a VSS drop of 3.9 mV and grid
currents at most 0.2 of the technology LEF's limits.
