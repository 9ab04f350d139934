# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed atvd against its floorplan and scan targets
# ------------------------------------------------------------------------------
set script_dir [file dirname [info script]]
source $script_dir/../flow/atvd/setup.tcl
source $script_dir/../flow/lib/stage.tcl

# ==============================================================================
# Targets
# ==============================================================================
# The outline was sized for 52% at RTL freeze and is frozen since. The
# planned size of release 1.3 gives 56% on it (specification, section 7.1).
set target_utilization   0.56
set utilization_margin   0.03
set target_aspect        1.6
set aspect_margin        0.01
set target_die           {2642.88 1651.86}
set target_keepout_x     0.25
set target_keepout_y     [expr {1.0 / 3.0}]
set target_channel       40.0
set signal_top_layer     TopMetal1
set supply_top_layer     TopMetal2
set lower_layers         {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Each SRAM role: instance pattern, orientation, pin edge, and the corner or
# edge of the die that it sits against.
set macro_plan {
    u_adc_fifo.*u_macro                 MX north west-above-keepout
    u_synctip_store.*u_ram0.*u_macro    R0 south north-west-half
    u_synctip_store.*u_ram1.*u_macro    R0 south north-west-half
    u_aud_fifo.*u_macro                 R0 south north-east
    u_sound.*u_delay0.*u_macro          MX north south-east-of-keepout
    u_sound.*u_delay1.*u_macro          MX north south-east-of-keepout
    u_cvbs_fifo.*u_macro                MX north south-east
}

# Port groups and the side each must stand on.
set pin_plan {
    west-above-keepout {adc_* clk_adc agc_* scan_in_adc scan_out_adc}
    north              {reg_* rst_n valid_* clk_dsp test_mode scan_en scan_in_dsp* scan_out_dsp*}
    east-lower         {cvbs_* clk_vid scan_in_vid scan_out_vid}
    east-upper         {aud_* clk_aud scan_in_aud scan_out_aud}
}

set pre_scan [expr {[info exists ::env(CHECK_PRE_SCAN)] && $::env(CHECK_PRE_SCAN) eq "1"}]

# ==============================================================================
# Results
# ==============================================================================
set passed 0
set failed 0
proc result {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-22s %s" $item $detail]
    } else {
        incr failed
        puts [format "FAIL  %-22s %s" $item $detail]
    }
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc microns {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

lassign [microns [$block getDieArea]]  die_x1 die_y1 die_x2 die_y2
lassign [microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set keepout [list $die_x1 $die_y1 [expr {$die_x1 + $target_keepout_x * $die_width}] \
                                  [expr {$die_y1 + $target_keepout_y * $die_height}]]
lassign $keepout - - keepout_x2 keepout_y2

# ==============================================================================
# Outline
# ==============================================================================
set aspect [expr {$die_width / $die_height}]
result aspect [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
    [format "%.1f x %.1f um, %.3f:1" $die_width $die_height $aspect]
lassign $target_die target_width target_height
result outline [expr {abs($die_width - $target_width) < 0.005 && abs($die_height - $target_height) < 0.005}] \
    [format "die %.2f x %.2f um (fixed at RTL freeze: %.2f x %.2f)" $die_width $die_height $target_width $target_height]

# ==============================================================================
# Keep-out
# ==============================================================================
set blocked 0
foreach blockage [$block getBlockages] {
    lassign [microns [$blockage getBBox]] x1 y1 x2 y2
    if {$x1 <= $die_x1 && $y1 <= $die_y1 && $x2 >= $keepout_x2 - 0.5 && $y2 >= $keepout_y2 - 3.78} {
        set blocked 1
    }
}
result keepout-blockage $blocked [format "placement blockage over %.1f x %.1f um" $keepout_x2 $keepout_y2]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [microns [$inst getBBox]] $keepout]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [microns [$row getBBox]] $keepout]} {
        lappend intruders "row [$row getName]"
    }
}
result keepout-empty [expr {![llength $intruders]}] \
    "[llength $intruders] cells or rows inside [join [lrange $intruders 0 2] {, }]"

set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [microns $box] x1 y1 x2 y2
    if {$x1 <= $die_x1 && $y1 <= $die_y1 && $x2 >= $keepout_x2 - 0.5 && $y2 >= $keepout_y2 - 3.78} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer $lower_layers {
    if {$layer ni $covered} {
        lappend missing $layer
    }
}
result keepout-obstructions [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "missing on [join $missing]" : "on [join $lower_layers]"}]

set low_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [expr {[$sbox isVia] ? "via" : [[$sbox getTechLayer] getName]}]
            if {$layer ne $supply_top_layer && [overlaps [microns $sbox] $keepout]} {
                incr low_shapes
            }
        }
    }
}
result keepout-grid [expr {$low_shapes == 0}] "$low_shapes supply shapes below $supply_top_layer inside"

