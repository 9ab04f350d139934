# ------------------------------------------------------------------------------
# stage.tcl
# Shared procedures of the OpenROAD stages
# ------------------------------------------------------------------------------

namespace eval flow {}

# ==============================================================================
# Libraries and databases
# ==============================================================================
proc flow::read_libraries {} {
    global tech_lef cell_lef sram_lefs cell_lib sram_lib
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_lib($corner)
        foreach lib $sram_lib($corner) {
            read_liberty -corner $corner $lib
        }
    }
    if {[[ord::get_db] getTech] eq "NULL"} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $sram_lefs {
            read_lef $lef
        }
    }
}

proc flow::load_stage {database} {
    read_db $database
    flow::read_libraries
}

proc flow::save_stage {database} {
    write_db $database.tmp
    file rename -force $database.tmp $database
}

proc flow::set_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# ==============================================================================
# Objects
# ==============================================================================
proc flow::find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc flow::macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The box of an instance, or of the die for the block, in microns.
proc flow::box_of {object} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [expr {$object eq [ord::get_db_block] ? [$object getDieArea] : [$object getBBox]}]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ==============================================================================
# Constraints
# ==============================================================================
# Every name pattern in the SDC must match an object. OpenSTA only warns, so
# the query commands are replaced while the file is read.
namespace eval flow {
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    variable bounds {}
}

proc flow::strict_query {command args} {
    set options {}
    set patterns {}
    set skip 0
    foreach arg $args {
        if {$skip} {
            lappend options $arg
            set skip 0
        } elseif {$arg in {-of_objects -filter -hierarchical -hier}} {
            lappend options $arg
            set skip [expr {$arg ni {-hierarchical -hier}}]
        } elseif {[string match -* $arg]} {
            lappend options $arg
        } else {
            lappend patterns $arg
        }
    }
    if {"-of_objects" ni $options} {
        foreach pattern [concat {*}$patterns] {
            if {![llength [::sta::$command -quiet {*}$options $pattern]]} {
                error "constraint matches nothing: $command $pattern"
            }
        }
    }
    return [::sta::$command {*}$args]
}

# Each set_max_delay is kept, so that a bound that covers no path can be
# found once the design is timed.
proc flow::recorded_max_delay {args} {
    variable bounds
    lappend bounds $args
    ::sta::set_max_delay {*}$args
}

proc flow::read_constraints {sdc} {
    variable queries
    variable bounds
    set bounds {}
    foreach command [concat $queries set_max_delay] {
        rename ::$command ::flow::lenient_$command
    }
    foreach command $queries {
        interp alias {} ::$command {} ::flow::strict_query $command
    }
    interp alias {} ::set_max_delay {} ::flow::recorded_max_delay
    set failed [catch {uplevel #0 [list source $sdc]} message options]
    foreach command [concat $queries set_max_delay] {
        interp alias {} ::$command {}
        rename ::flow::lenient_$command ::$command
    }
    if {$failed} {
        return -options $options $message
    }
}

# ==============================================================================
# Checks that stop a stage
# ==============================================================================
proc flow::check_constrained {report} {
    variable bounds
    set problems {}

    # An endpoint that only a set_max_delay from an unclocked port reaches is
    # listed by check_setup, yet it is timed.
    foreach line [split [sta::capture_check_setup] \n] {
        if {[string trim $line] eq ""} continue
        if {![string match "  *" $line]} {
            set heading [string trim $line]
            continue
        }
        set pin [string trim $line]
        if {[string match "*unconstrained endpoint*" $heading]
            && [llength [find_timing_paths -to [sta::find_pin $pin] -path_delay max]]} continue
        lappend problems "check_setup: $heading $pin"
    }

    foreach bound $bounds {
        set path_args {}
        set skip 0
        foreach arg $bound {
            if {$skip} {
                lappend path_args $arg
                set skip 0
            } elseif {$arg in {-from -to -through}} {
                lappend path_args $arg
                set skip 1
            }
        }
        set paths [find_timing_paths {*}$path_args -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            lappend problems "set_max_delay covers no path: [flow::describe $bound]"
        }
    }

    set handle [open $report w]
    puts $handle [join $problems \n]
    close $handle
    if {[llength $problems]} {
        error "constraints: [join $problems \n]"
    }
}

proc flow::describe {arguments} {
    set words {}
    foreach arg $arguments {
        if {[llength $arg] > 1 || [string match _* $arg]} {
            lappend words "[llength $arg] objects: [lrange [lmap object $arg {get_full_name $object}] 0 2]"
        } else {
            lappend words $arg
        }
    }
    return [join $words]
}

proc sta::capture_check_setup {} {
    redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    return [redirect_string_end]
}

proc flow::check_supplies {} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "unconnected supply pins: [llength $loose], first [lrange $loose 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

proc flow::check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != 7} {
        error "expected seven SRAM macros, found [llength $macros]"
    }
}

# ==============================================================================
# Reports
# ==============================================================================
# Path objects live only until the next search, so each is read at once.
proc flow::worst_slack {clock side} {
    set paths [find_timing_paths -path_group [list $clock] -path_delay $side -group_path_count 1 -corner slow]
    if {![llength $paths]} {
        return none
    }
    return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc flow::total_negative_slack {clock} {
    set total 0.0
    foreach path [find_timing_paths -path_group [list $clock] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0 -corner slow] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    return [format %.3f $total]
}

proc flow::report_timing {report_dir stage} {
    file mkdir $report_dir
    set handle [open $report_dir/${stage}_summary.txt w]
    puts $handle [format "%-14s %13s %13s %13s" group setup_wns_ns setup_tns_ns hold_wns_ns]
    foreach group {clk_dsp clk_adc clk_vid clk_aud asynchronous {path delay}} {
        puts $handle [format "%-14s %13s %13s %13s" [string map {" " _} $group] \
            [flow::worst_slack $group max] [flow::total_negative_slack $group] [flow::worst_slack $group min]]
        report_checks -path_group [list $group] -path_delay max -group_path_count 5 -corner slow \
            -fields {slew cap fanout} -format full_clock_expanded \
            > $report_dir/${stage}_[string map {" " _} $group].txt
    }
    close $handle
    report_checks -path_delay max -group_path_count 5 -corner slow -format end > $report_dir/${stage}_groups.txt
    puts [exec cat $report_dir/${stage}_summary.txt]
}

proc flow::report_area {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set flops 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[$master isSequential]} {
                incr flops
            }
        }
    }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set blocked 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set x1 [expr {max([$box xMin], [$core xMin])}]
        set y1 [expr {max([$box yMin], [$core yMin])}]
        set x2 [expr {min([$box xMax], [$core xMax])}]
        set y2 [expr {min([$box yMax], [$core yMax])}]
        if {$x2 > $x1 && $y2 > $y1} {
            set blocked [expr {$blocked + ($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
        }
    }
    set handle [open $report w]
    puts $handle [format "%-28s %12.2f x %.2f" die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $handle [format "%-28s %12d" cells $cells]
    puts $handle [format "%-28s %12d" flops $flops]
    puts $handle [format "%-28s %12.0f" cell_area_um2 $cell_area]
    puts $handle [format "%-28s %12.0f" macro_area_um2 $macro_area]
    puts $handle [format "%-28s %12.0f" free_core_area_um2 [expr {$core_area - $blocked}]]
    puts $handle [format "%-28s %12.2f" utilization_pct [expr {100 * ($cell_area + $macro_area) / ($core_area - $blocked)}]]
    close $handle
    puts [exec cat $report]
}
