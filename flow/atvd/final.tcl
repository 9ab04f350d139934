# ------------------------------------------------------------------------------
# final.tcl
# Fill, final checks and reports of atvd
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

# ==============================================================================
# Net names
# ==============================================================================
source [file dirname [info script]]/net_names.tcl

# ==============================================================================
# Fill
# ==============================================================================
# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# ==============================================================================
# Checks
# ==============================================================================
flow::check_macros
flow::check_supplies
set antenna_violations [check_antennas -report_file $report_dir/6_final_antennas.txt]

# The router's last DRC report holds one block of lines per marker.
set handle [open $::env(FLOW_PREVIOUS_DRC)]
set route_markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# ==============================================================================
# Metal patches
# ==============================================================================
# The router leaves a few same-net jogs of one grid step that the kit's deck
# reads as Metal2 notches (M2.b) and its own rules do not. Each patch fills
# one of them with a rectangle on its own net, written into the wire as the
# router writes its own patches. A patch holds only for the route it was
# drawn on, so each names that wire's shape and entry counts, and the stage
# stops when the route differs.
#   net  layer  point  rectangle from the point  shapes  entries
set metal_patches {
    {net24819 Metal2 {864480 1295610} {-105 -480 105 480} 115 243}
}

proc patch_metal {net_name layer_name point rectangle shapes entries} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "final: patch net $net_name has no route"
    }
    set wire [$net getWire]
    if {[$wire count] != $shapes || [$wire length] != $entries} {
        error "final: $net_name has [$wire count] shapes in [$wire length] entries, not $shapes in $entries;\
               the patch was drawn on another route"
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder append $wire
    $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
    $encoder addPoint {*}$point
    $encoder addRect {*}$rectangle
    $encoder end
    puts "final: $layer_name patch on $net_name at $point"
}

foreach patch $metal_patches {
    patch_metal {*}$patch
}

# ==============================================================================
# Final database
# ==============================================================================
# Both are written before extraction, which drops the router's patches.
flow::save_stage $database
write_def [file rootname $database].def

# ==============================================================================
# Reports on extracted parasitics
# ==============================================================================
# The kit's rules have one nominal model, so both corners read the same SPEF.
set spef_file [file rootname $database].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $spef_file
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}

flow::report_area $report_dir/6_final_area.txt
flow::report_timing $report_dir 6_final

set handle [open $report_dir/6_final_hold_fast.txt w]
puts $handle [format "%-14s %13s %9s" group hold_wns_ns violations]
foreach group {clk_dsp clk_adc clk_vid clk_aud asynchronous} {
    set paths [find_timing_paths -path_group [list $group] -path_delay min -corner fast \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst met
    if {[llength $paths]} {
        set worst [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
    puts $handle [format "%-14s %13s %9d" $group $worst [llength $paths]]
}
close $handle
puts [exec cat $report_dir/6_final_hold_fast.txt]

set handle [open $report_dir/6_final_clocks.txt w]
puts $handle [format "%-9s %-6s %14s %14s %9s" clock corner min_latency_ns max_latency_ns skew_ns]
foreach corner {slow fast} {
    foreach clock {clk_dsp clk_adc clk_vid clk_aud} {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $corner -include_internal_latency
        set text [sta::redirect_string_end]
        if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
            error "no latency read for $clock at $corner"
        }
        puts $handle [format "%-9s %-6s %14s %14s %9s" $clock $corner $early $late $skew]
    }
}
close $handle
puts [exec cat $report_dir/6_final_clocks.txt]

sta::redirect_file_begin $report_dir/6_final_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set handle [open $report_dir/6_final_checks.txt w]
puts $handle [format "%-28s %8d" router_markers $route_markers]
puts $handle [format "%-28s %8d" antenna_violations $antenna_violations]
puts $handle [format "%-28s %8d" unrouted_nets $unrouted]
close $handle
puts [exec cat $report_dir/6_final_checks.txt]
