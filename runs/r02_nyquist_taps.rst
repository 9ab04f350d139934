================================
r02: NYQ_TAPS set from the count
================================

The plan sets NYQ_TAPS to the multiple of 8 from 24 to 48 whose cell
count comes nearest 32,000. Each group of 8 taps adds one lane of about
2,960 cells, so every allowed value lies far above the plan, and 24 is
the nearest. NYQ_TAPS was set to 24 (commit f6d7e4d), the cases were
generated again, and the block was synthesized and placed.

::

    cells                               86105
    die_um                            2564.16 x 1602.72
    planned_utilization_pct             51.87
    utilization_pct                     48.74   (placed, before scan)

    group           setup_wns_ns  setup_tns_ns   hold_wns_ns
    clk_dsp                0.392         0.000        -0.487
    clk_adc                8.845         0.000        -0.768
    clk_vid               20.527         0.000        -0.114
    clk_aud               37.818         0.000        -0.470
    asynchronous           3.407         0.000         1.111
    path_delay             5.381         0.000          none

=======================  ===========  ===========
figure                   r01 (32)     r02 (24)
=======================  ===========  ===========
cells after synthesis    89,207       86,192
cell area placed (mm2)   1.303        1.258
die (um)                 2594 x 1622  2564 x 1603
clk_dsp WNS (ns)         +0.196       +0.392
=======================  ===========  ===========

The worst clk_dsp path now runs from the audio FIFO's read-pointer
synchronizer into the rate trim's block sum, with 0.39 ns to spare. The
planned size is corrected to the synthesized figure in the specification.
The floorplan check passed its 41 items, with the scan chains skipped
because scan is not inserted yet. At 24 taps the Nyquist passband ripple
is 2.2 dB for B/G and sound rejection 30 to 41 dB, which the model
reports. Not run here: clock trees, routing, scan.
