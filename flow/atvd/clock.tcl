# ------------------------------------------------------------------------------
# clock.tcl
# Clock trees and post-tree repair of atvd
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Buffers placed by hand
# ==============================================================================
# A buffer is put on the driving side of a net, with the given loads moved to
# its output, and left for legalization where it stands.
set row_height 3.78
set site_width 0.48

proc add_buffer {master_name name driven loads x y} {
    global block dbu row_height site_width
    set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driven
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm X] connect $output
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# ==============================================================================
# clk_dsp trunk
# ==============================================================================
# A chain of strong buffers carries clk_dsp from its north pin to the die
# centre, where the tree starts. The first stands at the pin, so that the
# port's driver sees one short wire, and the rest stand 450 um apart. The
# trunk stays out of the tree builder, which is given only the tap net.
set trunk_step 450.0

set port_net [[$block findBTerm clk_dsp] getNet]
set pin_box  [[$block findBTerm clk_dsp] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y    [expr {[[$block getCoreArea] yMax] / double($dbu) - 2 * $row_height}]
lassign [flow::box_of $block] die_left die_bottom die_right die_top
set centre_x [expr {($die_left + $die_right) / 2}]
set centre_y [expr {($die_top + $die_bottom) / 2}]

set sinks  [$port_net getITerms]
set driven [add_buffer sg13g2_buf_16 clk_dsp_trunk_0 $port_net $sinks $pin_x $pin_y]

set length [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}]
set stages [expr {int(ceil($length / $trunk_step))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set name  [expr {$stage == $stages ? "clk_dsp_tap" : "clk_dsp_trunk_$stage"}]
    set loads [lmap iterm [$driven getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driven [add_buffer sg13g2_buf_16 $name $driven $loads \
                    [expr {$pin_x + ($centre_x - $pin_x) * $share}] \
                    [expr {$pin_y + ($centre_y - $pin_y) * $share}]]
}
set tap_net $driven
puts "clk_dsp trunk: [expr {$stages + 1}] buffers over [format %.0f $length] um to [format {%.0f %.0f} $centre_x $centre_y], [llength $sinks] sinks on the tap"
detailed_placement

# ==============================================================================
# Clock trees
# ==============================================================================
# Every gated clock net needs its own tree, as the builder does not descend
# below a listed net.
set tree_nets [list [$tap_net getName]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
foreach port {clk_adc clk_vid clk_aud} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}

# The Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most eight sinks. Repeaters stand 200 um apart on the branches, as 100 um
# gave 17 buffers from the tap to a flop. The tree's wires keep the default
# rule, since a non-default rule stopped timing repair on this kit (ODB-0445).
# Dummy loads are left out because the builder finds no master for them
# (CTS-0118).
set cts_cluster_size     8
set cts_cluster_diameter 50
set cts_buffer_distance  200
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

detailed_placement

# ==============================================================================
# Balance of macros and gated branches
# ==============================================================================
# The builder puts the macros on a tree of their own, and gives each clock
# gate a tree that it does not balance against the free one. Both came out
# early (the clk_dsp macros by up to 1.45 ns), which breaks the 0.6 ns skew
# that counts macro clock pins too. Each early pin gets a chain of buffers
# ahead of it, and later passes add or take off buffers until its sinks are
# within the tolerance of the free flops' mean. One sg13g2_buf_4 with its
# wire adds about 0.17 ns at the slow corner.
set balance_master    sg13g2_buf_4
set balance_stage     0.17
set balance_tolerance 0.085

proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential] || [is_gate $iterm]} {
                lappend sinks $iterm
                continue
            }
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $sinks
}

