# ------------------------------------------------------------------------------
# views_readback.tcl
# Hand-off abstract, models, netlist and parasitics read back
# ------------------------------------------------------------------------------
set script_dir [file dirname [info script]]
source $script_dir/../flow/atvd/setup.tcl
source $script_dir/../flow/lib/stage.tcl
source $script_dir/../flow/lib/parasitics.tcl

foreach name {CHECK_VIEWS CHECK_PART CHECK_REPORT CHECK_PINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set views_dir $::env(CHECK_VIEWS)
set part      $::env(CHECK_PART)
set report    $::env(CHECK_REPORT)
set pin_table $::env(CHECK_PINS)
if {$part ni {abstract netlist parasitics}} {
    error "CHECK_PART must be abstract, netlist or parasitics, not $part"
}

# Port groups and the side each must stand on, from the floorplan.
set pin_plan {
    west-above-keepout {adc_* clk_adc agc_* scan_in_adc scan_out_adc}
    north              {reg_* rst_n valid_* clk_dsp test_mode scan_en scan_in_dsp* scan_out_dsp*}
    east-lower         {cvbs_* clk_vid scan_in_vid scan_out_vid}
    east-upper         {aud_* clk_aud scan_in_aud scan_out_aud}
}
set clock_ports {clk_dsp clk_adc clk_vid clk_aud}

# ==============================================================================
# Results
# ==============================================================================
set passed 0
set failed 0
set handle [open $report w]
proc result {item ok detail} {
    global passed failed handle
    set line [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    incr [expr {$ok ? "passed" : "failed"}]
    puts $handle $line
    puts $line
}

proc finish {} {
    global passed failed handle
    set line "$passed passed, $failed failed"
    puts $handle $line
    puts $line
    close $handle
    if {$failed || !$passed} {
        exit 1
    }
    exit 0
}

proc readable {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Bit names of a port list, without the bus names that stand beside them.
proc port_bits {names} {
    set bits {}
    foreach name $names {
        if {[lsearch -glob $names "$name\\\[*"] < 0} {
            lappend bits $name
        }
    }
    return [lsort $bits]
}

# ==============================================================================
# Corner parasitics
# ==============================================================================
# Each SPEF must carry the sign-off's RC of its corner in its unit lines. The
# timing sessions read the rest, with every loaded net required.
if {$part eq "parasitics"} {
    foreach corner {slow fast} {
        set spef [readable $views_dir/${design}_$corner.spef]
        set spef_handle [open $spef]
        set header {}
        for {set line_number 0} {$line_number < 40 && [gets $spef_handle line] >= 0} {incr line_number} {
            if {[regexp {^\*(SPEF|DESIGN|C_UNIT|R_UNIT)\s+(.*)$} $line -> key value]} {
                dict lappend header $key [string trim $value]
            }
        }
        close $spef_handle

        set expected [dict create \
            SPEF   {{"ieee 1481-1999"}} \
            DESIGN [list "\"$design\""] \
            C_UNIT [list "$flow::capacitance_scale($corner) PF"] \
            R_UNIT {{1 OHM}}]
        set wrong {}
        dict for {key value} $expected {
            set found [expr {[dict exists $header $key] ? [dict get $header $key] : {}}]
            if {$found ne $value} {
                lappend wrong "*$key [expr {[llength $found] ? [join $found {, }] : {missing}}], not [join $value]"
            }
        }
        result spef_rc_$corner [expr {![llength $wrong]}] \
            [expr {[llength $wrong] ? [join $wrong {; }] \
                   : "*C_UNIT $flow::capacitance_scale($corner) PF, *R_UNIT 1 OHM, design $design"}]
    }
    finish
}

# ==============================================================================
# Netlist and scan constraints
# ==============================================================================
# The netlist is linked with the kit's views, and the scan SDC is read on
# it with every pattern required to match. The functional SDC is read on the
# routed database by the timing sessions.
if {$part eq "netlist"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_liberty $cell_lib(slow)
    foreach lib $sram_lib(slow) {
        read_liberty $lib
    }
    read_verilog [readable $views_dir/$design.v]
    link_design $design

    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set macros [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
    result netlist_link [expr {$instances > 0 && $macros == 7}] \
        "$design linked, $instances instances, $macros SRAM macros"

    set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    set handle_pins [open [readable $pin_table]]
    set lef_ports {}
    foreach line [split [read -nonewline $handle_pins] \n] {
        lassign [split $line \t] name use
        if {$use eq "SIGNAL"} {
            lappend lef_ports $name
        }
    }
    close $handle_pins
    set lef_ports [lsort -unique $lef_ports]
    set only_netlist [lmap name $ports {expr {$name in $lef_ports ? [continue] : $name}}]
    set only_lef [lmap name $lef_ports {expr {$name in $ports ? [continue] : $name}}]
    result netlist_ports [expr {![llength $only_netlist] && ![llength $only_lef] && [llength $ports]}] \
        "[llength $ports] ports; only in the netlist: [lrange $only_netlist 0 4]; only in the LEF: [lrange $only_lef 0 4]"

    set sdc [readable $views_dir/${design}_scan.sdc]
    set source_handle [open $sdc]
    set text [read $source_handle]
    close $source_handle
    set leaks [regexp -all -inline -line {^[^#]*(?:\msource\M|at_mean_arrival|mean_clock_arrival|::).*$} $text]
    result scan_sdc_alone [expr {![llength $leaks]}] \
        [expr {[llength $leaks] ? "depends on the flow: [lindex $leaks 0]" : "no source, no tool variable"}]
    if {[catch {flow::read_constraints $sdc} message]} {
        result scan_sdc_read 0 [lindex [split $message \n] 0]
    } else {
        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        result scan_sdc_read [expr {$clocks eq [lsort $clock_ports]}] \
            "read on the netlist, every pattern matched, clocks $clocks"
    }
    finish
}

# ==============================================================================
# Abstract
# ==============================================================================
read_lef $tech_lef
read_lef [readable $views_dir/$design.lef]
set tech   [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$design.lef holds no macro $design"
}
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set width  [um [$master getWidth]]
set height [um [$master getHeight]]
result lef_outline [expr {[$master getType] eq "BLOCK" && abs($width - $die_width) < 0.001
                          && abs($height - $die_height) < 0.001}] \
    [format "%s, %.2f x %.2f um against %.2f x %.2f um" [$master getType] $width $height $die_width $die_height]

# Every pin shape is kept for the GDS check.
set table [open $pin_table w]
puts $table [join [list outline - - 0 0 $width $height] \t]
puts $table [join [list keepout - - 0 0 $keepout_right $keepout_top] \t]
puts $table [join [list rail - Metal1 0 0 0 $rail_width] \t]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[$tech findLayer TopMetal2] getRoutingLevel]} {
        puts $table [join [list below_top - [$layer getName] 0 0 0 0] \t]
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $table [join [list [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
        }
    }
}
close $table

# ==============================================================================
# Signal pins by side
# ==============================================================================
proc side_of {box} {
    global master
    if {[$box xMin] == 0} {
        return west
    } elseif {[$box xMax] == [$master getWidth]} {
        return east
    } elseif {[$box yMax] == [$master getHeight]} {
        return north
    } elseif {[$box yMin] == 0} {
        return south
    }
    return inside
}

set keepout_top_dbu [expr {round($keepout_top * $dbu)}]
set half_height     [expr {[$master getHeight] / 2}]
set signal_pins 0
foreach {group patterns} $pin_plan {
    set wrong {}
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} continue
        incr count
        set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
        if {![llength $boxes]} {
            lappend wrong "$name has no shape"
        }
        foreach box $boxes {
            set side [side_of $box]
            set layer [[$box getTechLayer] getName]
            switch $group {
                west-above-keepout {
                    set ok [expr {$side eq "west" && [$box yMin] >= $keepout_top_dbu && $layer eq $pin_layer_horizontal}]
                }
                north {
                    set ok [expr {$side eq "north" && $layer eq $pin_layer_vertical}]
                }
                east-lower {
                    set ok [expr {$side eq "east" && [$box yMax] <= $half_height && $layer eq $pin_layer_horizontal}]
                }
                east-upper {
                    set ok [expr {$side eq "east" && [$box yMin] >= $half_height && $layer eq $pin_layer_horizontal}]
                }
            }
            if {!$ok} {
                lappend wrong [format "%s on %s at %s %.2f %.2f" $name $layer $side [um [$box xMin]] [um [$box yMin]]]
            }
        }
    }
    incr signal_pins $count
    result pins_$group [expr {$count > 0 && ![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] of $count astray: [lrange $wrong 0 2]" : "$count pins"}]
}

set unplanned {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set member 0
    foreach {group patterns} $pin_plan {
        foreach pattern $patterns {
            if {[string match $pattern [$mterm getName]]} {
                set member 1
            }
        }
    }
    if {!$member} {
        lappend unplanned [$mterm getName]
    }
}
result pins_planned [expr {![llength $unplanned]}] \
    [expr {[llength $unplanned] ? "in no group: [lrange $unplanned 0 4]" : "$signal_pins signal pins, each in one group"}]

# ==============================================================================
# Supply pins
# ==============================================================================
# Each TopMetal2 strap ends in a pin at the west and at the east edge, and
# the VDD and VSS straps alternate at half the strap pitch.
set strap_ends {}
foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        result supply_$net 0 "no $type pin $net"
        continue
    }
    set wrong {}
    set west {}
    set east {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set side [side_of $box]
            set box_width [um [expr {[$box xMax] - [$box xMin]}]]
            set box_height [um [expr {[$box yMax] - [$box yMin]}]]
            if {$layer ne "TopMetal2" || $side ni {west east}
                || abs($box_width - $supply_pin_length) > 0.001 || abs($box_height - $tm2_width) > 0.001} {
                lappend wrong [format "%s %.2f x %.2f at %s" $layer $box_width $box_height $side]
                continue
            }
            lappend $side [um [$box yMin]]
        }
    }
    set west [lsort -real $west]
    set east [lsort -real $east]
    if {$west ne $east} {
        lappend wrong "west and east ends differ"
    }
    foreach y $west {
        lappend strap_ends [list $y $net]
    }
    result supply_$net [expr {[llength $west] > 1 && ![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] astray: [lrange $wrong 0 2]"
               : "[llength $west] straps, [expr {2 * [llength $west]}] pins on TopMetal2 at both ends"}]
}

set strap_ends [lsort -real -index 0 $strap_ends]
set wrong {}
for {set index 1} {$index < [llength $strap_ends]} {incr index} {
    lassign [lindex $strap_ends $index-1] y_before net_before
    lassign [lindex $strap_ends $index] y net
    if {$net eq $net_before || abs($y - $y_before - $tm2_pitch / 2.0) > 0.001} {
        lappend wrong [format "%s at %.2f after %s at %.2f" $net $y $net_before $y_before]
    }
}
result supply_alternation [expr {[llength $strap_ends] > 1 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[lrange $wrong 0 2]" : [format "VDD and VSS alternate every %.1f um" [expr {$tm2_pitch / 2.0}]]}]

# ==============================================================================
# Obstructions around the keep-out
# ==============================================================================
# Below TopMetal2 the keep-out must be open on every routing layer and every
# cut between two of them, for the chip's routing to the PLL, and the rest of
# the outline obstructed on each routing layer. TopMetal2 carries the straps
# across the keep-out and stays obstructed over the whole outline.
proc uncovered {box cover} {
    set open [list $box]
    foreach rect $cover {
        lassign $rect cx1 cy1 cx2 cy2
        set next {}
        foreach piece $open {
            lassign $piece x1 y1 x2 y2
            if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
                lappend next $piece
                continue
            }
            if {$cx1 > $x1} { lappend next [list $x1 $y1 $cx1 $y2] }
            if {$cx2 < $x2} { lappend next [list $cx2 $y1 $x2 $y2] }
            set mx1 [expr {max($x1, $cx1)}]
            set mx2 [expr {min($x2, $cx2)}]
            if {$cy1 > $y1} { lappend next [list $mx1 $y1 $mx2 $cy1] }
            if {$cy2 < $y2} { lappend next [list $mx1 $cy2 $mx2 $y2] }
        }
        set open $next
    }
    return $open
}

# Area in square microns, summed in database units
proc area_of {pieces} {
    global dbu
    set area 0
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    return [expr {$area / double($dbu * $dbu)}]
}

set top_level     [[$tech findLayer TopMetal2] getRoutingLevel]
set outline_box   [list 0 0 [$master getWidth] [$master getHeight]]
set keepout_box   [list 0 0 [expr {round($keepout_right * $dbu)}] $keepout_top_dbu]
set rest_boxes    [uncovered $outline_box [list $keepout_box]]
set layers_below  0
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} {
        set below [expr {[$layer getRoutingLevel] < $top_level}]
    } elseif {$type eq "CUT" && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getType] eq "ROUTING"
              && [$layer getUpperLayer] ne "NULL"} {
        set below [expr {[[$layer getUpperLayer] getRoutingLevel] < $top_level}]
    } else {
        continue
    }
    set cover {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $layer} {
            lappend cover [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        }
    }
    set name [$layer getName]

    if {$below} {
        set free [uncovered $keepout_box $cover]
        set blocked [expr {[area_of [list $keepout_box]] - [area_of $free]}]
        result keepout_open_$name [expr {$free eq [list $keepout_box]}] \
            [format "%.1f um2 of the keep-out (%.2f x %.2f um) obstructed" $blocked $keepout_right $keepout_top]
        if {$type ne "ROUTING"} continue
        incr layers_below
        set open {}
        foreach box $rest_boxes {
            lappend open {*}[uncovered $box $cover]
        }
        result obstructed_$name [expr {![llength $open]}] \
            [format "%d obstructions, %.1f um2 open outside the keep-out" [llength $cover] [area_of $open]]
    } elseif {$type eq "ROUTING"} {
        set open [uncovered $outline_box $cover]
        result obstructed_$name [expr {![llength $open]}] \
            [format "%d obstructions, %.1f um2 of the outline open" [llength $cover] [area_of $open]]
    }
}
if {!$layers_below} {
    result keepout_layers 0 "no routing layer below TopMetal2 in the technology LEF"
}

# ==============================================================================
# Timing models in a test top
# ==============================================================================
# Both models are read, one per corner, and the block is linked under a top
# that passes every signal pin through. One clock per domain then times a
# path through a setup arc and a path from a clock-to-output arc of the model.
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner [readable $views_dir/${design}_$corner.lib]
}

