==================================
r01: first placement at full size
==================================

The whole block was synthesized and placed for the first time with
NYQ_TAPS at 32 (netlist SHA-256 beginning 7d93bb94), with the flow of
commit 7a780d0 on the RTL then in the tree. Synthesis gave 89,207 cells, 11,121 of them flops, against the
32,000 cells of the plan. The outline that 52% utilization outside the
keep-out sets for this netlist is 2,594.40 by 1,621.62 um.

::

    group           setup_wns_ns  setup_tns_ns   hold_wns_ns
    clk_dsp                0.196         0.000        -0.576
    clk_adc                8.912         0.000        -0.766
    asynchronous           3.891         0.000         0.642
    path_delay             5.146         0.000          none

The worst clk_dsp path runs inside a Nyquist lane, from a coefficient
register through the first stage of the 16 x 12 multiplier
(``u_nyquist_filter.g_lane[3].coeff_re[3]`` to ``u_product.low_sum[21]``).
All 194 hold misses end at SRAM inputs, whose hold times reach about 1 ns
at the slow corner, and are left to hold repair after the clock trees.

A placement of the same RTL a quarter of an hour earlier missed clk_dsp by
0.284 ns (TNS -1.947 ns) from the audio FIFO's read-pointer synchronizer
into the rate trim's block sum. The sound-path RTL changed between the two
runs and the miss went away; the path itself was not studied further, and
r02 shows it as the worst clk_dsp path again, with 0.39 ns to spare.

===================  ===========  ==========
figure               before       r01
===================  ===========  ==========
clk_dsp WNS (ns)     -0.284       +0.196
clk_dsp TNS (ns)     -1.947       0.000
===================  ===========  ==========

The unit cell counts that made up the total were far above the plan's
estimates (carrier loop 10,081 against 4,000; sound path about 18,000
against 7,000; I/Q corrector 7,187 against 2,400), mostly in pipelined
multipliers. Not run here: clock trees, routing, hold repair, scan.
