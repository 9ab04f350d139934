# ------------------------------------------------------------------------------
# worst_paths.tcl
# Worst setup and hold paths of atvd, one corner
# ------------------------------------------------------------------------------
source [file dirname [info script]]/timing_session.tcl
package require json

# ==============================================================================
# Inputs
# ==============================================================================
set database  [check::setting CHECK_DATABASE]
set corner    [check::setting CHECK_CORNER]
set report    [check::setting CHECK_REPORT]
set sdc_files [check::setting CHECK_SDC]
set spef      [check::setting CHECK_SPEF]

set setup_paths 5
set domains {clk_dsp clk_adc clk_vid clk_aud}

# Every file is checked before the database is read, which takes minutes.
if {$corner ni {slow fast}} {
    error "CHECK_CORNER must be slow or fast, not $corner"
}
foreach file [concat $database $sdc_files $spef] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# ==============================================================================
# Design, one corner
# ==============================================================================
lassign [check::load_corner $database $corner [lindex $sdc_files 0] $spef] parasitics unread
foreach sdc [lrange $sdc_files 1 end] {
    flow::read_constraints $sdc
}

foreach clock $domains {
    if {![llength [get_clocks -quiet $clock]]} {
        lappend unread "clock $clock is not defined"
    } elseif {![get_property [get_clocks $clock] is_propagated]} {
        lappend unread "clock $clock is not propagated"
    }
}

# ==============================================================================
# Paths
# ==============================================================================
# The JSON form of report_checks gives every point with its pin, net,
# location and arrival.
proc check::paths {args} {
    sta::redirect_string_begin
    report_checks -format json {*}$args
    set text [sta::redirect_string_end]
    set start [string first "\{\"checks\"" $text]
    if {$start < 0} {
        error "no JSON path report for: $args"
    }
    return [dict get [json::json2dict [string range $text $start end]] checks]
}

# Ports carry no clock path, and a port start or end no clock at all.
proc check::field {path key {default ""}} {
    return [expr {[dict exists $path $key] ? [dict get $path $key] : $default}]
}

proc check::count {number noun} {
    return "$number $noun[expr {$number == 1 ? {} : {s}}]"
}

proc check::ns {seconds} {
    return [expr {$seconds * 1e9}]
}

proc check::latency {points} {
    if {[llength $points] < 2} {
        return ""
    }
    return [check::ns [expr {[dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]}]]
}

proc check::place {point} {
    return [format "(%.0f, %.0f um)" [expr {[dict get $point x] * 1e6}] [expr {[dict get $point y] * 1e6}]]
}

