# ------------------------------------------------------------------------------
# views.tcl
# Hand-off views of atvd, one kind a session
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/parasitics.tcl

set views_dir $::env(FLOW_VIEWS)
set view      $::env(FLOW_VIEW)
file mkdir $views_dir

if {$view ni {abstract slow fast func scan}} {
    error "FLOW_VIEW must be abstract, slow, fast, func or scan, not '$view'"
}

read_db $::env(FLOW_PREVIOUS)

# ==============================================================================
# Abstract and netlist
# ==============================================================================
if {$view eq "abstract"} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]

    # Keep-out as the floorplan left it
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard [$blockage getBBox]
        }
    }
    if {[llength $hard] != 1} {
        error "[llength $hard] hard placement blockages, not the keep-out alone"
    }
    set box [lindex $hard 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] keepout_x1 keepout_y1 keepout_x2 keepout_y2
    if {$keepout_x1 != [$die xMin] || $keepout_y1 != [$die yMin]} {
        error "the keep-out does not start at the south-west corner of the die"
    }

    # A layer below TopMetal2 is opened in the corner only where the block's
    # own routing obstruction covered the keep-out, and only with no cell in it.
    set top_level [[$tech findLayer TopMetal2] getRoutingLevel]
    set open_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $top_level} continue
        set kept_out 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1
                && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} {
                set kept_out 1
            }
        }
        if {!$kept_out} {
            error "no routing obstruction covers the keep-out on [$layer getName]"
        }
        lappend open_layers [$layer getName]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $keepout_x2 && [$box yMin] < $keepout_y2} {
            error "[$inst getName] lies in the keep-out"
        }
    }

    # The tool obstructs each occupied layer over the whole outline. Below
    # TopMetal2 each obstruction is cut around the keep-out, so that the chip
    # can route to the PLL there.
    write_abstract_lef -bloat_occupied_layers $views_dir/.$design.lef
    set handle [open $views_dir/.$design.lef]
    set lines [split [read -nonewline $handle] \n]
    close $handle

    set dbu [$tech getDbUnitsPerMicron]
    proc lef_number {value} {
        global dbu
        return [regsub {\.?0+$} [format %.3f [expr {$value / double($dbu)}]] {}]
    }

    set kept {}
    set section ""
    set sections 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obstructions
            set layer_open 0
            incr sections
        } elseif {$section eq "obstructions" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section eq "obstructions" && [regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer_name]} {
            set layer_open [expr {$layer_name in $open_layers}]
        } elseif {$section eq "obstructions" && $layer_open} {
            if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
                error "unexpected obstruction on $layer_name: $line"
            }
            lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
            set pieces [list [list $x1 $y1 $x2 $y2]]
            if {$x1 < $keepout_x2 && $y1 < $keepout_y2 && $x2 > $keepout_x1 && $y2 > $keepout_y1} {
                set pieces {}
                if {$x2 > $keepout_x2} {
                    lappend pieces [list $keepout_x2 $y1 $x2 $y2]
                }
                if {$y2 > $keepout_y2} {
                    lappend pieces [list $x1 $keepout_y2 [expr {min($x2, $keepout_x2)}] $y2]
                }
            }
            foreach piece $pieces {
                lappend kept "${indent}RECT  [join [lmap value $piece {lef_number $value}]] ;"
            }
            continue
        }
        lappend kept $line
    }
    if {$sections != 1} {
        error "the abstract holds $sections obstruction sections, not one"
    }
    set handle [open $views_dir/$design.lef.tmp w]
    puts $handle [join $kept \n]
    close $handle
    file rename -force $views_dir/$design.lef.tmp $views_dir/$design.lef
    file delete $views_dir/.$design.lef

    set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    write_verilog -remove_cells $fill_cells $views_dir/$design.v
    exit
}

