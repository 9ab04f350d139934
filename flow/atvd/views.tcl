# ------------------------------------------------------------------------------
# views.tcl
# Hand-off views of atvd, one corner a session
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

set views_dir $::env(FLOW_VIEWS)
set corner    $::env(FLOW_VIEW_CORNER)
file mkdir $views_dir

read_db $::env(FLOW_PREVIOUS)

# ==============================================================================
# Abstract and netlist
# ==============================================================================
# Without a corner the session writes the corner-free views.
if {$corner eq ""} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    write_verilog -remove_cells $fill_cells $views_dir/$design.v
    exit
}

# ==============================================================================
# Libraries of one corner
# ==============================================================================
# Only this corner is loaded. With both, the fast model took the slow
# clock-to-output.
read_liberty $cell_lib($corner)
foreach lib $sram_lib($corner) {
    read_liberty $lib
}

# ==============================================================================
# Constraints without port drivers
# ==============================================================================
# write_timing_model would count the driving cell of every input into its
# arcs, so the functional SDC is read without set_driving_cell.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set model_sdc $views_dir/.${design}_${corner}_model.sdc
set handle [open $model_sdc w]
puts $handle [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
close $handle

set ::clock_tree_built 1
flow::read_constraints $model_sdc
file delete $model_sdc

# ==============================================================================
# Parasitics and timing model
# ==============================================================================
# The kit's rules hold one nominal model, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
