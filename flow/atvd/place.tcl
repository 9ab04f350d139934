# ------------------------------------------------------------------------------
# place.tcl
# Global placement and electrical repair of atvd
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

# ==============================================================================
# Global placement
# ==============================================================================
# Pins follow their logic once it has a first place, within their sides. A
# layout built again on a frozen outline takes every pin shape of the frozen
# layout instead (FLOW_PIN_PLACES), because the pin placer follows the logic.
global_placement -skip_io -density $place_density
if {[info exists ::env(FLOW_PIN_PLACES)] && $::env(FLOW_PIN_PLACES) ne ""} {
    set block  [ord::get_db_block]
    set placed {}
    set handle [open $::env(FLOW_PIN_PLACES)]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x_min y_min x_max y_max
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$::env(FLOW_PIN_PLACES) places $name, which is not a port"
        }
        if {[lsearch -exact $placed $name] < 0} {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            lappend placed $name
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
        $bpin setPlacementStatus FIRM
    }
    close $handle
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
            error "$::env(FLOW_PIN_PLACES) has no shape for port [$bterm getName]"
        }
    }
    puts "pins placed from $::env(FLOW_PIN_PLACES): [llength $placed]"
} else {
    source [file dirname [info script]]/pins.tcl
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

global_placement -density $place_density -timing_driven -routability_driven

# ==============================================================================
# SRAM read outputs
# ==============================================================================
# Every SRAM output drives one buffer at its pin, so the macro sees a short
# net. In r06 a 210 um read net loaded its pin past the 64 fF limit.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] - x y
        insert_buffer -buffer_cell $macro_output_buffer -net [get_nets [[$iterm getNet] getName]] \
            -buffer_name sram_out_$count -net_name sram_out_${count}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr count
    }
}
puts "SRAM output buffers: $count"

# ==============================================================================
# Repair and legalization
# ==============================================================================
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
global_connect
check_placement

# ==============================================================================
# Checks and reports
# ==============================================================================
estimate_parasitics -placement
flow::check_constrained $report_dir/3_place_constraints.txt
flow::check_macros
flow::check_supplies

flow::report_area $report_dir/3_place_area.txt
flow::report_timing $report_dir 3_place

flow::save_stage $database
write_def [file rootname $database].def