proc arrival {iterm} {
    return [get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_gate {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# Mean arrival of the flops among the sinks, in ns.
proc mean_arrival {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock] || [is_gate $iterm]} continue
        set total [expr {$total + [arrival $iterm]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# The buffer next to the pin goes, and the pin takes that buffer's input.
proc remove_buffer {iterm} {
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set output [$iterm getNet]
    set input  [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set clock_roots [list clk_dsp $tap_net]
foreach port {clk_adc clk_vid clk_aud} {
    lappend clock_roots $port [[$block findBTerm $port] getNet]
}

set_propagated_clock [all_clocks]
set added 0
array set chain_length {}
for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach {clock root} $clock_roots {
        set sinks [clock_sinks $root]
        set target [mean_arrival $sinks]
        foreach iterm $sinks {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set early [expr {$target - [arrival $iterm]}]
            } elseif {[is_gate $iterm]} {
                set gated [[[$iterm getInst] findITerm GCLK] getNet]
                set early [expr {$target - [mean_arrival [clock_sinks $gated]]}]
            } else {
                continue
            }
            set key [pin_name $iterm]
            if {![info exists chain_length($key)]} {
                set chain_length($key) 0
            }
            set count [expr {int(round($early / $balance_stage))}]
            if {abs($early) <= $balance_tolerance || $count == 0} continue
            set count [expr {max($count, -$chain_length($key))}]
            if {$count == 0} {
                puts [format "%s: %s late by %.3f ns with no buffer to take off" $clock $key [expr {-$early}]]
                continue
            }
            puts [format "%s pass %d: %s off by %+.3f ns, %+d buffers" $clock $pass $key $early $count]
            lassign [$iterm getAvgXY] found x y
            for {set index 0} {$index < $count} {incr index} {
                add_buffer $balance_master clock_balance_$added [$iterm getNet] [list $iterm] \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
                incr added
            }
            for {set index 0} {$index < -$count} {incr index} {
                remove_buffer $iterm
            }
            incr chain_length($key) $count
            incr changed
        }
    }
    if {!$changed} break
}
detailed_placement

# ==============================================================================
# Constraints after the tree
# ==============================================================================
# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists.
set ::clock_tree_built 1
flow::read_constraints $::env(FLOW_SDC)

# scan_en is left free here so that shift paths get hold repair in the same
# pass. It is static in both modes and has no timing of its own.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
flow::report_timing $report_dir 4_clock_tree

# ==============================================================================
# Timing repair
# ==============================================================================
# Setup is repaired against the slow corner and hold against both, with the
# fast Liberty of cells and SRAMs loaded.
set hold_margin 0.03
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

detailed_placement
global_connect
check_placement

# ==============================================================================
# Checks and reports
# ==============================================================================
estimate_parasitics -placement
flow::check_macros
flow::check_supplies

flow::report_area $report_dir/4_clock_area.txt
flow::report_timing $report_dir 4_clock

# Hold at the fast corner, per path group.
set handle [open $report_dir/4_clock_hold_fast.txt w]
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
puts [exec cat $report_dir/4_clock_hold_fast.txt]

# Insertion delay and skew of each clock, macro clock pins included. The
# tool's latency line gives the earliest sink (early, derated) and the latest
# (late, derated). The spread is that of the late arrivals at the slow corner.
set handle [open $report_dir/4_clock_latency.txt w]
puts $handle [format "%-9s %-6s %12s %12s %9s %9s %10s %10s" \
                  clock corner early_min_ns late_max_ns skew_ns sinks late_mean_ns spread_ns]
foreach corner {slow fast} {
    foreach {clock root} $clock_roots {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $corner -include_internal_latency
        set text [sta::redirect_string_end]
        set detail [open $report_dir/4_clock_latency_${clock}_$corner.txt w]
        puts $detail $text
        close $detail
        if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
            error "no latency read for $clock at $corner"
        }
        set spread_columns {- - -}
        if {$corner eq "slow"} {
            set arrivals [lmap iterm [clock_sinks $root] {expr {[is_gate $iterm] ? [continue] : [arrival $iterm]}}]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set spread_columns [list [llength $arrivals] [format %.3f $mean] [format %.3f $spread]]
        }
        puts $handle [format "%-9s %-6s %12s %12s %9s %9s %10s %10s" $clock $corner $early $late $skew {*}$spread_columns]
    }
}
close $handle
puts [exec cat $report_dir/4_clock_latency.txt]

flow::save_stage $database
