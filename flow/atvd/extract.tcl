# ------------------------------------------------------------------------------
# extract.tcl
# Parasitic extraction of a routed atvd database
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF.
flow::load_stage $::env(FLOW_PREVIOUS)

source [file dirname [info script]]/net_names.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