# ==============================================================================
# Utilization
# ==============================================================================
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    }
    if {[dict exists $scan_twin $name]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin $name]]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}
set free_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)
    - ($keepout_x2 - $core_x1) * ($keepout_y2 - $core_y1)}]
if {$scan_flops} {
    set counted [expr {$cell_area + $macro_area}]
    set basis "scan-inserted cells"
} else {
    set counted [expr {$cell_area + $scan_growth + $macro_area}]
    set basis [format "with %.0f um2 of scan growth estimated" $scan_growth]
}
set utilization_now [expr {$counted / $free_area}]
result utilization [expr {abs($utilization_now - $target_utilization) <= $utilization_margin}] \
    [format "%.1f%% outside the keep-out (target %.0f%% +- %.0f), %s" [expr {100 * $utilization_now}] \
         [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}] $basis]

# ==============================================================================
# Macros
# ==============================================================================
set placed_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend placed_macros $inst
    }
}
result macro-count [expr {[llength $placed_macros] == 7}] "[llength $placed_macros] SRAM macros"

proc pin_edge {inst} {
    set box [microns [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [microns [$iterm getBBox]] px1 py1 px2 py2
        if {$py1 - $y1 < 1.0} {
            dict incr edges south
        } elseif {$y2 - $py2 < 1.0} {
            dict incr edges north
        } elseif {$px1 - $x1 < 1.0} {
            dict incr edges west
        } elseif {$x2 - $px2 < 1.0} {
            dict incr edges east
        } else {
            dict incr edges inside
        }
    }
    return $edges
}

proc channel_box {box edge depth} {
    lassign $box x1 y1 x2 y2
    switch $edge {
        north { return [list $x1 $y2 $x2 [expr {$y2 + $depth}]] }
        south { return [list $x1 [expr {$y1 - $depth}] $x2 $y1] }
        east  { return [list $x2 $y1 [expr {$x2 + $depth}] $y2] }
        west  { return [list [expr {$x1 - $depth}] $y1 $x1 $y2] }
    }
}

proc in_region {box region} {
    global core_x1 core_y1 core_x2 core_y2 die_width keepout_x2 keepout_y2
    lassign $box x1 y1 x2 y2
    set near 50.0
    switch $region {
        west-above-keepout {
            return [expr {$x1 - $core_x1 <= $near && $y1 >= $keepout_y2 && $y1 - $keepout_y2 <= $near}]
        }
        north-west-half {
            return [expr {$core_y2 - $y2 <= $near && $x2 <= $die_width / 2}]
        }
        north-east {
            return [expr {$core_y2 - $y2 <= $near && $core_x2 - $x2 <= $near}]
        }
        south-east-of-keepout {
            return [expr {$y1 - $core_y1 <= $near && $x1 >= $keepout_x2}]
        }
        south-east {
            return [expr {$y1 - $core_y1 <= $near && $core_x2 - $x2 <= $near}]
        }
    }
    error "unknown region $region"
}

foreach {pattern orientation edge region} $macro_plan {
    set found {}
    foreach inst $placed_macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        result macro:$pattern 0 "[llength $found] instances match"
        continue
    }
    set inst [lindex $found 0]
    set box [microns [$inst getBBox]]
    set edges [pin_edge $inst]
    set facing [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]

    set channel [channel_box $box $edge $target_channel]
    set blocked {}
    lassign $channel cx1 cy1 cx2 cy2
    if {$cx1 < $core_x1 || $cy1 < $core_y1 || $cx2 > $core_x2 || $cy2 > $core_y2} {
        lappend blocked "core edge"
    }
    if {[overlaps $channel $keepout]} {
        lappend blocked keep-out
    }
    foreach other $placed_macros {
        if {$other ne $inst && [overlaps $channel [microns [$other getBBox]]]} {
            lappend blocked [$other getName]
        }
    }

    set name [$inst getName]
    result macro-orientation [expr {[$inst getOrient] eq $orientation}] "$name [$inst getOrient], planned $orientation"
    result macro-pins [expr {$facing eq $edge && [dict size $edges] == 1}] "$name pins $edges, planned $edge"
    result macro-channel [expr {![llength $blocked]}] \
        "$name [format %.0f $target_channel] um before its pin edge, blocked by: [expr {[llength $blocked] ? [join $blocked {, }] : "nothing"}]"
    result macro-region [in_region $box $region] "$name at [lmap value $box {format %.1f $value}], planned $region"
}

