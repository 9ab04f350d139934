# ------------------------------------------------------------------------------
# fanout.tcl
# Clock buffers over the Liberty's fanout limit, split on the routed atvd
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

set report_dir $::env(FLOW_REPORTS)
set database   $::env(FLOW_DATABASE)
set stage      $::env(FLOW_STAGE)
set previous_drc $::env(FLOW_PREVIOUS_DRC)
file mkdir $report_dir

set_thread_count $flow_threads
flow::load_stage $::env(FLOW_PREVIOUS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The Liberty's fanout limit of 8 binds clock nets too. The tree builder keeps
# it where a level has buffers, but where its levels are short it leaves some
# out: in run r15 the clk_aud register tree's sinks lay in a flat strip
# (42 by 9 units of 18 um), and each level-1 buffer drove the 16 level-5
# buffers of its half directly, over 380 um. Such a buffer is cloned here: its
# loads are sorted along the longer side of their box and cut into groups of
# at most 8, the first group stays on the buffer, and each further group gets
# a copy of it at the group's centre, driven from the buffer's input net. Only
# the copies move in legalization, and the nets of the split are routed again.
set fanout_limit 8
set block [ord::get_db_block]

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock nets over the limit, each with its driving buffer
proc crowded_clock_nets {limit} {
    set crowded {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[llength [clock_loads $net]] <= $limit} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            error "fanout: [$net getName] has [llength [clock_loads $net]] loads and no buffer to split"
        }
        lappend crowded $net
    }
    return $crowded
}

set crowded [crowded_clock_nets $fanout_limit]
puts "fanout: clock nets over $fanout_limit loads: [llength $crowded]"

if {[llength $crowded]} {
    global_route -start_incremental

    set clones {}
    set touched [dict create]
    foreach net $crowded {
        set buffer   [[$net getFirstOutput] getInst]
        set in_net   [[$buffer findITerm A] getNet]
        set loads    [clock_loads $net]
        set count    [llength $loads]
        set groups   [expr {($count + $fanout_limit - 1) / $fanout_limit}]

        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis   [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -integer -command [list apply {{axis a b} {
            expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}
        }} $axis] $loads]

        # The buffer keeps the group nearest to it, so that its own wire shrinks
        set per_group [expr {($count + $groups - 1) / $groups}]
        set parts {}
        for {set i 0} {$i < $count} {incr i $per_group} {
            lappend parts [lrange $sorted $i [expr {$i + $per_group - 1}]]
        }
        set buffer_pos [lindex [list [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]] $axis]
        set keep 0
        set best ""
        for {set g 0} {$g < [llength $parts]} {incr g} {
            set sum 0
            foreach iterm [lindex $parts $g] {
                incr sum [lindex [location $iterm] $axis]
            }
            set distance [expr {abs($sum / [llength [lindex $parts $g]] - $buffer_pos)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set keep $g
            }
        }

        dict set touched [$in_net getName] $in_net
        dict set touched [$net getName] $net
        for {set g 0} {$g < [llength $parts]} {incr g} {
            if {$g == $keep} continue
            set part [lindex $parts $g]
            set name [$buffer getName]_split$g
            set clone [odb::dbInst_create $block [$buffer getMaster] $name]
            set clone_net [odb::dbNet_create $block clknet_split$g\_[$buffer getName]]
            $clone_net setSigType CLOCK
            [$clone findITerm A] connect $in_net
            [$clone findITerm X] connect $clone_net
            set sx 0
            set sy 0
            foreach iterm $part {
                lassign [location $iterm] x y
                incr sx $x
                incr sy $y
                $iterm disconnect
                $iterm connect $clone_net
            }
            $clone setOrient [$buffer getOrient]
            $clone setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
            $clone setPlacementStatus PLACED
            lappend clones $clone
            dict set touched [$clone_net getName] $clone_net
            puts "fanout: [$buffer getName] gives [llength $part] of its $count loads to $name"
        }
    }
    global_connect

    # Only the copies move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $clones $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
    dict for {name net} $touched {
        if {![llength [$net getGuides]]} {
            error "fanout: $name has no global route guide"
        }
    }

    set left [crowded_clock_nets $fanout_limit]
    if {[llength $left]} {
        error "fanout: [llength $left] clock nets still over $fanout_limit loads"
    }
    foreach net [dict values $touched] {
        puts "fanout: [$net getName] drives [llength [clock_loads $net]] loads"
    }
}

# ==============================================================================
# Detailed route of the changed nets
# ==============================================================================
# As in the eco stage: the report of the stage before is copied when nothing
# changed, and antenna repair runs up to three rounds.
set drc_report $report_dir/${stage}_drc.rpt
if {[llength $crowded]} {
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    for {set round 1} {$round <= 3 && ![catch {check_antennas} violations] && $violations} {incr round} {
        if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20]} {
            break
        }
        detailed_route -output_drc $drc_report -verbose 1
    }
} else {
    file copy -force $previous_drc $drc_report
}

global_connect
check_placement
flow::save_stage $database
