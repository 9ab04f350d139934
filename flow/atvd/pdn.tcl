# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid of atvd
# ------------------------------------------------------------------------------

# ==============================================================================
# Supply nets
# ==============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================
# Metal1 rails, TopMetal1 straps down to them, and TopMetal2 straps across the
# whole die, whose ends on the east and west edges are the supply pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ==============================================================================
# SRAM grid
# ==============================================================================
# The SRAM supplies are upright Metal4 pins, crossed by Metal5 straps that
# the TopMetal1 straps above reach.
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ==============================================================================
# Keep-out
# ==============================================================================
# pdngen keeps its straps out of the keep-out's rows and obstructions. Any
# supply shape below TopMetal2 found there stops the stage.
set block [ord::get_db_block]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox xMin] >= $keepout_x || [$sbox yMin] >= $keepout_y} continue
            if {[$sbox isVia] || [$sbox getTechLayer] ne $tm2} {
                error "$net_name has a shape below TopMetal2 in the keep-out at [$sbox xMin] [$sbox yMin]"
            }
        }
    }
}

# ==============================================================================
# Supply pins
# ==============================================================================
# Each TopMetal2 strap gets a pin at both of its ends, so that the east and
# west edges are the only feeds.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set ends 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] ne $tm2 || [$sbox isVia]} continue
            if {[$sbox xMin] > [$die xMin] || [$sbox xMax] < [$die xMax]} continue
            foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                  [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $tm2 $x1 [$sbox yMin] $x2 [$sbox yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {!$ends} {
        error "no TopMetal2 strap of $net_name reaches both die edges"
    }
}
