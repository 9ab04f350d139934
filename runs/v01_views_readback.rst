=========================================
v01: hand-off views of r06 read back
=========================================

The hand-off views of run r06 (commit 916b50d, routed database
build/flow_b/6_final.odb) were read back by ``make check-views``: OpenROAD
read the abstract LEF, both timing models and the netlist, KLayout the GDS,
and OpenSTA timed the routed database at each corner, one corner a session,
with the views' own SPEF and functional SDC. The check was then run on views
that the new views stage wrote from the same database into a separate
folder, which took 6 minutes on one thread. The run used this work tree, not
a commit. The command was::

    make check-views VIEWS_DIR=<views> CHECKS_DATABASE=build/flow_b/6_final.odb

First read
----------

On the views as r06 built them, every check of the abstract, the models and
the GDS passed, and both SDC checks failed::

    FAIL  scan_sdc_alone             depends on the flow: if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    Error: views_timing.tcl, 29 atvd_func.sdc depends on the flow: if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    FAIL  unreadable: [Errno 2] No such file or directory: '.../views_timing_slow.tsv'

The views stage copied the mode constraints as they are. They source the
sign-off command's clock-arrival helper for the port budgets and test a flow
variable before they propagate the clocks, so a consumer without both could
not read them. The views stage now writes each mode's SDC in a session that
loads the routed database with both corners and both SPEF views. It drops the
sourced file, propagates the clocks, and replaces each call of the helper by
a register clock pin that it names once per clock, the pin nearest the mean
arrival at both corners. Each exception keeps the reason that the constraint
files give beside it, and the scan SDC's register port bounds now carry
theirs one by one.

Result
------

The checks on the views as built and as rebuilt are compared below. The
rebuilt LEF and netlist are identical to r06's, and the rebuilt models hold
the same arcs in another order.

===============================  ==================  ==================
part                             r06 as built        rebuilt SDC
===============================  ==================  ==================
abstract and models (OpenROAD)   19 passed           19 passed
netlist and scan SDC (OpenROAD)  3 passed, 1 failed  4 passed
GDS (KLayout)                    12 passed           12 passed
models against the routed block  not run             16 passed
===============================  ==================  ==================

The comparison of the models with the routed block is given below. Setup and
hold are those of the model's constraint arcs, output delays those of its
clock-to-output tables at 15 fF plus the pin's own capacitance, against the
routed block without its derates::

    corner kind    arcs  worst model - routed at              derated - model
    slow   setup    123               -0.0000 adc_i[7] rise           +0.2222
    slow   hold      74               +0.0000 adc_i[0] fall           +0.1414
    slow   output   168               -0.0006 aud_ch2[12] rise        +0.1789
    fast   setup    123               +0.0000 adc_i[11] fall          +0.0983
    fast   hold      74               +0.0000 adc_i[0] fall           +0.0647
    fast   output   168               -0.0006 aud_ch2[1] rise         +0.0810

Every model arc has a routed figure and every routed figure an arc, 365 at
each corner. The models state the block's nominal timing, because
write_timing_model leaves the SDC's 5% derates out. With them the routed
block needs up to 0.22 ns more at the slow corner, which the integration
notes give. The first comparison read the output tables at 15 fF alone and
found the model up to 0.025 ns early. The table's index is the whole output
net, so the load is now the SDC's 15 fF plus the pin capacitance that the
model gives, which is the block's own wire to the pin.

The reference pins of the SDC lie within 0.0026 ns of the mean clock arrival
that the flow's constraints find at each corner. No port path touches an
SRAM, so no fast figure rests on the SRAMs' -55 C views.

Seen to fail
------------

The make target failed on each of these inputs:

* a LEF without its OBS section: keepout_Metal1 to keepout_TopMetal1 failed,
  with the whole keep-out (364,770.6 um2) open on each layer;
* KLAYOUT set to a command that does not exist: the GDS step failed with
  "klayout_absent: command not found";
* the views as r06 built them, whose SDC sources a file (above).

The comparison script alone failed on these:

* a slow model with the rising delay of agc_gain[9] raised by 0.05 ns:
  output failed at +0.0500 ns against the 0.010 ns tolerance;
* a slow model whose cell is not named atvd: the comparison stopped as
  unreadable.

Not checked
-----------

* The scan SDC is read on the netlist with every pattern matching, but it is
  not timed, and the models are compared in the functional mode only.
* The GDS is compared with the abstract (outline, every pin shape, the
  keep-out), not with the routed database. DRC and LVS stay with sign-off.
* The netlist is compared by its ports and its seven macros only.
* The rails of the row above the keep-out overhang its edge by 0.22 um on
  Metal1, half their width, and the check allows that margin.
* The abstract obstructs the whole outline on every layer, the keep-out
  included, so a PLL in the corner overlaps the block's abstract.

Run r07
-------

The same views stage and check ran on the database of run r07 (run
views-r07): every part passed (19, 4, 12 and 16 items), and the models
matched the routed block within 0.0007 ns over 365 arcs a corner. With the
derates, the routed block needs up to 0.216 ns more setup, 0.119 ns more
hold and 0.200 ns more output delay at the slow corner than the models
give.
