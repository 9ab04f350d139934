..
   ----------------------------------------------------------------------------
   flow.rst
   Implementation flow, outline and power grid of atvd
   ----------------------------------------------------------------------------

======================================
atvd implementation flow and floorplan
======================================

1 Flow
======

The block is built flat by Yosys and OpenROAD in stages. Each stage restarts
from the database of the stage before it and leaves one file in
``build/flow``. The stages are run by ``make synth``, ``make floorplan`` and
``make place``, with ``FLOW_THREADS`` (8 by default) pinning the placer's
threads.

The stages up to placement are listed below with the script and the file
each one leaves. The stages after placement start from ``3_place.odb`` and
follow the same pattern.

======  ===========================  ===================  ======================================
stage   script                       database             content
======  ===========================  ===================  ======================================
1       ``flow/synth.tcl``           ``1_synth.v``        flat netlist, SRAMs as black boxes
2       ``flow/atvd/floorplan.tcl``  ``2_floorplan.odb``  outline, keep-out, macros, pins, grid
3       ``flow/atvd/place.tcl``      ``3_place.odb``      global placement, repair, legal cells
======  ===========================  ===================  ======================================

A stage is redone when the content of its inputs changes. Make keeps a
SHA-256 stamp of each stage's scripts, constraints, RTL files, parameters and
tool versions in ``build/flow/stamps`` and rewrites it only when the hash
differs, so a fresh checkout beside a kept build tree rebuilds nothing that
is unchanged.

Synthesis reads the RTL with ``read_slang``, with the standard cells and the
four SRAM masters read from their slow Liberty as black boxes. The design is
flattened, multipliers are mapped with Booth encoding, and ABC maps with its
area script under a delay target of one clk_dsp period (8,695 ps). The
script leaves out ABC's buffering step, which on this design added 97,821
buffers and more than doubled the netlist's cell count. The few buffers left
are removed at the start of the floorplan, and the resizer chooses its own
after placement. Flops are renamed after the registers they drive before
they are mapped, so that the netlist keeps every register's name.

The placement stage fails, and leaves no database, on any of these:

- an endpoint that no clock or bound reaches (``check_setup``),
- a name pattern in the SDC that matches nothing,
- a ``set_max_delay`` that covers no path,
- a macro that is not fixed, lies outside the die, is off the manufacturing
  grid or overlaps another, or fewer than seven SRAMs,
- a supply pin of any instance left unconnected, or a supply net that fails
  ``check_power_grid``,
- an illegal cell placement (``check_placement``).

2 Outline
=========

