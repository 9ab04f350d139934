===================================================
ATVD analog TV demodulator: chip integration notes
===================================================

1 Block
=======

The ``atvd`` block is one flat hard macro in IHP SG13G2 with four mutually
asynchronous clocks (clk_dsp, clk_adc, clk_vid, clk_aud), one asynchronous
chip reset and a valid flag for each stoppable clock. Its ports and registers
are specified in the interface document, and its function in the block
specification. This note gives what the chip must provide and respect.

The outline is a rectangle 1.6 times as wide as it is tall. The first
placement run of the full block (89,207 cells at NYQ_TAPS = 32) gave a die of
2,594.40 um by 1,621.62 um with a keep-out of 648.96 um by 540.54 um, against
the first estimate of 2.06 mm by 1.29 mm. NYQ_TAPS is now 24, which shrinks
the outline slightly. The outline is fixed at RTL freeze from the
scan-inserted netlist at 52% utilization outside the keep-out, and the
abstract LEF of the hand-off carries the final figure.

2 Clocks
========

The block's port budgets count from the mean clock arrival at its port
registers. The chip tree must therefore be balanced against the block's mean
insertion delay for each clock, taken from the timing model, so that the port
registers see the chip's reference edge. The block keeps insertion delay
within 2.7 ns and skew within 0.6 ns per domain, macro clock pins included.

The four clocks are asynchronous to one another, and no path between two of
them may be timed as synchronous at the chip level. clk_dsp must run whenever
the block is out of reset. The other three may stop at any time, but a clock
source must never give a pulse shorter than the block's minimum pulse width
while it stops or starts, because the FIFO pointers and the synchronizers are
clocked through a domain reset.

3 Floorplan
===========

The south-west corner of the block, a quarter of its width by a third of its
height, is a keep-out for the chip's sampling-clock PLL. The block has no cells
there and no routing below TopMetal2, and only its TopMetal2 power straps cross
it. The PLL is placed in that corner, and its wiring may use the layers below
TopMetal2 inside the keep-out.

The block routes its signals on Metal1 to TopMetal1 and uses TopMetal2 for
power only. The chip must not route over the block on any layer except to
connect its supply pins.

The pins are placed by side, in windows that keep clear of the macros. The
windows at the outline of the first placement run are listed below, with x
and y from the block's south-west corner. Signal pins are on Metal2 on the north edge and on Metal3
on the west and east edges.

=============================================  ======  =========================
ports                                          side    window (um)
=============================================  ======  =========================
adc_*, clk_adc, agc_*, scan_in_adc,            west    y 737.51 to 1,368.94
scan_out_adc
reg_*, rst_n, valid_*, clk_dsp, test_mode,     north   x 914.02 to 1,831.60
scan_en, scan_in_dsp, scan_out_dsp
cvbs_*, clk_vid, scan_in_vid, scan_out_vid     east    y 281.11 to 810.81
aud_*, clk_aud, scan_in_aud, scan_out_aud      east    y 810.81 to 1,423.31
=============================================  ======  =========================

4 Power
=======

The supply pins are the ends of the TopMetal2 straps on the east and west
edges of the block, 10 um wide, with VDD and VSS straps alternating at a pitch
of 100 um (16 straps per net, 64 supply pins, at the outline of the first
placement run). Every strap end on both
edges must be connected, because the block's IR drop is judged with those ends
as the only sources. At the LEF's DC limit a strap end carries 160 mA. The block
holds its static drop within 3% per rail from the strap ends inward. The chip's
own drop to the strap ends adds to it, so the chip must share the IR limit
between its grid and the block. The grid stays within the DC current-density
limits of the technology LEF.

5 Resets and valid flags
========================

The following rules apply to the system around the block.

* rst_n is asynchronous and active low. It may be asserted with any clock
  stopped, and it clears every domain and both sides of every FIFO at once.
  It must be free of glitches and held low for at least two clk_dsp periods.
* Each domain releases its reset on its own clock, two edges after its last
  reset source is removed. A stoppable domain whose clock is not running stays
  in reset until its clock runs.
* A valid flag must be high only while its clock runs at its frequency. It may
  fall at any time, before or after the clock stops, and the clock may restart
  before the flag rises again. A short glitch on a flag resets that domain
  without losing a sample.
* After a valid flag returns, the domain gives its first output within 512 of
  its own cycles, provided clk_adc is delivering samples.
* The carrier loop, imbalance weights, AGC gain and DC estimates survive every
  clock stop and the dsp soft reset. After a retune to another channel the
  system may write SOFT_RESET_DSP to restart the datapath.
* No strobe marks the reset value of agc_gain (512), so the tuner must take
  that value after rst_n.

6 Register port
===============

The register port is a four-phase handshake with bundled data. The host must
present reg_addr, reg_write and reg_wdata at the block's pins no later than
reg_req rises there, and hold them until it sees reg_ack high. The chip wiring
must keep the bundled inputs from arriving at the pins later than reg_req. From
the pins the block allows two clk_dsp periods (17.39 ns) to its capture flops.

reg_rdata is settled at the pins one clk_dsp cycle before reg_ack rises, and
both reach the pins within 8.695 ns of their registers. The host must
synchronize reg_ack into its own clock, and may then sample reg_rdata. A
request still high when rst_n is released is served as a new transfer, and
reg_ack rises at the eighth clk_dsp edge after the release (the ninth if the
reset synchronizer resolves late), so the host should lower reg_req while the
block is in reset.

7 Test
======

Scan uses the ports test_mode, scan_en, scan_in_dsp[7:0], scan_out_dsp[7:0],
scan_in_adc, scan_out_adc, scan_in_vid, scan_out_vid, scan_in_aud and
scan_out_aud. In functional mode test_mode and scan_en are held at 0. For
scan shift both are held at 1, and a 25 MHz tester clock drives all four clock
pins. Each chain stays within one clock domain (eight for clk_dsp, one each for
the others). In scan mode every reset synchronizer is bypassed, so rst_n
drives the reset trees directly, and every memory enable is held low. The scan
inputs and outputs are budgeted at 10.0 ns of the 40.0 ns tester period. The
shift through every chain is simulated on the gate netlist, but capture is
not simulated (block specification, section 10.5).

8 Hand-off views
================

The block is handed off with the views below, all built by the project's make
targets from its own checkout.

====================  =====================================================
view                  content
====================  =====================================================
GDS                   routed layout, streamed by KLayout
abstract LEF          outline, pins, blockages and TopMetal2 supply pins
Liberty               timing model, one per corner (slow_1p08V_125C,
                      fast_1p32V_m40C)
netlist               scan-inserted gate-level Verilog
SPEF                  extracted parasitics, one per corner
SDC                   constraints of the func and scan modes
====================  =====================================================

The hand-off states whether the block has signed off at both corners. Until
it has, the views come from the best routed database, and the open items are
listed with their figures.
