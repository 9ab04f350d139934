..
   ----------------------------------------------------------------------------
   backend.rst
   Scan, clock trees, routing and hand-off views of atvd
   ----------------------------------------------------------------------------

==================================================
atvd back end: scan, clock trees, routing, views
==================================================

1 Stages
========

The back end takes the placed database of the flow and carries it to a routed
GDS and the hand-off views. Each stage is an OpenROAD script that restarts
from the database of the stage before it, in the same way as the stages up to
placement, and make redoes a stage when the content of its scripts,
constraints or tool versions changes (``mk/backend.mk``). The stages are
listed below.

=====  ==========================  ================  =============================================
make   script                      database          content
=====  ==========================  ================  =============================================
scan   ``flow/atvd/scan.tcl``      ``3_scan.odb``    scan flops, chains by location, legal cells
clock  ``flow/atvd/clock.tcl``     ``4_clock.odb``   clk_dsp trunk, trees, balance, SDC read again,
                                                     setup and hold repair
route  ``flow/atvd/route.tcl``     ``5_route.odb``   global route, repair, antennas, detailed route
final  ``flow/atvd/final.tcl``     ``6_final.odb``   fill, checks, DEF, reports on extracted RC
gds    ``flow/atvd/gds.py``        ``6_final.gds``   KLayout stream with the kit's cell layouts
views  ``flow/atvd/views.tcl``     ``build/views``   LEF, Liberty and SPEF per corner, netlist, SDC
=====  ==========================  ================  =============================================

The stages write into ``BACKEND_DIR``, which is the flow's own folder unless
it is set, and start from ``BACKEND_START``, by default the flow's
``3_place.odb``. Every stage takes ``FLOW_THREADS`` threads.

2 Scan
======

2.1 Place in the flow
---------------------

Scan is inserted after global placement and before the clock tree. OpenROAD's
``scan_replace`` crashes on this kit once the power grid exists, and
``execute_dft_plan`` neither adds lockup latches nor orders by clock edge, so
the stage swaps and stitches by its own odb script. The outline already
counts the growth of every flop into its scan twin, so the swap needs no new
floorplan.

2.2 Swap
--------

The clock domain of every flop is found by walking each clock net from its
port through buffers and the clock gate. Every ``sg13g2_dfrbpq_1`` that a
clock reaches is rebuilt as ``sg13g2_sdfrbpq_1`` under its own name, centred
on its old place, with its D, CLK, RESET_B and Q nets kept.
``dbInst::swapMaster`` cannot be used because the pin lists differ. The
swapped cells are then legalized.

The flops kept off the chains are listed below. They drive reset trees, and a
zero shifted through one would clear the chains behind it.

=========================================  =====  ===============================================
flops                                      count  role
=========================================  =====  ===============================================
``u_reset.region_copy[7:0]``               8      regional clk_dsp reset copies
``u_reset.reg_copy``, ``keep_copy``,       3      chip-reset copies for the register port, the
``fifo_copy``                                     surviving state and the FIFO pointers
``u_reset.u_*_sync.stage[1:0]``            16     reset synchronizers of every domain
=========================================  =====  ===============================================

2.3 Chains
----------

Chains stay within one clock domain and are ordered by location. The clk_dsp
flops are cut into eight strips of equal count from west to east. Each chain
runs south down the west half of its strip and back north up the east half,
in bands 30 um high with the direction reversed in every band, so that both
ends lie near the north pins. The other three domains have one chain each,
from north to south. No chain ends on the first stage of a synchronizer: such
a flop is moved off the end. Every scan input and output gets an
``sg13g2_buf_2`` at the chain's end, and the scan outputs leave the tie-low
net that the RTL gave them. ``scan_en`` drives every scan enable and the clock
gate's test enable.

The chains of the first run are listed below. The shift order of every flop
is in ``reports/3_scan_order.txt``, and the table in
``reports/3_scan_chains.txt``.

===================  =======  ======  ========================================================
chain                domain   length  ends
===================  =======  ======  ========================================================
scan_out_dsp[0..6]   clk_dsp  1347    each strip's first flop at its north-west corner
scan_out_dsp[7]      clk_dsp  1348
scan_out_adc         clk_adc  67
scan_out_vid         clk_vid  117
scan_out_aud         clk_aud  122     last flop ``u_aud_fifo.g_restart.u_grant_sync.stage[1]``
===================  =======  ======  ========================================================

2.4 Ties and static nets
------------------------

Every flop of the kit has a reset pin, so the 8,855 flops without a reset in
the RTL have RESET_B tied high, and synthesis left one tie cell for each
polarity driving hundreds of pins. The stage splits them into one tie cell
per load (``repair_tie_fanout``), since the Liberty's fanout limit of 8 holds
for ties too.

``scan_en`` and ``test_mode`` are held by case analysis in the functional
SDC, and the resizer leaves a constant net unbuffered. The stage releases
both for its electrical repair, which gives ``scan_en`` (11,085 loads) a
buffer tree of about 2,000 buffers, and holds them again for its reports.

2.5 Area
--------

The growth of the first run is given below, as utilization of the core
outside the keep-out (3.778 mm2).

