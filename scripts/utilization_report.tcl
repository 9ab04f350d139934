# ------------------------------------------------------------------------------
# utilization_report.tcl
# Utilization of atvd outside the keep-out
# ------------------------------------------------------------------------------

# ==============================================================================
# Inputs and targets
# ==============================================================================
foreach name {CHECK_DATABASE CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set database $::env(CHECK_DATABASE)
set report   $::env(CHECK_REPORT)
if {![file readable $database]} {
    error "cannot read $database"
}

# The keep-out is a quarter of the die's width by a third of its height at
# the south-west corner. The outline was sized for 52% at RTL freeze.
set keepout_width_share  0.25
set keepout_height_share [expr {1.0 / 3.0}]
set starting_utilization 52.0

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc area_of {box} {
    lassign $box x1 y1 x2 y2
    return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

# ==============================================================================
# Outline and keep-out
# ==============================================================================
set die  [microns [$block getDieArea]]
set core [microns [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set keepout [list $die_x1 $die_y1 \
                 [expr {$die_x1 + $keepout_width_share * ($die_x2 - $die_x1)}] \
                 [expr {$die_y1 + $keepout_height_share * ($die_y2 - $die_y1)}]]

set core_area    [area_of $core]
set keepout_area [overlap_area $keepout $core]
if {$core_area <= 0.0} {
    error "the core of $database has no area"
}

# ==============================================================================
# Cells and macros
# ==============================================================================
# Fill is left out, antenna and tie cells are counted.
set cells       0
set cell_area   0.0
set flops       0
set flop_area   0.0
set buffers     0
set buffer_area 0.0
set macros      0
set macro_area  0.0
set macro_core  0.0
set fill_area   0.0
set unplaced    {}
set intruders   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [microns [$inst getBBox]]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    } elseif {[overlap_area $box $keepout] > 0.0} {
        lappend intruders [$inst getName]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        set macro_core [expr {$macro_core + [overlap_area $box $core] - [overlap_area $box $keepout]}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[$master isSequential]} {
            incr flops
            set flop_area [expr {$flop_area + $area}]
        }
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            incr buffers
            set buffer_area [expr {$buffer_area + $area}]
        }
    }
}
if {!$cells} {
    error "$database holds no standard cell"
}

set free_area [expr {$core_area - $keepout_area}]
set row_area  [expr {$free_area - $macro_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set density     [expr {100.0 * $cell_area / $row_area}]

# ==============================================================================
# Report
# ==============================================================================
set handle [open $report w]
proc say {text} {
    global handle
    puts $handle $text
    puts $text
}

say "Utilization outside the keep-out"
say "database $database"
say ""
say [format "%-34s %14s" item value]
say [format "%-34s %14s" die_um [format "%.2f x %.2f" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]]
say [format "%-34s %14s" keepout_um [format "%.2f x %.2f" [expr {[lindex $keepout 2] - $die_x1}] [expr {[lindex $keepout 3] - $die_y1}]]]
say [format "%-34s %14.0f" core_area_um2 $core_area]
say [format "%-34s %14.0f" keepout_area_in_core_um2 $keepout_area]
say [format "%-34s %14.0f" free_core_area_um2 $free_area]
say [format "%-34s %14d"   macros $macros]
say [format "%-34s %14.0f" macro_area_um2 $macro_area]
say [format "%-34s %14d"   cells $cells]
say [format "%-34s %14.0f" cell_area_um2 $cell_area]
say [format "%-34s %14d"   flops $flops]
say [format "%-34s %14.0f" flop_area_um2 $flop_area]
say [format "%-34s %14d"   buffers $buffers]
say [format "%-34s %14.0f" buffer_area_um2 $buffer_area]
say [format "%-34s %14.0f" fill_area_um2 $fill_area]
say [format "%-34s %14.2f" utilization_pct $utilization]
say [format "%-34s %14.2f" starting_utilization_pct $starting_utilization]
say [format "%-34s %+14.2f" change_from_start_points [expr {$utilization - $starting_utilization}]]
say [format "%-34s %14.2f" cell_density_between_macros_pct $density]
say [format "%-34s %14d"   cells_in_keepout [llength $intruders]]
say [format "%-34s %14d"   unplaced_cells [llength $unplaced]]
say ""
say "utilization_pct is cells and macros over the core outside the keep-out, the basis"
say "of the starting 52% that set the outline at RTL freeze (with the scan flops"
say "estimated). cell_density_between_macros_pct is cells over the core outside the"
say "keep-out and the macros. Buffers counts the buf and dlygate cells, which the clock"
say "trees and the repairs add. Fill is not counted."
say ""

set failed 0
if {[llength $intruders]} {
    say "FAIL  keep-out holds cells: [llength $intruders], first [join [lrange $intruders 0 4] {, }]"
    incr failed
} else {
    say "PASS  keep-out holds no cell"
}
if {[llength $unplaced]} {
    say "FAIL  cells not placed, so the keep-out cannot be judged: [llength $unplaced], first [join [lrange $unplaced 0 4] {, }]"
    incr failed
}
say ""
say "[expr {$failed ? 0 : 1}] passed, $failed failed"
close $handle
if {$failed} {
    exit 1
}
