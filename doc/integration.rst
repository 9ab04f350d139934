===================================================
ATVD analog TV demodulator: chip integration notes
===================================================

1 Block
=======

The ``atvd`` block is one flat hard macro in IHP SG13G2. Its outline is a
rectangle of 2,642.88 um by 1,651.86 um with a keep-out for the chip's
sampling-clock PLL in its south-west corner. It runs four mutually
asynchronous clocks (clk_dsp, clk_adc, clk_vid, clk_aud) and takes one
asynchronous chip reset and a valid flag for each stoppable clock. Its ports
and registers are specified in the interface document and its function in
the block specification.

Release 1.3 has the layout of run r19, a clean make signoff that gave
SIGNOFF PASS, and make check-views read its hand-off views back. The figures
below are r19's unless another run is named. Release 1.3 keeps the outline,
keep-out, ports, pin shapes and pin order of release 1.0 (commit 45e7de3,
runs r09 and r10), which the frozen check of r19 confirms. A chip built
around an earlier release keeps its floorplan and wiring, and must take the
clock arrivals of section 5, which moved by up to 0.10 ns against release
1.2.

2 Pins
======

The signal pins stand in four groups, each on one side and next to the
logic that serves it, on Metal3 on the west and east edges and on Metal2 on
the north edge. Nothing has a pin on the south edge. The groups are listed
below from south to north and from west to east, with x or y from the
south-west corner of the block as placed in run r10 and kept since.

=====  ==========================================  =====================  ========
side   ports, in order                             span (um)              layer
=====  ==========================================  =====================  ========
west   adc_i, adc_q and adc_ovr (interleaved),     y 748.86 to 1,399.02   Metal3
       clk_adc, adc_valid, agc_gain and
       agc_strobe, scan_out_adc, scan_in_adc
north  reg_addr and reg_ack (interleaved),         x 914.40 to 1,879.20   Metal2
       reg_rdata, reg_req, reg_wdata[11:8] and
       [6:0], reg_write, valid_clk_adc,
       valid_clk_aud, valid_clk_vid, reg_addr[5],
       scan_en, test_mode, scan_out_dsp,
       scan_in_dsp, rst_n, reg_wdata[7] and
       [15:12], clk_dsp
east   cvbs_data, cvbs_sync and cvbs_valid         y 281.82 to 293.58     Metal3
       (interleaved), scan_out_vid, scan_in_vid,
       clk_vid
east   scan_in_aud, scan_out_aud, clk_aud,         y 826.14 to 1,452.78   Metal3
       aud_ch1[0], aud_strobe, aud_ch2,
       aud_ch1[15:1]
=====  ==========================================  =====================  ========

The west group lies north of the keep-out, the CVBS group in the lower half
of the east edge and the audio group in the upper half. The order of the bits
within a group is set by the pin placer beside their registers, and the
abstract LEF of each hand-off gives it exactly. A new placement moves the
pins within their windows, so the chip must take their positions from the
LEF.

3 Power
=======

3.1 Supply pins
---------------

The supply pins are the ends of the TopMetal2 straps on the west and east
edges of the block. The straps run east to west over the whole block, and
VDD and VSS alternate every 50 um. The pins are listed below.

====  =====  ==================  ============  =============================
net   pins   size (um)           edges         strap centres, y (um)
====  =====  ==================  ============  =============================
VSS   32     10 x 10, TopMetal2  west, east    41.34, then every 100 to
                                               1,541.34
VDD   32     10 x 10, TopMetal2  west, east    91.34, then every 100 to
                                               1,591.34
====  =====  ==================  ============  =============================

Every pin on both edges must be connected, because the static IR drop of the
block is judged with these pins as its only sources. At the LEF's DC limit of
16 mA/um a pin carries 160 mA. In run r19 the grid's current density reached
at most 0.23 of the LEF's limit, on a Metal1 rail.

3.2 IR-drop share
-----------------

The specification allows a static drop of 3% per rail at its slow corner,
32.4 mV at 1.08 V. The drop of the chip grid to the strap ends adds to that of
the block, so the two together must stay within it. The drop of the block
and what it leaves to the chip grid are given below, from the sign-off ir
check of run r19 with the activity of the workload run (118 mW in the block,
at 1.20 V with the typical libraries). The shares are of 1.08 V.

====  ===================  =======================================
rail  worst drop in block  left to the chip grid at each strap end
====  ===================  =======================================
VDD   3.96 mV (0.37%)      28.44 mV (2.63%)
VSS   4.00 mV (0.37%)      28.40 mV (2.63%)
====  ===================  =======================================

4 Keep-out
==========

The keep-out is the rectangle from (0, 0) to (660.96, 551.88) um, a quarter of
the block's width by a third of its height rounded outwards to whole sites
and rows. It is reserved for the chip's sampling-clock PLL. The block places
no cell there and routes nothing below TopMetal2. Only the VDD and VSS
straps of the block cross it, on TopMetal2.

