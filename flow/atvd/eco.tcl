# ------------------------------------------------------------------------------
# eco.tcl
# Repair of the routed atvd on extracted parasitics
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

# scan_en stays free, as in the clock and route stages, so that shift paths
# keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ==============================================================================
# Extracted parasitics
# ==============================================================================
# The kit's rules have one nominal model, so both corners read the same SPEF.
source [file dirname [info script]]/net_names.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
flow::report_timing $report_dir 5_eco_before

# ==============================================================================
# Electrical and hold repair
# ==============================================================================
# The SRAM inputs missed hold by up to 0.23 ns once the clock wires were
# extracted, where placement parasitics had shown them met, so hold is
# repaired here. The margins cover the sign-off corners' RC, which is the
# nominal extraction scaled by 1.12.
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

set before [placement_state]

global_route -start_incremental

# Every data port gets a buffer of its own, so that the block's ports see one
# known load and driver. The clock ports already drive their root buffers.
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
detailed_placement

set changed [unroute_changed $before]
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# ==============================================================================
# SRAM input drivers
# ==============================================================================
# In run r07 four SRAM data inputs extracted at up to 0.87 ns against the
# macros' 0.595 ns limit. Each was driven by a size-1 buffer that the repair
# above had added, and whose 400 um net it saw without wire until the
# incremental route ended. Once every net has a global route, a buffer that
# drives an SRAM input is upsized until its own output slew reads below
# 0.20 ns, and its nets are routed again.
set upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
proc slow_sram_drivers {upsize} {
    set drivers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver_inst [$driver getInst]
            set master_name [[$driver_inst getMaster] getName]
            if {![dict exists $upsize $master_name]} continue
            set driver_pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
            if {[get_property $driver_pin slew_max] <= 0.20} continue
            dict set drivers [$driver_inst getName] [dict get $upsize $master_name]
        }
    }
    return $drivers
}

estimate_parasitics -global_routing
set drivers [slow_sram_drivers $upsize]
puts "SRAM input drivers to upsize: [dict size $drivers]"
if {[dict size $drivers]} {
    set before [placement_state]
    global_route -start_incremental
    for {set round 0} {$round < 3 && [dict size $drivers]} {incr round} {
        dict for {name master} $drivers {
            replace_cell [get_cells $name] $master
        }
        set drivers [slow_sram_drivers $upsize]
    }
    detailed_placement
    incr changed [unroute_changed $before]
    global_route -end_incremental
}

# ==============================================================================
# Detailed route of the changed nets
# ==============================================================================
# The router's report of the last pass is the stage's, so the route stage's
# is copied when nothing changed.
set drc_report $report_dir/5_eco_drc.rpt
if {$changed} {
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    if {![catch {check_antennas} violations] && $violations} {
        if {[repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20]} {
            detailed_route -output_drc $drc_report -verbose 1
        }
    }
} else {
    file copy -force $report_dir/5_route_drc.rpt $drc_report
}

global_connect
check_placement
flow::save_stage $database
