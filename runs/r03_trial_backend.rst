=====================================
r03: trial run of the back-end stages
=====================================

The scan, clock, route and final stages (commit 3d0c775) ran once, with
8 threads, on a copy of a 32-tap placement taken during r01's work (its
placed clk_dsp WNS was +0.094 ns). The aim was to learn how the stages
behave at full size before the RTL and floorplan are frozen, so these
figures are not the block's.

The first attempt stopped at routing: scan_en had 11,085 loads and no
buffer, because the resizer skips nets under case analysis. The scan
stage now frees scan_en and test_mode for its repair (2,121 buffers) and
holds them again, and the run was redone from scan. The tree builder also
left the SRAM clock pins 1.16 to 1.45 ns early and the gated Nyquist
branch 0.49 ns early; buffer chains were added to balance them.

::

    group           setup_wns_ns  setup_tns_ns   hold_wns_ns     (final, slow, extracted RC)
    clk_dsp                0.563         0.000        -0.228
    clk_adc                8.324         0.000        -0.050
    asynchronous           4.098         0.000         0.834

    group            hold_wns_ns violations                        (final, fast)
    clk_dsp               -0.061         7

    clock     corner min_latency_ns max_latency_ns   skew_ns
    clk_dsp   slow             1.90           2.46      0.56

    router_markers                      0
    antenna_violations                  0
    unrouted_nets                       0

==================  ========  ========  ==========  ===============
stage               clk_dsp   hold      cells       utilization (%)
                    WNS (ns)  WNS (ns)
==================  ========  ========  ==========  ===============
placed (input)      +0.094    -0.507    about 91k   48.61
scan                -0.170    -0.385    ..          55.14
clock               +0.020    -0.029    ..          57.89
route (global RC)   -0.076    +0.060    ..          ..
final (extracted)   +0.563    -0.228    108,611     57.94
==================  ========  ========  ==========  ===============

The remaining hold misses end at SRAM inputs, whose hold time is 0.98 ns
at the slow corner and 1.29 ns at the fast one. Extraction put the
balanced macro clocks about 0.3 ns later than global routing had
estimated, so the hold repair before routing fell short; a repair round
on extracted parasitics is the next step. Five SRAM read outputs exceed
their 0.06 pF load limit by up to 0.02 pF, and the tree builder used
sg13g2_buf_16 at every level (about 0.09 mm2). Routing took 72 minutes.
Not run: signoff, DRC and LVS of the GDS, the scan shift simulation and
the clock and reset reports of the project's own.
