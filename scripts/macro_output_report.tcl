# ------------------------------------------------------------------------------
# macro_output_report.tcl
# Load and slew of every SRAM output pin
# ------------------------------------------------------------------------------
source [file dirname [info script]]/timing_session.tcl

# ==============================================================================
# Inputs
# ==============================================================================
set database [check::setting CHECK_DATABASE]
set corner   [check::setting CHECK_CORNER]
set report   [check::setting CHECK_REPORT]
set sdc      [check::setting CHECK_SDC [file dirname [info script]]/../constraints/atvd_func.sdc]
set spef     [check::setting CHECK_SPEF]

# Sign-off scales the nominal extraction's wire capacitance by this factor at
# its corners, so the wire part is scaled here before it meets the limit.
set wire_scale [check::setting CHECK_WIRE_SCALE 1.12]
if {$wire_scale < 1.0} {
    error "the wire scale may only be raised above 1.0, not set to $wire_scale"
}

lassign [check::load_corner $database $corner $sdc $spef] parasitics unread

# ==============================================================================
# SRAM output pins
# ==============================================================================
proc number_after {label text} {
    if {![regexp "$label\\s+(-?\[0-9.\]+)" $text -> value]} {
        error "no '$label' in report: $text"
    }
    return $value
}

set lines {}
set pins 0
set failed 0
set worst_cap_ratio 0.0
set worst_slew_ratio 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net_name [[$iterm getNet] getName]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $pin_name]

        sta::redirect_string_begin
        report_net -digits 5 $net_name
        set net_text [sta::redirect_string_end]
        if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $net_text -> pin_low pin_high]
            || ![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $net_text -> wire_low wire_high]} {
            error "no capacitance for $net_name: $net_text"
        }
        if {$pin_high eq ""} { set pin_high $pin_low }
        if {$wire_high eq ""} { set wire_high $wire_low }
        set load [expr {$pin_high + $wire_scale * $wire_high}]

        sta::redirect_string_begin
        report_check_types -max_capacitance -max_slew -verbose -digits 5 -net $net_name
        set check_text [sta::redirect_string_end]
        set cap_limit  [number_after {max capacitance} [lindex [regexp -inline {max capacitance\n.*} $check_text] 0]]
        set slew_limit [number_after {max slew} [lindex [regexp -inline {max slew\n.*} $check_text] 0]]
        set slew [get_property $pin slew_max]

        set cap_ratio  [expr {$load / $cap_limit}]
        set slew_ratio [expr {$slew / $slew_limit}]
        set worst_cap_ratio  [expr {max($worst_cap_ratio, $cap_ratio)}]
        set worst_slew_ratio [expr {max($worst_slew_ratio, $slew_ratio)}]
        set verdict pass
        if {$cap_ratio > 1.0 || $slew_ratio > 1.0} {
            set verdict FAIL
            incr failed
        }
        incr pins
        lappend lines [format "%-56s %8.2f %8.2f %8.3f %8.3f  %s" $pin_name \
            [expr {1000 * $load}] [expr {1000 * $cap_limit}] $slew $slew_limit $verdict]
    }
}
if {$pins == 0} {
    error "no connected SRAM output pin found"
}

# ==============================================================================
# Report
# ==============================================================================
set handle [open $report w]
puts $handle "SRAM output pins at the $corner corner ($parasitics, wire capacitance x $wire_scale)"
puts $handle [format "%-56s %8s %8s %8s %8s" pin load_fF limit_fF slew_ns limit_ns]
foreach line [lsort -real -decreasing -index 1 $lines] {
    puts $handle $line
}
puts $handle [format "pins %d, worst load %.1f%% of limit, worst slew %.1f%% of limit, %d over" \
    $pins [expr {100 * $worst_cap_ratio}] [expr {100 * $worst_slew_ratio}] $failed]
close $handle

foreach line $unread {
    puts "Not read: $line"
}
if {$failed || [llength $unread]} {
    exit 1
}
