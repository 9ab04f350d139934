# ------------------------------------------------------------------------------
# floorplan.tcl
# Outline, keep-out, macros and pins of atvd
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

set netlist    $::env(FLOW_NETLIST)
set database   $::env(FLOW_DATABASE)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

flow::read_libraries
read_verilog $netlist
link_design $design
flow::read_constraints $::env(FLOW_SDC)

# ABC's buffers go before sizing, as the resizer chooses its own.
remove_buffers

# ==============================================================================
# Outline
# ==============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
        incr flops
    }
}

# Scan insertion also gives every tied pin a tie cell of its own (the flops
# without a reset have their RESET_B tied high), and scan_en a buffer tree of
# fanout 8 to every flop. Placement repair added 3.3% of the cell area in run
# r05, which the repair share allows for.
proc master_area {name} {
    global dbu
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni {sg13g2_tiehi sg13g2_tielo}} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set scan_area [expr {$scan_area + ($loads - 1) * [master_area $master_name]}]
    }
}
for {set level [expr {int(ceil($flops / 8.0))}]} {$level > 1} {set level [expr {int(ceil($level / 8.0))}]} {
    set scan_area [expr {$scan_area + $level * [master_area sg13g2_buf_1]}]
}
set repair_share 0.033
set planned_area [expr {$cell_area * (1 + $repair_share) + $scan_area + $macro_area}]

set core_width  [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks on the cells' pitches, 0.48 um in x and 0.42 um in y, where the
# platform's own miss the pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 tracks at its width plus spacing. The LEF's pitch of 2.28 um would
# put minimum-width wires closer than the 1.64 um spacing rule.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ==============================================================================
# Keep-out
# ==============================================================================
set keepout_x [expr {round($keepout_right * $dbu)}]
set keepout_y [expr {round($keepout_top * $dbu)}]

# Rows start east of the keep-out, and a placement blockage covers it too.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y} continue
    set name     [$row getName]
    set row_site [$row getSite]
    set orient   [$row getOrient]
    set pitch    [$row_site getWidth]
    set sites    [expr {([$box xMax] - $keepout_x) / $pitch}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $keepout_x [$box yMin] $orient HORIZONTAL $sites $pitch
}
odb::dbBlockage_create $block 0 0 $keepout_x $keepout_y
foreach layer_name $obstruction_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer 0 0 $keepout_x $keepout_y
}

# ==============================================================================
# Macros
# ==============================================================================
proc snap {value} {
    return [expr {round($value / 0.48) * 0.48}]
}

set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$die_width - $core_margin_x}]
set core_top    [expr {$die_height - $core_margin_y}]

# Every SRAM has its pins on the lower edge in R0, so R0 turns them south and
# MX north. Each pin edge faces the logic band in the middle of the die.
set adc_fifo    [flow::find_macro u_adc_fifo.*u_macro]
set synctip0    [flow::find_macro u_synctip_store.*u_ram0.*u_macro]
set synctip1    [flow::find_macro u_synctip_store.*u_ram1.*u_macro]
set audio_fifo  [flow::find_macro u_aud_fifo.*u_macro]
set delay0      [flow::find_macro u_sound.*u_delay0.*u_macro]
set delay1      [flow::find_macro u_sound.*u_delay1.*u_macro]
set cvbs_fifo   [flow::find_macro u_cvbs_fifo.*u_macro]

lassign [flow::macro_size $adc_fifo]   adc_width   adc_height
lassign [flow::macro_size $synctip0]   tip_width   tip_height
lassign [flow::macro_size $audio_fifo] audio_width audio_height
lassign [flow::macro_size $delay0]     delay_width delay_height
lassign [flow::macro_size $cvbs_fifo]  cvbs_width  cvbs_height

set north_y [expr {$core_top - $macro_edge_gap - $tip_height}]
set south_y [expr {$core_bottom + $macro_edge_gap}]

set placement [list \
    $adc_fifo   MX [snap [expr {$core_left + $macro_edge_gap}]] \
                   [expr {$keepout_top + $macro_keepout_gap}] \
    $synctip0   R0 [snap [expr {$core_left + $macro_edge_gap}]] \
                   $north_y \
    $synctip1   R0 [snap [expr {$core_left + $macro_edge_gap + $tip_width + $macro_gap}]] \
                   $north_y \
    $audio_fifo R0 [snap [expr {$core_right - $macro_edge_gap - $audio_width}]] \
                   [expr {$core_top - $macro_edge_gap - $audio_height}] \
    $delay0     MX [snap [expr {$keepout_right + $macro_keepout_gap}]] \
                   $south_y \
    $delay1     MX [snap [expr {$keepout_right + $macro_keepout_gap + $delay_width + $macro_gap}]] \
                   $south_y \
    $cvbs_fifo  MX [snap [expr {$core_right - $macro_edge_gap - $cvbs_width}]] \
                   $south_y]

foreach {inst orientation x y} $placement {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Rows stop short of every macro. Slivers between a macro and the core edge,
# or between two macros, are dropped, as no strap would reach their rails.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_channel

# ==============================================================================
# Pins
# ==============================================================================
source [file dirname [info script]]/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ==============================================================================
# Power grid and checks
# ==============================================================================
source [file dirname [info script]]/pdn.tcl

flow::check_macros
flow::check_supplies

# ==============================================================================
# Record
# ==============================================================================
set free_area [expr {$core_width * $core_height
    - ($keepout_right - $core_margin_x) * ($keepout_top - $core_margin_y)}]
set handle [open $report_dir/2_floorplan.txt w]
puts $handle [format "%-28s %12.2f" die_width_um $die_width]
puts $handle [format "%-28s %12.2f" die_height_um $die_height]
puts $handle [format "%-28s %12.4f" aspect_ratio [expr {$die_width / $die_height}]]
puts $handle [format "%-28s %12.2f" keepout_width_um $keepout_right]
puts $handle [format "%-28s %12.2f" keepout_height_um $keepout_top]
puts $handle [format "%-28s %12d"   cells $cells]
puts $handle [format "%-28s %12.0f" cell_area_um2 $cell_area]
puts $handle [format "%-28s %12d"   flops $flops]
puts $handle [format "%-28s %12.0f" scan_growth_um2 $scan_area]
puts $handle [format "%-28s %12.0f" macro_area_um2 $macro_area]
puts $handle [format "%-28s %12.0f" free_core_area_um2 $free_area]
puts $handle [format "%-28s %12.2f" planned_utilization_pct [expr {100 * $planned_area / $free_area}]]
foreach {inst orientation x y} $placement {
    puts $handle [format "%-28s %-40s %s %s" macro [$inst getName] [$inst getOrient] [flow::box_of $inst]]
}
close $handle
puts [exec cat $report_dir/2_floorplan.txt]

flow::save_stage $database
