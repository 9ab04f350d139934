# ------------------------------------------------------------------------------
# place.tcl
# Global placement and electrical repair of atvd
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

set report_dir $::env(FLOW_REPORTS)
set database   $::env(FLOW_DATABASE)
file mkdir $report_dir

set_thread_count $flow_threads
flow::load_stage $::env(FLOW_PREVIOUS)
flow::read_constraints $::env(FLOW_SDC)
flow::set_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==============================================================================
# Global placement
# ==============================================================================
# Pins follow their logic once it has a first place, within their sides.
global_placement -skip_io -density $place_density
source [file dirname [info script]]/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

global_placement -density $place_density -timing_driven -routability_driven

# ==============================================================================
# Repair and legalization
# ==============================================================================
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
global_connect
check_placement

# ==============================================================================
# Checks and reports
# ==============================================================================
estimate_parasitics -placement
flow::check_constrained $report_dir/3_place_constraints.txt
flow::check_macros
flow::check_supplies

flow::report_area $report_dir/3_place_area.txt
flow::report_timing $report_dir 3_place

flow::save_stage $database
write_def [file rootname $database].def