The abstract LEF obstructs Metal1 to TopMetal1 over the whole outline except
the keep-out, and TopMetal2 over the whole outline. The chip can therefore
place the PLL in the corner and route to it on every layer below TopMetal2,
while its routing crosses the rest of the block on no layer. The PLL overlaps
the outline of the block there, and the chip floorplan must allow that
overlap. The GDS has no cell and no shape below TopMetal2 inside the keep-out
(runs v01, r10, r12, r15 and r19).

5 Clocks
========

The port budgets count from the mean clock arrival at the registers of the
block. The chip tree must therefore deliver each clock to its pin early by
the mean insertion delay of the block, so that the registers see the chip's
reference edge. The mean arrivals of run r19 with the 5% OCV derates,
as read by make check-views, are listed below. The hand-off SDC names one register
clock pin per clock that lies within 0.003 ns of the mean at both corners.

=======  =========  ==========  ==========
clock    pin side   slow (ns)   fast (ns)
=======  =========  ==========  ==========
clk_dsp  north      2.293       1.028
clk_adc  west       0.610       0.289
clk_vid  east       0.645       0.309
clk_aud  east       0.534       0.254
=======  =========  ==========  ==========

Within each domain the insertion delay is at most 2.7 ns and the skew at most
0.6 ns, macro clock pins included. The four clocks are asynchronous to one
another, and no path between two of them may be timed as synchronous at the
chip level. A clock source must never give a pulse shorter than the minimum
pulse width of the flops and SRAMs it drives, also while it stops or starts,
because the FIFO pointers and the synchronizers are clocked through a domain
reset.

6 Clock stop and valid flags
============================

clk_dsp must run whenever rst_n is high. clk_adc, clk_vid and clk_aud may stop
at any time. A valid flag must be high only while its clock runs at its
frequency. The flag may fall before or after its clock stops, and the clock
may restart before the flag rises again. While the flag is low the domain and
its side of the FIFO are held in reset, and a domain leaves reset at the
second edge of its own clock after the flag rises. The behaviour of each
stoppable clock is given below.

=======  ==================================  ==================================  ==========
clock    at a stop                           after the flag returns              first
                                                                                 output
=======  ==================================  ==================================  ==========
clk_adc  capture stops at once, and a        the first sample can be taken at    3 edges
         sample taken at the last edge is    the third edge, and clk_dsp
         written once at the first edge      drains every entry written before
         after the restart                   the stop
clk_vid  cvbs_data, cvbs_valid and           the restart handshake runs and      80 edges
         cvbs_sync fall at once, and words   output starts at 64 words
         written meanwhile are discarded
         and counted
clk_aud  aud_ch1, aud_ch2 and aud_strobe     the restart handshake runs and the  367 edges
         fall at once, and frames written    first strobe follows the start
         meanwhile are discarded and         delay of 160 cycles
         counted
=======  ==================================  ==================================  ==========

The first-output column is the worst latency of the testbench's restart run
(cov-r06, r10, r12, r15 and r19), against the limit of 512 cycles of the domain's clock. It
presumes that clk_adc delivers samples. A short glitch on a flag with the clock running
resets that domain without losing a sample on the clk_dsp side. The carrier
loop, imbalance weights, AGC gain and DC estimates survive every clock stop.
clk_vid and clk_aud may each be up to 200 ppm off nominal, which the CVBS
slip and the audio rate trim follow.

7 Resets
========

rst_n is asynchronous and active low, and it may be asserted with any clock
stopped. It clears every domain, both sides of every FIFO and the register
file at once. It must be free of glitches, because any low pulse resets the
whole block. Each domain releases on its clock through a two-stage
synchronizer, and the fourth clk_dsp edge after rst_n rises is the first that
can sample reg_req. No strobe marks the reset value of agc_gain
(512), so the tuner must take that value after rst_n.

Each domain also has a soft reset bit in CONTROL. The effects are listed
below.

==============  ================================================================
bit             effect
==============  ================================================================
SOFT_RESET_DSP  write 1: the datapath stops, resets for six cycles and restarts
                11 clk_dsp cycles after the write, and the bit clears itself.
                Loop state, register file, register port and FIFO pointers are
                kept. The system may write it after a retune to another
                channel.
SOFT_RESET_ADC  level: holds the clk_adc domain in reset like a low valid flag
SOFT_RESET_VID  level: holds the clk_vid domain in reset like a low valid flag
SOFT_RESET_AUD  level: holds the clk_aud domain in reset like a low valid flag
==============  ================================================================

8 Register port
===============

The register port is a four-phase handshake with bundled data. The host must
present reg_addr, reg_write and reg_wdata at the pins no later than reg_req
rises there, and hold them until it sees reg_ack high. The chip wiring
must therefore not let a bundled input reach the pins later than reg_req.
From the pins the block allows two clk_dsp periods (17.39 ns) to its capture
flops.

