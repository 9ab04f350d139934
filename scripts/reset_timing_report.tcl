# ------------------------------------------------------------------------------
# reset_timing_report.tcl
# Recovery and removal at every asynchronous reset pin
# ------------------------------------------------------------------------------
source [file dirname [info script]]/timing_session.tcl

# ==============================================================================
# Inputs and limit
# ==============================================================================
set database [check::setting CHECK_DATABASE]
set corner   [check::setting CHECK_CORNER]
set report   [check::setting CHECK_REPORT]
set sdc      [check::setting CHECK_SDC [file dirname [info script]]/../constraints/atvd_func.sdc]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

set slack_limit [check::setting CHECK_SLACK_MIN_NS 0.0]
if {$slack_limit < 0.0} {
    error "the slack limit may only be raised above 0 ns, not set to $slack_limit"
}

set domains {clk_dsp clk_adc clk_vid clk_aud}

# ==============================================================================
# Design, one corner
# ==============================================================================
lassign [check::load_corner $database $corner $sdc $spef] parasitics unread

# ==============================================================================
# Reset pins by domain
# ==============================================================================
# A pin belongs to the domain of its flop's clock, which is also the clock
# that captures its recovery and removal checks.
set pins [all_registers -async_pins]
if {![llength $pins]} {
    error "no asynchronous reset pin found"
}
foreach pin $pins {
    set name [get_full_name $pin]
    set domain_of($name) {}
    dict incr pin_names [get_name $pin]
}
foreach clock $domains {
    foreach pin [all_registers -clock $clock -async_pins] {
        lappend domain_of([get_full_name $pin]) $clock
    }
}

# ==============================================================================
# Checks at each pin
# ==============================================================================
# Recovery and removal are checks against the capturing clock. A pin behind a
# set_max_delay (the first stages of each synchronizer, and crossings into a
# domain's reset) is bounded by that delay instead, and has no hold check by
# the constraints.
foreach {side kind} {max recovery min removal} {
    foreach path_end [find_timing_paths -to $pins -path_delay $side \
                          -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1] {
        set name [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[$path_end is_path_delay]} {
            set key $name,max_delay
        } elseif {[$path_end is_check] && [$path_end check_role] eq $kind} {
            set key $name,$kind
        } else {
            lappend unread "$name ends a path of role [$path_end check_role]"
            continue
        }
        if {![info exists slack_of($key)] || $slack < $slack_of($key)} {
            set slack_of($key) $slack
            set capture_of($key) [get_name [$path_end target_clk]]
        }
    }
}

# ==============================================================================
# Tally
# ==============================================================================
set columns {pins recovery removal max_delay tied untimed below}
foreach clock $domains {
    foreach column $columns {
        set count($clock,$column) 0
    }
    foreach kind {recovery removal max_delay} {
        set worst($clock,$kind) {}
    }
}

foreach pin $pins {
    set name [get_full_name $pin]
    set domain $domain_of($name)
    if {[llength $domain] != 1} {
        lappend unread "$name is clocked by {$domain}"
        continue
    }
    incr count($domain,pins)

    set timed 0
    foreach kind {recovery removal max_delay} {
        if {![info exists slack_of($name,$kind)]} continue
        set timed 1
        set slack $slack_of($name,$kind)
        incr count($domain,$kind)
        if {$capture_of($name,$kind) ne $domain} {
            lappend unread "$name of $domain is captured by $capture_of($name,$kind) ($kind)"
        }
        if {$slack < $slack_limit} {
            incr count($domain,below)
        }
        if {![llength $worst($domain,$kind)] || $slack < [lindex $worst($domain,$kind) 0]} {
            set worst($domain,$kind) [list $slack $name]
        }
    }

    if {[info exists slack_of($name,recovery)] && ![info exists slack_of($name,removal)]} {
        lappend unread "$name has a recovery check but no removal check"
    }
    if {!$timed} {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            incr count($domain,tied)
        } else {
            incr count($domain,untimed)
            lappend unread "$name is not timed"
        }
    }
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

proc worst_text {entry} {
    if {![llength $entry]} {
        return "-"
    }
    return [format %.3f [lindex $entry 0]]
}

say "Asynchronous reset pins at the $corner corner"
say "database    $database"
say "parasitics  $parasitics"
say "constraints $sdc"
say "pins        [join [lmap {pin_name number} $pin_names {format "%s %d" $pin_name $number}] {, }]"
say ""
say [format "%-8s %6s %9s %9s %8s %9s %9s %9s %6s %8s %6s  %s" \
         domain pins recovery worst_ns removal worst_ns max_delay worst_ns tied untimed below result]

set passed 0
set failed 0
foreach clock $domains {
    set ok [expr {$count($clock,pins) > 0 && $count($clock,below) == 0 && $count($clock,untimed) == 0}]
    if {!$count($clock,pins)} {
        lappend unread "$clock has no reset pin"
    }
    incr [expr {$ok ? "passed" : "failed"}]
    say [format "%-8s %6d %9d %9s %8d %9s %9d %9s %6d %8d %6d  %s" $clock $count($clock,pins) \
             $count($clock,recovery) [worst_text $worst($clock,recovery)] \
             $count($clock,removal) [worst_text $worst($clock,removal)] \
             $count($clock,max_delay) [worst_text $worst($clock,max_delay)] \
             $count($clock,tied) $count($clock,untimed) $count($clock,below) [expr {$ok ? "pass" : "FAIL"}]]
}
say ""
say [format "The slack limit is %.3f ns on every check, and below counts the checks under it." $slack_limit]
say "Tied pins are held constant by a tie cell or by the mode."
say ""
foreach clock $domains {
    foreach kind {recovery removal max_delay} {
        if {[llength $worst($clock,$kind)]} {
            say [format "%-8s worst %-10s %-66s %8.3f" $clock $kind [lindex $worst($clock,$kind) 1] [lindex $worst($clock,$kind) 0]]
        }
    }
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
