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

# The ECO runs in three rounds. The first starts from the routed database and
# its extraction; the second from the first round's database and a fresh
# extraction of it; the third from the fanout stage's database, which splits
# the clock buffers after the second round, and its extraction. The repair
# sees no parasitics on the nets it changes (EST-0027): in run r13 the repair
# ended at +0.103 ns and sign-off read -0.009 ns once the changed nets had
# their routes, and in run r17 the second round ended at +0.119 ns and
# sign-off read -0.196 ns, behind size-1 and size-2 fan-out buffers that the
# second round had put on 130 to 140 fF of route. Each later round repairs
# whatever the round before lost on its routes, hold after the clock split
# included, and changes nothing where timing holds its margins.
set round        $::env(FLOW_ECO_ROUND)
set stage        $::env(FLOW_STAGE)
set previous_drc $::env(FLOW_PREVIOUS_DRC)
if {$round ni {1 2 3}} {
    error "eco: FLOW_ECO_ROUND is $round, not 1, 2 or 3"
}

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
flow::report_timing $report_dir ${stage}_before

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
# router takes it again from the incremental guides. So does every net whose
# pins changed without a cell of its own changing: a removed buffer leaves
# its loads on its input net.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc unroute_changed {before} {
    set touched [dict create]
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before cell [$inst getName]] && [dict get $before cell [$inst getName]] eq $state} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    set rewired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before net $name] && [dict get $before net $name] eq [net_pins $net]} continue
        if {![dict exists $touched $name]} {
            incr rewired
        }
        dict set touched $name $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set ::rerouted [dict values $touched]
    puts "eco: $changed cells new, resized or moved, $rewired further nets with changed pins,\
          [dict size $touched] nets rerouted"
    return [expr {$changed + $rewired}]
}

proc placement_state {} {
    set state [dict create cell {} net {}]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state cell [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set state net [$net getName] [net_pins $net]
    }
    return $state
}

# ==============================================================================
# Rebuffer chains
# ==============================================================================
# Setup repair in the earlier stages can string size-1 rebuffer cells in
# series, each driving only the next. In run r13 21 of them stood between the
# NCO's cosine[3] and the mixer (2.2 ns of the path) and the path missed
# setup by 0.009 ns at sign-off. A chain is pure delay, so its cells are
# removed ahead of the repair, which buffers the nets again where they need
# it. Single rebuffer cells, which split a net's loads, stay.
proc is_rebuffer {inst} {
    expr {[string match rebuffer* [$inst getName]]
          && [[$inst getMaster] getType] eq "CORE"
          && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

# The one cell that a buffer drives, or NULL
proc single_load {inst} {
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
        return [[lindex $loads 0] getInst]
    }
    return NULL
}

proc rebuffer_chain_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_rebuffer $inst]} continue
        set load   [single_load $inst]
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set after  [expr {$load ne "NULL" && [is_rebuffer $load]}]
        set behind [expr {$driver ne "NULL" && [is_rebuffer [$driver getInst]]
                          && [single_load [$driver getInst]] eq $inst}]
        if {$after || $behind} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# The chains are taken out by hand with the incremental global route open.
# remove_buffers stops the session there (GRT-0703: the input net's route
# misses the loads it takes over). Run ahead of the incremental route, the
# removal left the input net's old guides in place, which missed a load that
# it took over (seen on run r13's database). Each cell's loads move to its
# input net, and the cell and its output net go; a cell that drives a port
# stays.
proc unbuffer {inst} {
    set in_net     [[$inst findITerm A] getNet]
    set out_iterm  [$inst findITerm X]
    set out_net    [$out_iterm getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
        puts "eco: [$inst getName] stays, as it drives a port or lacks a net"
        return
    }
    foreach iterm [$out_net getITerms] {
        if {$iterm eq $out_iterm} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

proc remove_rebuffer_chains {} {
    set names [rebuffer_chain_cells]
    puts "eco: rebuffer cells in chains: [llength $names]"
    foreach name $names {
        unbuffer [[ord::get_db_block] findInst $name]
    }
}

proc guide_boxes {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $boxes]
}

# Every net that lost its wires needs guides from the incremental route, or
# the detailed route leaves it open. Pins just outside their guides are
# counted only: the router covers them, as in run r13's ECO (LVS passed).
proc check_guides {nets} {
    set failed 0
    set outside 0
    foreach net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set boxes [guide_boxes $net]
        if {![llength $boxes]} {
            puts "eco: [$net getName] has no global route guide"
            incr failed
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            set reached 0
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                incr outside
            }
        }
    }
    puts "eco: [llength $nets] rerouted nets, $outside pins outside their guides"
    if {$failed} {
        error "eco: $failed rerouted nets have no guide"
    }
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
remove_rebuffer_chains
upsize_sram_drivers $sram_pin_slew_limit pin
upsize_scan_reset $scan_reset_bound $scan_reset_margin

# Every data port gets a buffer of its own, so that the block's ports see one
# known load and driver. The clock ports already drive their root buffers.
# The later rounds find them buffered.
if {$round == 1} {
    buffer_ports -inputs -outputs
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
detailed_placement

set changed [unroute_changed $before]
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
check_guides $::rerouted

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
    check_guides $::rerouted
}

# ==============================================================================
# Detailed route of the changed nets
# ==============================================================================
# The router's report of the last pass is the stage's, so the report of the
# stage before is copied when nothing changed.
#
# A rerouted net can break the antenna rules again after its diode, so the
# repair runs up to three rounds, as long as violations are left.
set drc_report $report_dir/${stage}_drc.rpt
if {$changed} {
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    for {set round 1} {$round <= 3 && ![catch {check_antennas} violations] && $violations} {incr round} {
        if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20]} {
            break
        }
        detailed_route -output_drc $drc_report -verbose 1
    }
} else {
    file copy -force $previous_drc $drc_report
}

global_connect
check_placement
flow::save_stage $database