Utilization is the area of cells and macros over the core area outside the
keep-out. Until RTL freeze the cell area is that of the synthesized netlist
after its buffers are removed, plus the growth of every flop into its scan
twin of the same drive (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` adds
14.5 um2). The floorplan script solves for the die height H, with the width
W = 1.6 H and core margins mx of 10.08 um (21 sites) and my of 11.34 um
(3 rows), from

   U x ((W - 2 mx)(H - 2 my) - (W/4 - mx)(H/3 - my)) = A

where U is 0.52 and A is the sum of cell area, scan growth and macro area.
The core is then rounded up to whole rows (3.78 um) and sites (0.48 um).

The figures below come from the full placement run on the RTL as it stood
then, with ``NYQ_TAPS`` at 32 (netlist SHA-256 beginning 7d93bb94).

=======================================  ========================
quantity                                 value
=======================================  ========================
cells in the synthesized netlist         89,207
buffers removed at the floorplan         80
cells after that                         89,120
flops                                    11,121
cell area                                1.262 mm2
scan growth, estimate                    0.161 mm2
macro area                               0.539 mm2
core area outside the keep-out           3.778 mm2
utilization at the outline               51.96%
die                                      2,594.40 x 1,621.62 um
keep-out (rounded out to sites, rows)    648.96 x 540.54 um
=======================================  ========================

The utilization lands below 52% because the core is rounded up to whole rows.
The cell count is 2.8 times the plan's 32,000, so the outline is 1.26 times
as wide and as tall as the plan's estimate of 2.06 by 1.29 mm. The outline is
fixed again at RTL freeze from the scan-inserted netlist.

3 Keep-out
==========

The keep-out is the south-west corner, a quarter of the die's width by a
third of its height, rounded outwards to whole sites and rows. It holds:

- no rows, since every row that meets it starts at its east edge,
- a placement blockage over its whole area,
- routing obstructions on Metal1 to TopMetal1 over its whole area,
- no supply shape below TopMetal2. pdngen keeps its straps out by itself, and
  the grid script stops the floorplan if it finds any.

Only the TopMetal2 straps cross it.

4 Macros
========

Every SRAM has its signal pins on its lower edge in R0, so R0 turns them
south and MX north. Each macro stands 10 um from the core edge, 20 um from the
keep-out and 20 um from its row neighbour, and rows are cut 5 um around it.
Row slivers under 40 um wide, which no strap would reach, are dropped. The
positions at the outline of section 2 are given below, with x and y from the
die's south-west corner.

==================  ============================  ======  ====================  ====================
role                instance                      orient  x (um)                y (um)
==================  ============================  ======  ====================  ====================
ADC FIFO            ``u_adc_fifo.u_ram``          MX      20.24 to 723.07       560.54 to 697.51
sync-tip buffer 0   ``u_synctip_store.u_ram0``    R0      20.58 to 437.22       1,408.94 to 1,600.28
sync-tip buffer 1   ``u_synctip_store.u_ram1``    R0      457.38 to 874.02      1,408.94 to 1,600.28
audio FIFO          ``u_aud_fifo.u_ram``          R0      1,871.60 to 2,574.43  1,463.31 to 1,600.28
sound delay line 0  ``u_sound.u_delay0``          MX      669.54 to 1,086.18    21.34 to 140.12
sound delay line 1  ``u_sound.u_delay1``          MX      1,105.86 to 1,522.50  21.34 to 140.12
CVBS FIFO           ``u_cvbs_fifo.u_ram``         MX      2,171.60 to 2,574.21  21.34 to 241.11
==================  ============================  ======  ====================  ====================

In the flat netlist each macro instance is named with dots and carries its
wrapper's generate block, for example ``u_adc_fifo.u_ram.g_256x32.u_macro``.
The scripts find them by pattern (``u_adc_fifo.*u_macro``).

The pin edge of every macro faces the logic band with at least 40 um free
in front of it, clear of the core edge, the keep-out and the other macros.

5 Pins
======

Each interface group is held to a window of its side that keeps a macro
channel (40 um) from the macros beside it. The windows at the outline of
section 2 are given below.

============================================  ======  ========================
ports                                         side    window (um)
============================================  ======  ========================
``adc_*``, ``clk_adc``, ``agc_*``, scan adc   west    y 737.51 to 1,368.94
``reg_*``, ``rst_n``, ``valid_*``,            north   x 914.02 to 1,831.60
``clk_dsp``, ``test_mode``, ``scan_en``,
scan dsp
``cvbs_*``, ``clk_vid``, scan vid             east    y 281.11 to 810.81
``aud_*``, ``clk_aud``, scan aud              east    y 810.81 to 1,423.31
============================================  ======  ========================

Signal pins are on Metal2 on the north edge and Metal3 on the west and east
edges. The placer puts them within their windows after a first global
placement, so that each pin stands next to its registers.

6 Power grid
============

The core grid has Metal1 rails, TopMetal1 straps down to the rails and
TopMetal2 straps across the whole die. VDD and VSS straps alternate, so the
spacing between a VDD and a VSS strap is half the pitch. The layers are listed
below.

==================  ==========  ==========  ===========================================
layer               width (um)  pitch (um)  role
==================  ==========  ==========  ===========================================
Metal1              0.44        3.78        rails along the rows
Metal5              2.4         20.0        across each SRAM's Metal4 VDD!, VDDARRAY!,
                                            VSS! pins
TopMetal1           2.2         75.6        straps down to the rails and the SRAM
                                            Metal5 straps, not in the keep-out
TopMetal2           10.0        100.0       straps east to west over the whole die,
                                            the only layer in the keep-out
==================  ==========  ==========  ===========================================

Each TopMetal2 strap ends in a 10 um pin at the east and at the west edge, and
these pins are the only supply pins, 64 in all. At 0.0145 ohm per square a
strap of 2,594 um by 10 um has 3.8 ohm. Fed from both ends and loaded evenly, its
drop at the middle is an eighth of its current times that resistance, so the
16 straps of each net drop about 0.03 mV for every milliampere of block
current. This is an estimate. Static drop is judged by sign-off with the
workload's activity. At the LEF's DC limit of 16 mA/um a strap end carries
160 mA and a TopMetal1 strap 33 mA.

7 Constraints
=============

The constraints are written by mode and arranged by clock and interface.
Clock periods, uncertainties, port budgets, drivers, loads and derates are the
specification's and are not repeated here. The bounds that the specification
must record are listed below. Every bound is a ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``.

================================================  ======  ======  =================================
paths                                             func    scan    reason
================================================  ======  ======  =================================
``reg_addr``, ``reg_wdata``, ``reg_write``        17.39   17.39   bundled with reg_req, two periods
to capture
``reg_req`` to its first stage                    8.695   8.695   synchronizer input
``reg_rdata``, ``reg_ack`` from their registers   8.695   8.695   stable a cycle before reg_ack
``rst_n`` to every pin it reaches                 8.695   8.695   first stages in func, every reset
                                                                  pin in scan (test_mode bypass)
``valid_clk_*`` to their first stages             8.695   8.695   synchronizer input
clk_dsp to and from each stoppable clock          8.695   8.695   Gray pointers and synchronizers
ADC inputs, AGC, CVBS and audio outputs           timed   8.695   no budget in scan shift
================================================  ======  ======  =================================

In scan mode the scan ports take 10.0 ns in and out against their own
domain's clock at the mean arrival. The functional data ports have no budget
there, and a port delay without a budget fails the specification's limits, so
they are bounded like the asynchronous inputs instead.

On an earlier placement of the full design (netlist beginning 55bb0a5c),
``signoff run --early`` passed its lock, sdc, constrained and exceptions
checks in both modes, with a configuration that named both SDCs and the four
SRAM masters.

8 Results
=========

Placement ran with 8 threads. After repair and legalization the same run
gives the figures below.

======================================  ============
quantity                                value
======================================  ============
cells, repair buffers included          94,614
flops                                   11,122
cell area                               1.303 mm2
utilization without scan growth         48.76%
utilization with scan growth, estimate  53.0%
largest legalization move               14.1 um
synthesis                               2.6 min
floorplan                               0.4 min
placement                               9.8 min
======================================  ============

Timing was taken at the slow corner (slow_1p08V_125C, the SRAMs' slow views)
with ideal clocks, placement parasitics from the platform's layer RC, 5%
derates and the setup and hold uncertainties of the functional SDC. The
worst slack of each path group is listed below. Hold is repaired only after
the clock trees. All 194 hold misses are at SRAM inputs, whose hold times
reach about 1.0 ns at the slow corner.

================  ==========  =========  ==========  ========================================================
group             setup WNS   setup TNS  hold WNS    worst setup path
================  ==========  =========  ==========  ========================================================
clk_dsp           +0.196 ns   0          -0.576 ns   ``u_nyquist_filter.g_lane[3].coeff_re[3]`` to
                                                     ``u_nyquist_filter.g_lane[3].u_product.low_sum[21]``
clk_adc           +8.912 ns   0          -0.766 ns   ``adc_valid`` to ``u_adc_capture.wr_valid``
clk_vid           +20.631 ns  0          -0.228 ns   ``u_vid_out.cvbs_sync`` to ``cvbs_sync``
clk_aud           +37.807 ns  0          -0.452 ns   ``u_aud_out.aud_ch1[0]`` to ``aud_ch1[0]``
recovery          +3.891 ns   0          +0.642 ns   ``u_reset.fifo_copy`` to
                                                     ``u_aud_fifo.g_read_ptr_sync[7].u_sync.stage[1]``
bounds            +5.146 ns   0          none        ``rst_n`` to ``u_reset.region_copy[4]``
================  ==========  =========  ==========  ========================================================

An earlier run (netlist beginning f6cc2180), on the RTL of a quarter of an
hour before, missed clk_dsp by 0.284 ns (TNS 1.947 ns) on the path from
``u_aud_fifo.g_read_ptr_sync[8].u_sync.stage[1]`` to
``u_sound.u_resampler.u_trim.block_sum[17]``. On the later RTL every clk_dsp
path meets its setup check after placement.

The floorplan check (``scripts/check_floorplan.tcl``, ``make check-floorplan
FLOW_PRE_SCAN=1``) passes its 41 items on this run's database and skips the
scan chains. It was seen to fail on a copy of an earlier placement of the
same design in which the ADC FIFO was moved into the keep-out at (20, 300) um
and turned to R0. The keep-out, orientation, pin edge, channel and region
items failed, and the script exited with status 1. Without ``FLOW_PRE_SCAN=1`` it fails on the missing
scan chains.

Each of the placement stage's checks was seen to raise its error on a scratch
database: an SDC that names a port that does not exist (``adc_overrange``),
an SDC without the ADC input delays (28 unconstrained endpoints), a macro
moved onto another, and a cell with its VDD pin disconnected.

9 Open items
============

- Scan is not inserted yet. The floorplan check reports the chains as missing
  and passes only with ``FLOW_PRE_SCAN=1``. After insertion, the scan inputs
  and outputs must be looked at again in the functional SDC, and the scan
  SDC's crossing and functional-port bounds may cover no path once scan_en
  disables the functional D inputs.
- pdngen leaves 64 Metal4 pin ends of the SRAMs with a sliver of overlap
  under a Metal5 strap and no via there (PDN-0110). ``check_power_grid``
  still finds both nets connected.