# ==============================================================================
# Pins
# ==============================================================================
proc pin_side {bterm} {
    global die_x1 die_y1 die_x2 die_y2 die_height keepout_y2
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [microns $box] x1 y1 x2 y2
            set y [expr {($y1 + $y2) / 2}]
            if {$x1 - $die_x1 < 0.01 && $y > $keepout_y2} {
                lappend sides west-above-keepout
            } elseif {$die_y2 - $y2 < 0.01} {
                lappend sides north
            } elseif {$die_x2 - $x2 < 0.01 && $y < $die_height / 2} {
                lappend sides east-lower
            } elseif {$die_x2 - $x2 < 0.01} {
                lappend sides east-upper
            } else {
                lappend sides elsewhere
            }
        }
    }
    return [lsort -unique $sides]
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {planned patterns} $pin_plan {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $planned
                break
            }
        }
        if {$side ne ""} break
    }
    incr checked
    set actual [pin_side $bterm]
    if {$side eq "" || $actual ne [list $side]} {
        lappend misplaced "$name on {$actual}, planned {$side}"
    }
}
result pin-sides [expr {![llength $misplaced]}] \
    "$checked signal pins, [llength $misplaced] off their side [join [lrange $misplaced 0 2] {, }]"

set supply_pins 0
set supply_off {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend supply_off "$name has no pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr supply_pins
            lassign [microns $box] x1 y1 x2 y2
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_top_layer || ($x1 - $die_x1 > 0.01 && $die_x2 - $x2 > 0.01)} {
                lappend supply_off "$name on $layer at [format %.1f,%.1f $x1 $y1]"
            }
        }
    }
}
result supply-pins [expr {$supply_pins && ![llength $supply_off]}] \
    "$supply_pins pins, [llength $supply_off] off the $supply_top_layer strap ends on the east and west edges [join [lrange $supply_off 0 2] {, }]"

# ==============================================================================
# Routing layers
# ==============================================================================
lassign [split $signal_layers -] - top_signal
result signal-layer-setting [expr {$top_signal eq $signal_top_layer}] "flow signal layers $signal_layers"

set top_number [[$tech findLayer $signal_top_layer] getRoutingLevel]
set high_signal {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_number} {
                lappend high_signal [$net getName]
                break
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
                    lappend high_signal [$bterm getName]
                }
            }
        }
    }
}
set supply_layer [$tech findLayer $supply_top_layer]
set foreign 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $supply_layer} {
                incr foreign
            }
        }
    }
}
result signal-layers [expr {![llength $high_signal] && !$foreign}] \
    "[llength $high_signal] signal nets or pins above $signal_top_layer, $foreign signal shapes on $supply_top_layer"

# ==============================================================================
# Scan chains
# ==============================================================================
# A chain is followed from its scan input through the scan data pins (SCD)
# to a scan output, and every flop on it must take its clock from one port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set iterm $input
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Buffers and delay cells on a chain (port buffers, hold repair) are passed
# through: the search from a net stops at the first scan data pin or scan
# output. The last flop of a chain can also drive a functional output, which
# is passed over.
proc next_on_chain {net} {
    set pending [list $net]
    for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
        set following {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop [$iterm getInst]]
                }
            }
            set ends [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" && [string match scan_out_* [$bterm getName]] ? [$bterm getName] : [continue]}}]
            if {[llength $ends]} {
                return [list port $ends]
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
                set output [[$iterm getInst] findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend following [$output getNet]
                }
            }
        }
        set pending $following
    }
    return [list none {}]
}

proc follow_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set domains {}
    set length 0
    while {$length < 100000} {
        if {$net eq "NULL"} {
            return [list $length $domains "an open net"]
        }
        lassign [next_on_chain $net] kind next
        if {$kind eq "port"} {
            return [list $length $domains [join $next]]
        }
        if {$kind eq "none"} {
            return [list $length $domains "no scan output"]
        }
        incr length
        set clock [clock_source [$next findITerm CLK]]
        if {$clock ni $domains} {
            lappend domains $clock
        }
        set net [[$next findITerm Q] getNet]
    }
    return [list $length $domains "a loop"]
}

set chain_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in_* [$bterm getName]]} {
        lappend chain_inputs [$bterm getName]
    }
}
if {!$scan_flops} {
    if {$pre_scan} {
        puts [format "SKIP  %-22s %s" scan-chains "no scan flops yet; skipped by CHECK_PRE_SCAN=1"]
    } else {
        result scan-chains 0 "no scan flops: chains do not exist yet (CHECK_PRE_SCAN=1 skips this item)"
    }
} else {
    foreach port [lsort -dictionary $chain_inputs] {
        lassign [follow_chain $port] length domains end
        set domain [string map {scan_in_ clk_} [regsub {\[.*} $port ""]]
        result scan-chain [expr {$length > 0 && $domains eq [list $domain] && [string match scan_out_* $end]}] \
            "$port: $length flops on {$domains}, ends at $end"
    }
}

# ==============================================================================
# Summary
# ==============================================================================
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
