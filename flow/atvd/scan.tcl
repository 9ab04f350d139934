# ------------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching of atvd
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
flow::report_area $report_dir/3_scan_area_before.txt

# ==============================================================================
# Clock domain of every flop
# ==============================================================================
# The clock nets are walked from their ports through buffers and the clock
# gate, before the tree exists.
set scan_clocks {dsp clk_dsp adc clk_adc vid clk_vid aud clk_aud}

array set domain_of {}
foreach {domain port} $scan_clocks {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[dict exists $scan_twin [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    set domain_of([$inst getName]) $domain
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# ==============================================================================
# Flops kept off the chains
# ==============================================================================
# The regional clk_dsp reset copies, the chip-reset copies and every reset
# synchronizer drive reset trees. A zero shifted through one would clear the
# chains behind it, so they keep their plain flops.
set unscanned_patterns {
    u_reset.region_copy*
    u_reset.reg_copy*
    u_reset.keep_copy*
    u_reset.fifo_copy*
    u_reset.u_*_sync.stage*
}

# A chain must not end on the first stage of a synchronizer. Names are
# matched without the escapes that the netlist puts before brackets.
set first_stage_pattern {*sync.stage\[0\]*}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set scan_flops  {}
set kept_flops  {}
set unclocked   {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set name [$inst getName]
    set kept 0
    foreach pattern $unscanned_patterns {
        if {[string match $pattern [plain_name $inst]]} {
            set kept 1
            break
        }
    }
    if {$kept} {
        lappend kept_flops $name
    } elseif {![info exists domain_of($name)]} {
        lappend unclocked $name
    } else {
        lappend scan_flops $inst
    }
}
if {[llength $unclocked]} {
    error "flops reached by no clock port: [llength $unclocked], first [lrange $unclocked 0 4]"
}
if {[llength $kept_flops] != 27} {
    error "expected 27 reset copies and synchronizer stages off the chains, found [llength $kept_flops]"
}

# ==============================================================================
# Swap to scan flops
# ==============================================================================
# dbInst swapMaster needs equal pin lists, so each flop is rebuilt under its
# own name, centred on its old place, and legalized below.
set swapped {}
foreach inst $scan_flops {
    set name      [$inst getName]
    set twin      [[ord::get_db] findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set old_width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set orient    [$inst getOrient]
    set pins      {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set site_width [expr {round(0.48 * $dbu)}]
    set shift [expr {(([$twin getWidth] - $old_width) / 2 / $site_width) * $site_width}]
    set flop [odb::dbInst_create $block $twin $name]
    $flop setOrient $orient
    $flop setLocation [expr {$x - $shift}] $y
    $flop setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    lappend swapped $flop
}

# ==============================================================================
# Chain order
# ==============================================================================
# Flops are taken in bands across the die, reversing direction in every band.
set scan_band 30.0

proc serpentine {flops band descending} {
    global dbu
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        if {$descending} {
            set row [expr {-$row}]
        }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc x_of {flop} {
    return [lindex [$flop getLocation] 0]
}

set flops_of(dsp) {}
set flops_of(adc) {}
set flops_of(vid) {}
set flops_of(aud) {}
foreach flop $swapped {
    lappend flops_of($domain_of([$flop getName])) $flop
}

# clk_dsp is cut into eight strips of equal count across the die. Each chain
# runs south down the west half of its strip and back north up the east half,
# so that both of its ends lie near the north pins.
set dsp_chains 8
set by_x {}
foreach flop $flops_of(dsp) {
    lappend by_x [list [x_of $flop] $flop]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set count [llength $by_x]
set chains {}
for {set strip 0} {$strip < $dsp_chains} {incr strip} {
    set first [expr {$strip * $count / $dsp_chains}]
    set last  [expr {($strip + 1) * $count / $dsp_chains - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    set down [serpentine [lrange $members 0 [expr {$half - 1}]] $scan_band 1]
    set up   [serpentine [lrange $members $half end] $scan_band 0]
    lappend chains [list dsp "scan_in_dsp\[$strip\]" "scan_out_dsp\[$strip\]" [concat $down $up]]
}

# The other domains have one chain each, from north to south.
foreach domain {adc vid aud} {
    lappend chains [list $domain scan_in_$domain scan_out_$domain [serpentine $flops_of($domain) $scan_band 1]]
}

# ==============================================================================
# Stitching
# ==============================================================================
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc port_buffer {name input output near} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lassign $near x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The scan outputs share the RTL's tie-low net, which each one leaves here.
set chain_report {}
foreach chain $chains {
    lassign $chain domain input_name output_name flops
    if {![llength $flops]} {
        error "chain $output_name has no flops"
    }

    # Move a synchronizer's first stage away from the chain's end.
    for {set tail [expr {[llength $flops] - 1}]} {$tail >= 0} {incr tail -1} {
        if {![string match $first_stage_pattern [plain_name [lindex $flops $tail]]]} break
    }
    if {$tail < 0} {
        error "chain $output_name holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

    set input_port  [$block findBTerm $input_name]
    set output_port [$block findBTerm $output_name]
    set input_base  [string map {"\[" _ "\]" ""} $input_name]
    set output_base [string map {"\[" _ "\]" ""} $output_name]
    set input_net   [$input_port getNet]
    set chain_net   [odb::dbNet_create $block ${input_base}_chain]
    port_buffer ${input_base}_buffer $input_net $chain_net [[lindex $flops 0] getLocation]

    foreach flop $flops {
        [$flop findITerm SCD] connect $chain_net
        [$flop findITerm SCE] connect $scan_enable
        set chain_net [[$flop findITerm Q] getNet]
    }

    set tie_net [$output_port getNet]
    $output_port disconnect
    if {[$tie_net getName] eq $output_name} {
        $tie_net rename ${output_base}_tie
    }
    set output_net [odb::dbNet_create $block $output_name]
    $output_port connect $output_net
    port_buffer ${output_base}_buffer $chain_net $output_net [[lindex $flops end] getLocation]

    lappend chain_report [list $output_name $domain [llength $flops] \
                              [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set order($output_name) [lmap flop $flops {$flop getName}]
}

# ==============================================================================
# Legalization and repair
# ==============================================================================
# The tie nets are split as well, since one tie-low cell drove every scan
# output and the memories' test inputs.
global_connect
detailed_placement
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$pin
}

# scan_en and test_mode are held by case analysis in the functional SDC, and
# the resizer leaves a constant net alone. Both are freed for the repair, so
# that scan_en's 11,000 loads and test_mode's bypass muxes get buffer trees
# within the fanout limit of 8, and held again for the reports.
set static_ports [get_ports {scan_en test_mode}]
unset_case_analysis $static_ports
set_false_path -from $static_ports

estimate_parasitics -placement
repair_design -match_cell_footprint
set_case_analysis 0 $static_ports
detailed_placement
global_connect
check_placement

# ==============================================================================
# Checks and reports
# ==============================================================================
set handle [open $report_dir/3_scan_chains.txt w]
puts $handle [format "%-18s %-7s %7s  %-60s %s" chain domain length first_flop last_flop]
foreach row $chain_report {
    puts $handle [format "%-18s %-7s %7d  %-60s %s" {*}$row]
}
puts $handle [format "%-18s %-7s %7d" off_chain - [llength $kept_flops]]
close $handle
puts [exec cat $report_dir/3_scan_chains.txt]

# Every flop of every chain in shift order, from scan input to scan output.
set handle [open $report_dir/3_scan_order.txt w]
foreach row $chain_report {
    set output_name [lindex $row 0]
    foreach name $order($output_name) {
        puts $handle "$output_name $name"
    }
}
foreach name $kept_flops {
    puts $handle "off_chain $name"
}
close $handle

estimate_parasitics -placement
flow::check_macros
flow::check_supplies

flow::report_area $report_dir/3_scan_area.txt
flow::report_timing $report_dir 3_scan

flow::save_stage $database