==============================  =============  ===========
step                            cell area      utilization
==============================  =============  ===========
placed design                   1.297 mm2      48.61%
scan flops (11,083 swapped)     +0.161 mm2     +4.27
tie cells (9,666)               +0.070 mm2     +1.86
scan_en tree, port buffers      +0.015 mm2     +0.40
after the scan stage            1.544 mm2      55.14%
==============================  =============  ===========

3 Clock trees
=============

3.1 clk_dsp trunk
-----------------

clk_dsp enters at the north pin (x = 1830 um) and is carried to the die
centre (1297, 811 um) by a placed chain of ``sg13g2_buf_16``. The first stands
at the pin, so that the port's driver sees one short wire, and the others
stand every 450 um of the 1,325 um Manhattan path. The last drives the tap
net, which carries every clk_dsp sink. A first chain of 250 um steps took
0.96 ns from the port to the tap, 0.31 ns of it in the first stage behind the
port's driver. The chain of four takes 0.54 to 0.60 ns at the slow corner on
extracted parasitics.

3.2 Trees
---------

``clock_tree_synthesis`` is given the tap net, the clock gate's output and
the clk_adc, clk_vid and clk_aud port nets, so that the trunk is not buffered
again. Its settings are listed below.

==============================  ==============  =================================================
setting                         value           reason
==============================  ==============  =================================================
sink cluster size               8               Liberty's default_max_fanout of 8 binds clocks
sink cluster diameter           50 um
distance between buffers        200 um          100 um gave 16 to 17 buffers from tap to flop
buffers                         buf_4, 8, 16    root buf_16
non-default rule                none            ODB-0445 in later repair on this kit
dummy loads                     off             CTS-0118, no master found for the dummy cell
==============================  ==============  =================================================

3.3 Balance
-----------

The tree builder puts the macros' clock pins on a tree of their own and does
not balance a gated branch against the free one. In the first tree the
clk_dsp macro pins came 1.16 to 1.45 ns before the mean of the free flops and
the gated Nyquist delay line 0.49 ns before it. After the trees, each macro
clock pin and the clock gate's input gets a chain of ``sg13g2_buf_4`` (about
0.17 ns each at the slow corner), and up to four passes add or take off
buffers until each lies within 0.085 ns of the free flops' mean late arrival.
In the first run 54 buffers stayed on the seven clk_dsp macro pins (7 to 9
each) and 3 ahead of the gate.

3.4 Repair
----------

Port budgets count from the mean clock arrival, so the SDC is read again once
the tree exists, with ``clock_tree_built`` set. ``scan_en`` is then released
from its case analysis, and only in the flow, so that shift paths are
repaired for hold in the same pass. Setup is repaired with both corners
loaded, which makes the slow corner bind, and hold against both with a margin
of 0.03 ns. The SRAM fast views (-55 C) have a hold time of 1.29 ns on their
inputs, and most hold buffers sit on SRAM inputs.

3.5 Clock figures
-----------------

The clock figures after the clock stage of the first run are given below,
at the slow corner on placement parasitics. The latest and earliest sinks
are the tool's (``report_clock_latency``, late and early with the 5% derates),
and the spread is that of the late arrivals over every sink, macro clock
pins included.

=======  ======  ==============  ==============  ========  =========  ======
clock    sinks   earliest (ns)   latest (ns)     skew      mean late  spread
=======  ======  ==============  ==============  ========  =========  ======
clk_dsp  9,741   2.19            2.74            0.55      2.587      0.316
clk_adc  72      0.96            1.18            0.22      1.142      0.115
clk_vid  122     1.03            1.27            0.24      1.219      0.132
clk_aud  127     0.91            1.05            0.14      1.027      0.044
=======  ======  ==============  ==============  ========  =========  ======

The clk_dsp tree takes about 1.5 to 1.8 ns from the tap through twelve levels
of ``sg13g2_buf_16`` to a leaf. Its latest sink
is 0.04 ns over the specification's insertion limit of 2.7 ns with the late
derate, and its mean is 0.11 ns under it. The builder chose
``sg13g2_buf_16`` at every level, which costs about 0.09 mm2 (2.4 points of
utilization).

4 Routing
=========

Signals route on Metal2 to TopMetal1 and clocks on Metal2 to Metal5. The
keep-out holds routing obstructions on every layer below TopMetal2 from the
floorplan. The global router's capacity adjustments, listed below, keep
Metal2 and Metal3 sparse for pin access, which halves detailed routing on
this kit at this size.

=========  ==========
layer      adjustment
=========  ==========
Metal2     0.65
Metal3     0.50
Metal4     0.15
Metal5     0.15
TopMetal1  0.15
=========  ==========

After global routing the design is repaired once more on global-route
parasitics (electrical rules, setup, hold) with incremental rerouting.
Antennas are repaired with ``sg13g2_antennanp`` diodes before detailed
routing and, for what the detailed route still breaks, in up to two rounds
after it. The final stage places plain fill cells only (``sg13g2_fill_8``
down to ``fill_1``), since the kit's decap cells break Metal1 spacing.

