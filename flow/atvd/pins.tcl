# ------------------------------------------------------------------------------
# pins.tcl
# Pin sides of atvd, clear of the macros
# ------------------------------------------------------------------------------

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return $names
}

lassign [flow::box_of [flow::find_macro u_adc_fifo.*u_macro]]              - - - adc_top
lassign [flow::box_of [flow::find_macro u_synctip_store.*u_ram0.*u_macro]] - tip_bottom - -
lassign [flow::box_of [flow::find_macro u_synctip_store.*u_ram1.*u_macro]] - - tip_east -
lassign [flow::box_of [flow::find_macro u_aud_fifo.*u_macro]]              audio_west audio_bottom - -
lassign [flow::box_of [flow::find_macro u_cvbs_fifo.*u_macro]]             - - - cvbs_top
lassign [flow::box_of [ord::get_db_block]]                                 - - - die_top
set middle_y [expr {$die_top / 2}]

# Each group keeps the width of a macro channel from the macros beside it.
set west_pins  [ports_matching {adc_* clk_adc agc_* scan_in_adc scan_out_adc}]
set north_pins [ports_matching {reg_* rst_n valid_* clk_dsp test_mode scan_en scan_in_dsp* scan_out_dsp*}]
set video_pins [ports_matching {cvbs_* clk_vid scan_in_vid scan_out_vid}]
set audio_pins [ports_matching {aud_* clk_aud scan_in_aud scan_out_aud}]

set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {$adc_top + $macro_channel}]-[expr {$tip_bottom - $macro_channel}]
set_io_pin_constraint -pin_names $north_pins \
    -region top:[expr {$tip_east + $macro_channel}]-[expr {$audio_west - $macro_channel}]
set_io_pin_constraint -pin_names $video_pins \
    -region right:[expr {$cvbs_top + $macro_channel}]-$middle_y
set_io_pin_constraint -pin_names $audio_pins \
    -region right:$middle_y-[expr {$audio_bottom - $macro_channel}]
