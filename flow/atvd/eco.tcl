# ------------------------------------------------------------------------------
# eco.tcl
# Repair of the routed atvd on extracted parasitics
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/parasitics.tcl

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

# The scan ports' functional budgets come next, so that the paths from
# scan_in ports to their first flops get hold repair too. In run r07 one
# such path, which no earlier stage times, ended at +0.002 ns at the fast
# corner.
flow::read_constraints $::env(FLOW_SCAN_PORT_SDC)

# scan_en stays free, as in the clock and route stages, so that shift paths
# keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ==============================================================================
# Extracted parasitics
# ==============================================================================
# Each corner reads a copy of the nominal SPEF with the sign-off's RC.
source [file dirname [info script]]/net_names.tcl
foreach corner {slow fast} {
    set corner_spef [file rootname $::env(FLOW_SPEF)]_$corner.spef
    flow::corner_spef $::env(FLOW_SPEF) $corner $corner_spef
    read_spef -corner $corner $corner_spef
}
flow::report_timing $report_dir 5_eco_before

# ==============================================================================
# Repair margins
# ==============================================================================
# The SRAM inputs missed hold by up to 0.23 ns once the clock wires were
# extracted, where placement parasitics had shown them met, so hold is
# repaired here. Setup is repaired here too, because the slow corner's RC
# cost a path of the estimator 0.62 ns in run r12, which the nominal SPEF
# had shown met. The margins cover the detailed route of the changed nets.
set setup_margin 0.10
set hold_margin  0.05
set slew_margin  20
set cap_margin   20

# Every net of a new, resized or moved cell loses its wires, so that the
# router takes it again from the incremental guides.
proc unroute_changed {before} {
    set touched [dict create]
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
    return $changed
}

proc placement_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# ==============================================================================
# SRAM input drivers
# ==============================================================================
# The SRAMs' input slew limit at the slow corner (0.595 ns) is tighter than
# the one the repair below sees. In run r07 six data inputs of the sync-tip
# store extracted at up to 0.87 ns, each behind a size-1 buffer that the
# repair had added on a 400 um net it saw without wire. In run r08b the audio
# FIFO's A_MEN and A_WEN read 0.606 ns behind a size-1 NOR gate, on a net
# that the ECO never touched. So a driver takes the next drive strength of
# its own function twice over: first where the extracted slew at an SRAM pin
# reads over 0.40 ns, ahead of the repair, and again once the repaired nets
# have a global route, where a new or changed driver's own output slew reads
# over 0.20 ns. With both corners loaded the slews read low (A_MEN 0.50 ns
# here against 0.58 ns at the slow corner alone), hence the margins.
set sram_pin_slew_limit 0.40
set driver_slew_limit   0.20

# The next larger cell of the same function, or "" where there is none.
proc next_drive {master_name} {
    global dont_use_cells
    if {![regexp {^(.+)_([0-9]+)$} $master_name -> function size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {$name in $dont_use_cells} continue
            if {![regexp {^(.+)_([0-9]+)$} $name -> other other_size]} continue
            if {$other ne $function || $other_size <= $size} continue
            if {$best eq "" || $other_size < $best_size} {
                set best $name
                set best_size $other_size
            }
        }
    }
    return $best
}

# Drivers of SRAM inputs whose slew at the SRAM pin (side pin) or at their
# own output (side driver) is over the limit, each with its next size.
proc slow_sram_drivers {slew_limit side} {
    set drivers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver_inst [$driver getInst]
            if {[[$driver_inst getMaster] isBlock]} continue
            set sram_pin [$inst getName]/[[$iterm getMTerm] getName]
            if {$side eq "pin"} {
                set pin [get_pins $sram_pin]
            } else {
                set pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
            }
            if {[get_property $pin slew_max] <= $slew_limit} continue
            set bigger [next_drive [[$driver_inst getMaster] getName]]
            if {$bigger eq ""} {
                puts "eco: [$driver_inst getName] drives $sram_pin and has no larger size"
                continue
            }
            dict set drivers [$driver_inst getName] $bigger
        }
    }
    return $drivers
}

proc upsize_sram_drivers {slew_limit side} {
    set drivers [slow_sram_drivers $slew_limit $side]
    puts "eco: SRAM input drivers over $slew_limit ns at the $side: [dict size $drivers]"
    for {set round 0} {$round < 3 && [dict size $drivers]} {incr round} {
        dict for {name master} $drivers {
            puts "eco: $name from [get_property [get_cells $name] ref_name] to $master"
            replace_cell [get_cells $name] $master
        }
        set drivers [slow_sram_drivers $slew_limit $side]
    }
}