set lef_bits [port_bits [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]]
foreach corner {slow fast} {
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
        result liberty_$corner 0 "no cell $design in library ${design}_$corner"
        continue
    }
    set lib_bits [port_bits [lmap port [get_lib_pins ${design}_$corner/$design/*] {get_name $port}]]
    set lib_bits [lmap name $lib_bits {expr {$name in {VDD VSS} ? [continue] : $name}}]
    result liberty_$corner [expr {$lib_bits eq $lef_bits}] \
        "[llength $lib_bits] signal pins against [llength $lef_bits] in the LEF"
}

set widths {}
foreach name $lef_bits {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    } else {
        dict set widths $name 0
    }
}
set directions {}
foreach mterm [$master getMTerms] {
    set name [regsub {\[\d+\]$} [$mterm getName] {}]
    dict set directions $name [string tolower [$mterm getIoType]]
}
set top_file [file rootname $report]_top.v
set verilog [open $top_file w]
puts $verilog "module ${design}_readback ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $verilog "  [dict get $directions $name] $range$name;"
}
puts $verilog "  $design block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $verilog "endmodule"
close $verilog

read_verilog $top_file
link_design ${design}_readback
foreach clock $clock_ports {
    create_clock -name $clock -period 10.0 [get_ports $clock]
}
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] in $clock_ports ? [continue] : $port}}]
foreach clock $clock_ports {
    set_input_delay 0.0 -clock $clock -add_delay $data_inputs
    set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}
foreach corner {slow fast} {
    set found {}
    foreach clock $clock_ports {
        set checks 0
        set outputs 0
        foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] -path_delay max \
                              -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
            if {[$path_end is_check] && [get_name [[$path_end pin] instance]] eq "block"} {
                incr checks
            } elseif {[$path_end is_output_delay]} {
                incr outputs
            }
        }
        lappend found "$clock $checks/$outputs"
        set timed($clock) [expr {$checks > 0 && $outputs > 0}]
    }
    result model_paths_$corner [expr {$timed(clk_dsp) && $timed(clk_adc) && $timed(clk_vid) && $timed(clk_aud)}] \
        "linked under a test top, checked inputs/timed outputs: [join $found {, }]"
}
finish