reg_rdata is settled at the pins one clk_dsp cycle before reg_ack rises, and
both reach the pins within 8.695 ns of their registers. The host must
synchronize reg_ack into its own clock and may then sample reg_rdata. A
request still high when rst_n is released is served as a new transfer, so the
host should lower reg_req while the block is in reset.

These paths are bounded by max-delays in the SDC, not by clocked budgets. The
timing model still relates the bundled inputs and reg_req to clk_dsp, with
setup values of -1.84 to -0.80 ns at the slow corner. Those arcs
carry no budget of the block, and the chip bounds the bundle by a max-delay
from the host.

9 Port budgets
==============

Every port is driven by sg13g2_buf_2 and loaded with 15 fF, and every minimum
delay is 0.0 ns. The budgets below count from the mean clock arrival of
section 5. Run r19 met all of them at both corners in the sign-off timing
checks.

=============  =======  ===================  ==============
interface      clock    budget (ns)          side
=============  =======  ===================  ==============
ADC inputs     clk_adc  input 8.3            west
AGC outputs    clk_dsp  output 4.3           west
CVBS outputs   clk_vid  output 14.8          east
audio outputs  clk_aud  output 40.7          east
scan ports     by       10.0 in scan mode,   by domain
               domain   a quarter period in
                        functional mode
=============  =======  ===================  ==============

The timing models carry the timing of the block at the RC of their corner
(section 11) without its 5% OCV derates, because the chip derates the arcs
of the model like those of its cells. With the derates the routed block
needs up to 0.21 ns more setup, 0.19 ns more hold and 0.19 ns more output
delay at the slow corner, and 0.09, 0.08 and 0.08 ns at the fast corner,
than the model states (make check-views). Each output arc has a single delay table, which a chip
tool uses for setup and hold alike.

10 Test
=======

Scan uses test_mode, scan_en, scan_in_dsp[7:0], scan_out_dsp[7:0],
scan_in_adc, scan_out_adc, scan_in_vid, scan_out_vid, scan_in_aud and
scan_out_aud. In functional mode test_mode and scan_en are held at 0. For
scan shift both are held at 1 and a 25 MHz tester clock drives all four clock
pins. In scan mode every reset synchronizer is bypassed, so rst_n drives the
reset trees directly, and every memory enable is held low.

Each chain stays within one clock domain. The chains of run r19 are listed
below, with their lengths as traced by the scan shift simulation.

=====================  =======  ================
chain                  clock    flops
=====================  =======  ================
scan_out_dsp[7:0]      clk_dsp  1,447 or 1,448
scan_out_adc           clk_adc  67
scan_out_vid           clk_vid  118
scan_out_aud           clk_aud  122
=====================  =======  ================

The scan inputs and outputs are budgeted at 10.0 ns of the 40.0 ns tester
period. Shift through every chain is simulated on the gate netlist, but
capture is not.

11 Hand-off views
=================

``make views`` builds the views below from the routed database into
``build/views``, and ``make check-views`` reads them back.

================================  ===================================================
file                              content
================================  ===================================================
atvd.gds                          routed layout
atvd.lef                          outline, pins, supply pins and obstructions
atvd_slow.lib, atvd_fast.lib      timing model at slow_1p08V_125C and fast_1p32V_m40C
atvd.v                            scan-inserted gate-level netlist, without fill
atvd_slow.spef, atvd_fast.spef    extracted parasitics at the RC of each corner
atvd_func.sdc, atvd_scan.sdc      constraints of each mode
================================  ===================================================

The parasitics are extracted with the kit's nominal rules. Each
corner's SPEF carries the RC with which the sign-off times that corner, and
the timing model of the corner is derived from that SPEF. The RC of each
corner is given below.

======  ===============  ===  ===================  ==========
corner  cell libraries   RC   capacitance          resistance
======  ===============  ===  ===================  ==========
slow    slow_1p08V_125C  max  nominal times 1.12   nominal
fast    fast_1p32V_m40C  min  nominal times 0.88   nominal
======  ===============  ===  ===================  ==========

The factor stands in the capacitance unit of each file (``*C_UNIT 1.12 PF``
and ``*C_UNIT 0.88 PF``), and the values are those of the nominal
extraction, so the chip's timing tool must apply that unit. Chip timing on
the views then follows the sign-off of the block at both corners, apart
from the derates of section 9.

Each SDC reads alone in any STA tool. It sources no file, names the
reference pins of section 5 for its port budgets and carries the reason for
every exception beside it. The reference pins belong to the layout they were
written from, so the SDC is used with the netlist and SPEF of the same
hand-off. The fast model rests on the SRAMs' fast views, which are
characterised at -55 C against the cells' -40 C. No port path of run r19
passes through an SRAM, so no model figure is an estimate.
