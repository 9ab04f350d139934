# ------------------------------------------------------------------------------
# route.tcl
# Global and detailed routing of atvd
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

set report_dir $::env(FLOW_REPORTS)
set database   $::env(FLOW_DATABASE)
file mkdir $report_dir

set_thread_count $flow_threads
flow::load_stage $::env(FLOW_PREVIOUS)
set ::clock_tree_built 1
flow::read_constraints $::env(FLOW_SDC)
flow::set_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en stays free, as in the clock stage, so that shift paths keep their
# hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ==============================================================================
# Global route
# ==============================================================================
# Metal2 and Metal3 are kept sparse for pin access, which halves detailed
# routing on this kit at this size. The keep-out's obstructions already bar
# every layer below TopMetal2.
set layer_adjustment {
    Metal2    0.65
    Metal3    0.50
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
}
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/5_route_congestion.rpt

estimate_parasitics -global_routing
flow::report_timing $report_dir 5_global_route

# ==============================================================================
# Repair on global-route parasitics
# ==============================================================================
# The repair runs without the incremental global route and the block is
# routed again afterwards. With the frequency detector of release 1.3 the
# incremental router stopped at the repair's first update with an edge usage
# of 65532 against 3400 (GRT-0228), an underflow, on every repair sequence
# tried.
set hold_margin 0.03
repair_design -match_cell_footprint
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
detailed_placement
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/5_route_congestion_repair.rpt

# ==============================================================================
# Antennas
# ==============================================================================
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
check_antennas -report_file $report_dir/5_route_antennas_global.txt

estimate_parasitics -global_routing
flow::report_timing $report_dir 5_global_repair

# ==============================================================================
# Detailed route
# ==============================================================================
set route_options [list \
    -output_drc $report_dir/5_route_drc.rpt \
    -output_maze $report_dir/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1]
detailed_route {*}$route_options

# Diodes for what the rerouted nets still break, then a second pass. On a
# detailed route the repair takes one iteration a round (GRT-0121).
for {set round 1} {$round <= 2 && ![catch {check_antennas} violations] && $violations} {incr round} {
    if {[repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20]} {
        detailed_route {*}$route_options
    }
}

global_connect
flow::save_stage $database
