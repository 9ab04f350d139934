# ------------------------------------------------------------------------------
# views_timing.tcl
# Port timing of the routed block for the model comparison
# ------------------------------------------------------------------------------
source [file dirname [info script]]/timing_session.tcl

# ==============================================================================
# Inputs
# ==============================================================================
set database [check::setting CHECK_DATABASE]
set corner   [check::setting CHECK_CORNER]
set sdc      [check::setting CHECK_SDC]
set spef     [check::setting CHECK_SPEF]
set report   [check::setting CHECK_REPORT]

set clock_ports {clk_dsp clk_adc clk_vid clk_aud}

# The hand-off SDC must read without the flow, so it may neither source a
# file nor use a tool's variable or helper.
if {![file readable $sdc]} {
    error "cannot read $sdc"
}
set handle [open $sdc]
set text [read $handle]
close $handle
set leaks [regexp -all -inline -line {^[^#]*(?:\msource\M|at_mean_arrival|mean_clock_arrival|::).*$} $text]
if {[llength $leaks]} {
    error "[file tail $sdc] depends on the flow: [lindex $leaks 0]"
}

# The timing model was written without port drivers, so the comparison is
# timed without them too.
set model_sdc [file rootname $report]_model.sdc
set handle [open $model_sdc w]
puts $handle [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
close $handle

# ==============================================================================
# Design, one corner
# ==============================================================================
lassign [check::load_corner $database $corner $model_sdc $spef] parasitics unread
if {[llength $unread]} {
    error [join $unread \n]
}

# The SRAMs' fast views are characterised at -55 C against the cells' -40 C,
# so a fast figure whose path touches a macro is an estimate.
proc touches_macro {path} {
    global corner
    if {$corner ne "fast"} {
        return 0
    }
    foreach pin [$path pins] {
        set instance [$pin instance]
        if {$instance ne "NULL" && [string match RM_IHPSG13_* [get_name [$instance cell]]]} {
            return 1
        }
    }
    return 0
}

# ==============================================================================
# Port figures
# ==============================================================================
# An input's setup is its data delay to the capture pin, less the capture
# clock's latency, plus the check's own margin, and its hold is the reverse.
# An output's delay is its latest arrival from the clock pin's edge. Each is
# the worst over every endpoint, by data edge and by clock, like the model's.
proc port_figures {} {
    global clock_ports problems
    set figures {}

    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name in $clock_ports} continue
        foreach edge {rise fall} {
            foreach {side kind roles} {max setup {setup recovery} min hold {hold removal}} {
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                                      -group_path_count 100000 -endpoint_path_count 1] {
                    set clock [$path_end target_clk]
                    if {$clock eq "NULL"} continue
                    if {[$path_end check_role] ni $roles} {
                        lappend problems "$name ends at [get_full_name [$path_end pin]] in role [$path_end check_role]"
                        continue
                    }
                    set path [$path_end path]
                    set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
                    set latency [$path_end target_clk_delay]
                    set margin [$path_end margin]
                    set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency + $margin - $data}]
                    set estimate [expr {[touches_macro $path] || [touches_macro [$path_end target_clk_path]]}]
                    set key [list $kind $name [get_name $clock] $edge]
                    if {![dict exists $figures $key] || $value > [lindex [dict get $figures $key] 0]} {
                        dict set figures $key [list $value $estimate [get_full_name [$path_end pin]]]
                    }
                }
            }
        }
    }

    # The worst arrival over every tag, so that an output under a max-delay
    # without clock latency still counts from the clock pin.
    foreach port [all_outputs] {
        set name [get_name $port]
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        foreach edge {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
            if {$path eq "NULL"} continue
            if {![regexp {^\d+ \S+ [v^](?:max|min) (\S+)(?: ([v^]))? } [$path tag] -> clock clock_edge]} {
                lappend problems "$name: unread arrival tag [$path tag]"
                continue
            }
            if {$clock eq "unclocked"} continue
            if {$clock_edge ne "^"} {
                lappend problems "$name is launched by a falling edge of $clock"
            }
            set key [list output $name $clock $edge]
            dict set figures $key [list [$path arrival] [touches_macro $path] [get_full_name [[$path start_path] pin]]]
        }
    }
    return $figures
}

# ==============================================================================
# Reference pins against the mean clock arrival
# ==============================================================================
# The hand-off SDC names one register clock pin per clock for both corners,
# where the flow's constraints find the mean at each corner. The offset is
# the pin's latency, midway between early and late, less that mean.
source /opt/signoff/sdc.tcl
set references {}
foreach clock $clock_ports {
    if {![info exists ::mean_arrival_pin($clock)]} {
        error "the hand-off SDC names no reference pin for $clock"
    }
    set mean [mean_clock_arrival $clock]
    set pin [lindex $::mean_arrival_pin($clock) 0]
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            error "no $side arrival of $clock at [get_full_name $pin]"
        }
        lappend arrivals [$path arrival]
    }
    set latency [sta::time_sta_ui [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2}]]
    lappend references [list $clock [get_full_name $pin] [format %.5f $latency] [format %.5f $mean] \
                            [format %.5f [expr {$latency - $mean}]]]
}

# ==============================================================================
# With and without the block's derates
# ==============================================================================
# The model carries nominal arcs, and the chip derates them as its own cells,
# so it is compared with the routed block without the 5% OCV derates. The
# derated figures are kept beside them.
set problems {}
set derated [port_figures]
unset_timing_derate
set nominal [port_figures]

if {[llength $problems]} {
    error "[llength $problems] paths not read: [join [lrange $problems 0 4] {; }]"
}
if {![dict size $nominal]} {
    error "no port figure found"
}

set handle [open $report w]
puts $handle [join {kind port clock edge nominal_ns derated_ns estimate endpoint} \t]
dict for {key entry} $nominal {
    lassign $entry value estimate endpoint
    set derated_value [expr {[dict exists $derated $key] ? [lindex [dict get $derated $key] 0] : ""}]
    if {$derated_value eq ""} {
        error "[join $key { }] is found without derates only"
    }
    puts $handle [join [concat $key [list [format %.5f [sta::time_sta_ui $value]] \
        [format %.5f [sta::time_sta_ui $derated_value]] $estimate $endpoint]] \t]
}
close $handle

set handle [open [file rootname $report]_reference.tsv w]
puts $handle [join {clock pin latency_ns mean_ns offset_ns} \t]
foreach row $references {
    puts $handle [join $row \t]
}
close $handle
puts "[dict size $nominal] port figures at the $corner corner, parasitics $parasitics, into $report"