# A path is told in a few lines: its ends, slack and clocks, then where the
# delay goes among its cells and wires.
proc check::describe {title path} {
    set points [dict get $path source_path]
    set launch [check::latency [check::field $path source_clock_path]]
    set capture [check::latency [check::field $path target_clock_path]]
    set source_clock [check::field $path source_clock none]
    set target_clock [check::field $path target_clock none]
    set lines [list $title]
    lappend lines [format "  start    %s %s" [dict get $path startpoint] [check::place [lindex $points 0]]]
    lappend lines [format "  end      %s %s" [dict get $path endpoint] [check::place [lindex $points end]]]
    lappend lines [format "  slack    %+.3f ns, data arrival %.3f ns, required %.3f ns" \
                       [check::ns [dict get $path slack]] [check::ns [dict get $path data_arrival_time]] \
                       [check::ns [dict get $path required_time]]]
    if {$launch ne "" && $capture ne ""} {
        lappend lines [format "  clocks   %s launch %.3f ns, %s capture %.3f ns, skew %+.3f ns, reconvergence %.3f ns" \
                           $source_clock $launch $target_clock $capture \
                           [expr {$capture - $launch}] [check::ns [check::field $path crpr 0.0]]]
    } else {
        set launch [expr {$launch eq "" ? "port" : [format "%.3f ns" $launch]}]
        set capture [expr {$capture eq "" ? "port" : [format "%.3f ns" $capture]}]
        lappend lines "  clocks   $source_clock launch $launch, $target_clock capture $capture, no skew between a port and a register"
    }

    # Stages
    set cells {}
    set wires {}
    set wire_length 0.0
    set repair 0
    set delay_cells 0
    set owners {}
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set delay [check::ns [expr {[dict get $point arrival] - [dict get $previous arrival]}]]
        set inst [dict get $point instance]
        if {$inst ne "" && $inst eq [dict get $previous instance]} {
            lappend cells [list $delay $inst [dict get $point cell] [check::field $point capacitance 0.0]]
            if {[regexp {^(place|fanout|rebuffer|wire|load_slew|sram_out_)\d+$} $inst]} {
                incr repair
            }
            if {[string match sg13g2_dlygate* [dict get $point cell]]} {
                incr delay_cells
            }
        } else {
            set length [expr {(abs([dict get $point x] - [dict get $previous x]) \
                              + abs([dict get $point y] - [dict get $previous y])) * 1e6}]
            set wire_length [expr {$wire_length + $length}]
            set net [check::field $point net ?]
            lappend wires [list $length $net $delay]
        }
        foreach name [list $inst [check::field $point net]] {
            if {[regexp {^(u_[a-z0-9_]+)\.} $name -> owner] && $owner ni $owners} {
                lappend owners $owner
            }
        }
        set previous $point
    }
    set first [lindex $points 0]
    if {[regexp {^(u_[a-z0-9_]+)\.} [dict get $first instance] -> owner] && $owner ni $owners} {
        set owners [linsert $owners 0 $owner]
    }

    set data [check::ns [expr {[dict get [lindex $points end] arrival] - [dict get $first arrival]}]]
    set launch_pin [lindex [check::field $path source_clock_path] end]
    if {$launch_pin ne "" && [dict get $first instance] ne ""} {
        set output [check::ns [expr {[dict get $first arrival] - [dict get $launch_pin arrival]}]]
        set output [format "clock to output %.3f ns, then" $output]
    } else {
        set output "from the port,"
    }
    lappend lines [format "  path     %s %.3f ns through %s and %.0f um of wire, %s, %s" \
                       $output $data [check::count [llength $cells] cell] $wire_length \
                       [check::count $repair "repair buffer"] [check::count $delay_cells "hold delay cell"]]
    set slowest {}
    foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 3] {
        lassign $cell delay inst master load
        lappend slowest [format "%s %s %.3f ns %.0f fF" $inst [string map {sg13g2_ ""} $master] $delay [expr {$load * 1e15}]]
    }
    lappend lines "  cells    [join $slowest {, }]"
    if {[llength $wires]} {
        lassign [lindex [lsort -real -decreasing -index 0 $wires] 0] length net delay
        lappend lines [format "  wire     longest hop %s, %.0f um, %.3f ns" $net $length $delay]
    }
    lappend lines "  units    [expr {[llength $owners] ? [join $owners {, }] : {none named}}]"
    return $lines
}

set sections {}

# Setup is signed off at the slow corner only.
if {$corner eq "slow"} {
    set setup [check::paths -path_group clk_dsp -path_delay max \
                   -group_path_count $setup_paths -endpoint_path_count 1]
    if {[llength $setup] != $setup_paths} {
        lappend unread "[llength $setup] setup paths of clk_dsp found, not $setup_paths"
    }
    set rank 0
    foreach path $setup {
        incr rank
        lappend sections [check::describe "setup $rank of $setup_paths, clk_dsp" $path]
    }
}

set worst ""
foreach clock $domains {
    set hold [check::paths -path_group $clock -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $hold]} {
        lappend unread "no hold path captured by $clock"
        continue
    }
    set hold_of($clock) [lindex $hold 0]
    if {$worst eq "" || [dict get $hold_of($clock) slack] < [dict get $hold_of($worst) slack]} {
        set worst $clock
    }
}
if {[info exists hold_of(clk_dsp)]} {
    set title "hold, worst of clk_dsp"
    if {$worst eq "clk_dsp"} {
        append title " and of all clocks"
    }
    lappend sections [check::describe $title $hold_of(clk_dsp)]
}
if {$worst ne "" && $worst ne "clk_dsp"} {
    lappend sections [check::describe "hold, worst of all clocks ($worst)" $hold_of($worst)]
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

say "Worst paths at the $corner corner, functional mode"
say "database    $database"
say "parasitics  $parasitics"
say "constraints [join $sdc_files {, }]"
say ""
say "Skew is the capture clock's latency minus the launch clock's, and a hop is"
say "the straight distance between a driver pin and the next pin on the path."
if {$corner ne "slow"} {
    say "Setup is signed off at the slow corner and is not reported here."
}
foreach section $sections {
    say ""
    foreach line $section {
        say $line
    }
}

if {[llength $unread]} {
    say ""
    say "Not read: [llength $unread]"
    foreach problem [lrange $unread 0 19] {
        say "  $problem"
    }
    close $handle
    exit 1
}
close $handle
