# ------------------------------------------------------------------------------
# clock_tree_report.tcl
# Clock insertion delay and skew of atvd, one corner
# ------------------------------------------------------------------------------
source [file dirname [info script]]/timing_session.tcl

# ==============================================================================
# Inputs and limits
# ==============================================================================
set database [check::setting CHECK_DATABASE]
set corner   [check::setting CHECK_CORNER]
set report   [check::setting CHECK_REPORT]
set sdc      [check::setting CHECK_SDC [file dirname [info script]]/../constraints/atvd_func.sdc]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

set insertion_limit [check::setting CHECK_INSERTION_NS 2.7]
set skew_limit      [check::setting CHECK_SKEW_NS 0.6]
if {$insertion_limit > 2.7 || $skew_limit > 0.6} {
    error "limits may only be tightened: insertion $insertion_limit ns, skew $skew_limit ns"
}

# The limits bind at the slow corner. The fast corner is printed only.
set judged [expr {$corner eq "slow"}]

set domains {clk_dsp clk_adc clk_vid clk_aud}

# Each SRAM clock pin and the clock that must reach it. Port A writes and
# port B reads.
set macro_clocks {
    u_adc_fifo.*u_macro              A_CLK clk_adc
    u_adc_fifo.*u_macro              B_CLK clk_dsp
    u_cvbs_fifo.*u_macro             A_CLK clk_dsp
    u_cvbs_fifo.*u_macro             B_CLK clk_vid
    u_aud_fifo.*u_macro              A_CLK clk_dsp
    u_aud_fifo.*u_macro              B_CLK clk_aud
    u_synctip_store.*u_ram0.*u_macro A_CLK clk_dsp
    u_synctip_store.*u_ram1.*u_macro A_CLK clk_dsp
    u_sound.*u_delay0.*u_macro       A_CLK clk_dsp
    u_sound.*u_delay1.*u_macro       A_CLK clk_dsp
}

# ==============================================================================
# Design, one corner
# ==============================================================================
lassign [check::load_corner $database $corner $sdc $spef] parasitics unread

# ==============================================================================
# Sink arrivals
# ==============================================================================
# Every register and macro clock pin is a sink. Clock gates are not, since
# the flops behind them are. Arrivals are the late ones, derated, at both
# ends of the skew, so the spread is that of one timing view.
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}

foreach clock $domains {
    set sinks($clock) {}
    if {![llength [get_clocks -quiet $clock]]} {
        lappend unread "clock $clock is not defined"
    } elseif {![get_property [get_clocks $clock] is_propagated]} {
        lappend unread "clock $clock is not propagated"
    }
}

foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
        lappend unread "$name has no clock"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unread "$name has no arrival ($arrival)"
        continue
    }
    foreach clock $clocks {
        if {$clock ni $domains} {
            lappend unread "$name is clocked by $clock"
            continue
        }
        set macro [expr {[get_full_name [get_cells -of_objects $pin]] in $macro_names}]
        lappend sinks($clock) [list $arrival $name $macro]
    }
}

# ==============================================================================
# Macro clock pins
# ==============================================================================
set lines {}
set macro_failed 0
foreach {pattern pin_name expected} $macro_clocks {
    set inst [flow::find_macro $pattern]
    set name [$inst getName]/$pin_name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend unread "$name not found"
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
    set found [lsearch -index 1 -exact $sinks($expected) $name]
    set ok [expr {$clocks eq [list $expected] && $found >= 0}]
    if {!$ok} {
        incr macro_failed
    }
    if {[string is double -strict $arrival]} {
        set arrival [format %.3f $arrival]
    }
    lappend lines [format "%-46s %-8s %-8s %10s  %s" $name $expected [join $clocks ,] $arrival \
                       [expr {$ok ? "pass" : "FAIL"}]]
}

# ==============================================================================
# Report
# ==============================================================================
set handle [open $report w]
proc say {text} {
    global handle
    puts $handle $text
    puts $text
}

say "Clock trees at the $corner corner"
say "database    $database"
say "parasitics  $parasitics"
say "constraints $sdc"
say ""
say [format "%-8s %7s %6s %10s %10s %10s %8s %8s  %s" \
         clock sinks macro earliest_ns mean_ns latest_ns skew_ns limits result]

set passed 0
set failed 0
set extremes {}
foreach clock $domains {
    set arrivals [lsort -real -index 0 $sinks($clock)]
    if {![llength $arrivals]} {
        lappend unread "$clock reaches no sink"
        continue
    }
    set macros [llength [lsearch -all -index 2 $arrivals 1]]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    if {$judged} {
        set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
        set result [expr {$ok ? "pass" : "FAIL"}]
        incr [expr {$ok ? "passed" : "failed"}]
    } else {
        set result "not judged"
    }
    say [format "%-8s %7d %6d %10.3f %10.3f %10.3f %8.3f %8s  %s" \
             $clock [llength $arrivals] $macros $earliest $mean $latest $skew \
             [format %.2f/%.2f $insertion_limit $skew_limit] $result]
    lappend extremes [format "%-8s earliest %-62s %.3f" $clock $earliest_pin $earliest]
    lappend extremes [format "%-8s latest   %-62s %.3f" $clock $latest_pin $latest]
}
say ""
say "Insertion is the latest arrival from the clock pin, skew the latest minus the earliest."
say "The limits column gives both bounds in ns."
say ""
foreach line $extremes {
    say $line
}

say ""
say [format "%-46s %-8s %-8s %10s  %s" macro_clock_pin expected found arrival_ns result]
foreach line $lines {
    say $line
}
if {$macro_failed} {
    incr failed $macro_failed
} else {
    incr passed
}

if {[llength $unread]} {
    say ""
    say "Not read: [llength $unread]"
    foreach problem [lrange $unread 0 19] {
        say "  $problem"
    }
    incr failed
}

say ""
say "$passed passed, $failed failed"
close $handle
if {$failed} {
    exit 1
}