The final stage renames every net that carries the name of an instance
(the outputs of the hand-placed trunk and balance buffers), because the SPEF
reader takes a node of such a net for a pin of the instance (STA-1652) and
drops its parasitics.

5 GDS and views
===============

The GDS is streamed by KLayout from ``6_final.def`` with the kit's layer map
and the cell and SRAM layouts from the PDK, read in place. The script stops
if a placed master has no kit layout or if no signal vias were read.

The hand-off views are listed below. Each corner's Liberty and SPEF come from
a session with only that corner's Liberty loaded, since with both loaded the
fast model takes the slow clock-to-output. The timing model is written from
the functional SDC without its ``set_driving_cell``, which would otherwise be
counted into every input arc.

========================  ==================================  ================
file                      source                              session
========================  ==================================  ================
``atvd.gds``              ``6_final.gds``                     KLayout
``atvd.lef``              ``write_abstract_lef``              no corner
``atvd.v``                ``write_verilog``, fill left out    no corner
``atvd_slow.lib``         ``write_timing_model``              slow
``atvd_fast.lib``         ``write_timing_model``              fast
``atvd_slow.spef``        ``extract_parasitics``              slow
``atvd_fast.spef``        ``extract_parasitics``              fast
``atvd_func.sdc``,        constraints of each mode            copy
``atvd_scan.sdc``
========================  ==================================  ================

The platform's extraction rules hold one nominal model, so both SPEF files
carry the same RC and differ only in the session that wrote them.

6 First run
===========

The first run took the placed database of the 88,580-cell netlist
(``NYQ_TAPS`` = 32) through every stage with ``FLOW_THREADS`` = 8, in
``build/backend``. Its figures per stage are given below. Timing is at the slow
corner (setup, and hold where marked) and at the fast corner for hold, on
placement parasitics up to the clock stage, global-route parasitics in the
route stage and extracted parasitics (nominal rules) in the final stage.

=======  =======  ===========  ===========  ==========  ===========  ========  =======  ======
stage    runtime  clk_dsp WNS  clk_dsp TNS  hold slow   hold fast    overflow  markers  util.
=======  =======  ===========  ===========  ==========  ===========  ========  =======  ======
placed   -        0.094        0.000        -0.507      -            -         -        48.61%
scan     3 min    -0.170       -1.094       -0.385      -            -         -        55.14%
clock    6 min    0.020        0.000        -0.029      -0.000 (1)   -         -        57.89%
route    72 min   -0.076       -0.170       0.060       -            0         0        -
final    6 min    0.563        0.000        -0.228      -0.061 (7)   -         0        57.94%
=======  =======  ===========  ===========  ==========  ===========  ========  =======  ======

The other clocks kept at least 8.3 ns of setup slack (clk_adc) in every stage.
The final clock figures on extracted parasitics are given below (tool's
latency report, derated).

=======  ====================  ====================  =====================  ====================
clock    slow earliest (ns)    slow latest (ns)      slow skew (ns)         fast latest (ns)
=======  ====================  ====================  =====================  ====================
clk_dsp  1.90                  2.46                  0.56                   1.13
clk_adc  0.94                  1.08                  0.14                   0.49
clk_vid  0.86                  1.03                  0.17                   0.45
clk_aud  0.77                  0.88                  0.11                   0.41
=======  ====================  ====================  =====================  ====================

The detailed router went from 20,351 markers after its first pass to none
after its sixth, in 46 minutes. The four nets that then broke antenna rules
took 14 diodes, and the second detailed route took 19 minutes to clear the
189 markers that the diodes' legalization left. The final database has no
router marker, no antenna violation and no unrouted net, with 3.758 m of
signal wire and 701,870 vias.

The misses of the run are listed below with their causes.

- Hold on SRAM inputs at the final stage: 16 endpoints at the slow corner
  (worst -0.228 ns, ``u_aud_fifo`` A_DIN from ``u_sound.u_resampler``) and 7
  at the fast corner (worst -0.061 ns), clk_dsp and clk_adc. The macros' hold
  time is 0.98 ns at the slow corner and 1.29 ns at the fast one, and the
  extracted clock wires put the balanced macro pins about 0.3 ns later than
  global routing had estimated. These need a hold round on extracted
  parasitics (or a margin of about 0.3 ns on SRAM inputs in the route stage).
- Electrical rules: five SRAM read outputs (``u_aud_fifo`` B_DOUT,
  ``u_sound.u_delay0`` A_DOUT) exceed their 0.06 pF limit by up to 0.02 pF,
  since their read registers stand away from the pins, and one placement
  buffer (``place16553``) drives 9 loads.
- Setup on global-route parasitics left one endpoint at -0.076 ns
  (``u_carrier_loop.u_cmixer.u_imag.low_sum[21]``), a path of 9 ns of logic in
  one cycle. It met on extracted parasitics.
- clk_dsp insertion delay came out 0.04 ns over 2.7 ns on placement
  parasitics and 2.46 ns on extracted ones, with twelve levels of
  ``sg13g2_buf_16`` below the tap.

Not run on this database: ``signoff``, the scan shift simulation, the
project's own insertion, skew and recovery-removal scripts, DRC and LVS of the
GDS.