# ==============================================================================
# Scan-mode reset paths
# ==============================================================================
# With test_mode set, rst_n reaches every reset pin through the synchronizers'
# bypass gates within one clk_dsp period (the scan SDC's max-delay), a mode
# that no stage repairs. In run r11 that bound missed by 0.14 ns on 38 pins of
# the sound path, behind size-1 gates and buffers with 100 to 190 fF each. So
# every gate on a scan-mode rst_n path with less than the margin takes the
# next drive strength of its function, for up to three rounds, ahead of the
# repair, on the extracted parasitics. The margin covers the slow corner's
# RC, which this stage reads as nominal, and the fan-out buffers that the
# repair adds on these paths, whose new nets have no parasitics here. On the
# routed database of that run the worst of these paths read +1.09 ns ahead
# of the repair, and the sign-off read -0.14 ns once the repair had added
# its buffers. With 2.00 ns one round upsized 232 gates and left +3.32 ns.
package require json
set scan_reset_bound  8.695
set scan_reset_margin 2.00

proc scan_reset_gates {bound margin} {
    set_case_analysis 1 [get_ports test_mode]
    set_max_delay $bound -ignore_clock_latency -from [get_ports rst_n]
    sta::redirect_string_begin
    report_checks -format json -from [get_ports rst_n] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin
    set text [sta::redirect_string_end]
    unset_path_exceptions -from [get_ports rst_n]
    set_case_analysis 0 [get_ports test_mode]

    set gates [dict create]
    set start [string first "\{\"checks\"" $text]
    if {$start < 0} {
        return $gates
    }
    foreach path [dict get [json::json2dict [string range $text $start end]] checks] {
        foreach point [dict get $path source_path] {
            set slash [string last / [dict get $point pin]]
            if {$slash < 0} continue
            set name [string range [dict get $point pin] 0 [expr {$slash - 1}]]
            set inst [[ord::get_db_block] findInst $name]

            # Flop names keep escaped brackets in the database, and flops stay
            if {$inst eq "NULL"} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set bigger [next_drive [$master getName]]
            if {$bigger ne ""} {
                dict set gates $name $bigger
            }
        }
    }
    return $gates
}

proc upsize_scan_reset {bound margin} {
    for {set round 0} {$round < 3} {incr round} {
        set gates [scan_reset_gates $bound $margin]
        puts "eco: scan-mode rst_n gates under $margin ns of slack: [dict size $gates]"
        if {![dict size $gates]} break
        dict for {name master} $gates {
            puts "eco: $name from [get_property [get_cells $name] ref_name] to $master"
            replace_cell [get_cells $name] $master
        }
    }
}

# ==============================================================================
# Electrical and hold repair
# ==============================================================================
set before [placement_state]

global_route -start_incremental
upsize_sram_drivers $sram_pin_slew_limit pin
upsize_scan_reset $scan_reset_bound $scan_reset_margin

# Every data port gets a buffer of its own, so that the block's ports see one
# known load and driver. The clock ports already drive their root buffers.
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
detailed_placement

set changed [unroute_changed $before]
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# ==============================================================================
# Drivers of the repaired nets
# ==============================================================================
# The few cells resized here are not repaired for hold again, since hold
# repair on a resized net stops the session (EST-0104). Sign-off times them.
estimate_parasitics -global_routing
if {[dict size [slow_sram_drivers $driver_slew_limit driver]]} {
    set before [placement_state]
    global_route -start_incremental
    upsize_sram_drivers $driver_slew_limit driver
    detailed_placement
    incr changed [unroute_changed $before]
    global_route -end_incremental
}

# ==============================================================================
# Detailed route of the changed nets
# ==============================================================================
# The router's report of the last pass is the stage's, so the route stage's
# is copied when nothing changed.
#
# A rerouted net can break the antenna rules again after its diode, so the
# repair runs up to three rounds, as long as violations are left.
set drc_report $report_dir/5_eco_drc.rpt
if {$changed} {
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    for {set round 1} {$round <= 3 && ![catch {check_antennas} violations] && $violations} {incr round} {
        if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20]} {
            break
        }
        detailed_route -output_drc $drc_report -verbose 1
    }
} else {
    file copy -force $report_dir/5_route_drc.rpt $drc_report
}

global_connect
check_placement
flow::save_stage $database