# ==============================================================================
# Mode constraints
# ==============================================================================
# The hand-off SDC of a mode is its sources with the tool's clock-arrival
# helper resolved on this layout, so that it reads in any STA tool.
proc handoff_body {path} {
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    if {![regexp {^# -+$} [lindex $lines 0]] || ![regexp {^# -+$} [lindex $lines 3]]} {
        error "$path does not start with its banner"
    }

    # A sourced file goes, with the comment that introduces it.
    set kept {}
    foreach line [lrange $lines 4 end] {
        if {[regexp {^\s*source\M} $line]} {
            while {[llength $kept] && [string match "#*" [lindex $kept end]]} {
                set kept [lrange $kept 0 end-1]
            }
            continue
        }
        lappend kept $line
    }
    set text [regsub -all {\n{3,}} [string trim [join $kept \n] \n] "\n\n"]

    # The routed block's clocks are propagated.
    set text [regsub -all \
        {if \{\[info exists ::clock_tree_built\][^\n]*\n\s*(set_propagated_clock [^\n]*)\n\}} \
        $text {\1}]
    return [regsub -all {\{\*\}\[at_mean_arrival ([^]\s]+)\]} $text \
        {-clock \1 -reference_pin $mean_arrival_pin(\1)}]
}

if {$view in {func scan}} {
    flow::read_libraries
    foreach corner {slow fast} {
        read_spef -corner $corner $views_dir/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    set sources $::env(FLOW_VIEW_SDC)
    foreach sdc $sources {
        flow::read_constraints $sdc
    }

    set lines {}
    foreach sdc $sources {
        lappend lines {*}[split [handoff_body $sdc] \n] ""
    }
    set text [string trim [join $lines \n] \n]
    foreach pattern {{\msource\M} {at_mean_arrival} {mean_clock_arrival} {::}} {
        if {[regexp -line "^\[^#\]*$pattern.*$" $text found]} {
            error "hand-off SDC of $view still depends on the flow: $found"
        }
    }

    # With both corners loaded, the helper takes the register nearest the
    # mean at both, so one pin serves both corners.
    set pin_lines {}
    foreach clock [lmap object [all_clocks] {get_name $object}] {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "$clock has no mean clock arrival on this layout"
        }
        set pin [get_full_name [lindex $words [expr {$at + 1}]]]
        lappend pin_lines [format "set mean_arrival_pin(%s) \[get_pins {%s}\]" $clock $pin]
    }

    set section [list \
        "# [string repeat = 78]" \
        "# Mean clock arrival" \
        "# [string repeat = 78]" \
        "# Port budgets count from the mean clock arrival at each domain's registers." \
        "# Each pin below is the register clock pin nearest that mean at both corners" \
        "# of the routed block, so the budgets hold for this layout only." \
        {*}$pin_lines ""]

    # The section goes ahead of the first section that uses it.
    set lines [split $text \n]
    set first [lsearch -regexp $lines {mean_arrival_pin\(}]
    if {$first < 0} {
        error "no port budget of $view counts from the mean clock arrival"
    }
    set start [expr {$first - 2}]
    while {$start >= 0 && !([regexp {^# =+$} [lindex $lines $start]]
                            && [regexp {^# =+$} [lindex $lines $start+2]])} {
        incr start -1
    }
    if {$start < 0} {
        error "the first port budget of $view stands in no section"
    }
    set lines [linsert $lines $start {*}$section]

    set banner [list \
        "# [string repeat - 78]" \
        "# ${design}_$view.sdc" \
        "# Hand-off constraints of atvd, $view mode" \
        "# [string repeat - 78]" \
        ""]
    set handle [open $views_dir/${design}_$view.sdc.tmp w]
    puts $handle [join [concat $banner $lines] \n]
    close $handle
    file rename -force $views_dir/${design}_$view.sdc.tmp $views_dir/${design}_$view.sdc
    exit
}

# ==============================================================================
# Libraries of one corner
# ==============================================================================
# Only this corner is loaded. With both, the fast model took the slow
# clock-to-output.
set corner $view
read_liberty $cell_lib($corner)
foreach lib $sram_lib($corner) {
    read_liberty $lib
}

# ==============================================================================
# Constraints without port drivers
# ==============================================================================
# write_timing_model would count the driving cell of every input into its
# arcs, so the functional SDC is read without set_driving_cell.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set model_sdc $views_dir/.${design}_${corner}_model.sdc
set handle [open $model_sdc w]
puts $handle [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
close $handle

set ::clock_tree_built 1
flow::read_constraints $model_sdc
file delete $model_sdc

# ==============================================================================
# Parasitics and timing model
# ==============================================================================
# The kit's rules hold one nominal model, and the corner's SPEF carries the
# sign-off's RC of this corner.
set nominal_spef $views_dir/.${design}_${corner}_nominal.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $nominal_spef
flow::corner_spef $nominal_spef $corner $views_dir/${design}_$corner.spef
file delete $nominal_spef
read_spef $views_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
