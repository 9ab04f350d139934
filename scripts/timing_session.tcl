# ------------------------------------------------------------------------------
# timing_session.tcl
# One-corner timing session for the own checks
# ------------------------------------------------------------------------------
source [file dirname [info script]]/../flow/atvd/setup.tcl
source [file dirname [info script]]/../flow/lib/stage.tcl

namespace eval check {}

proc check::setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

# ==============================================================================
# Design at one corner
# ==============================================================================
# Only the corner's own Liberty is read, as with both corners in one session
# some clock latencies mix the two. Returns the parasitics used and a list of
# what could not be read.
proc check::load_corner {database corner sdc spef} {
    global cell_lib sram_lib
    if {$corner ni {slow fast}} {
        error "CHECK_CORNER must be slow or fast, not $corner"
    }
    foreach file [concat $database $sdc $spef] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    read_db $database
    read_liberty $cell_lib($corner)
    foreach lib $sram_lib($corner) {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    flow::read_constraints $sdc

    if {$spef eq ""} {
        flow::set_rc
        estimate_parasitics -placement
        return [list "placement estimate" {}]
    }

    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.\n(.*)$} \
              $text -> bare partial]} {
        error "no parasitic annotation report"
    }

    # Drivers of nets with no load (unused SRAM outputs and input bits) carry
    # no parasitics and no timing, so only loaded ones count.
    set missing {}
    foreach name [concat [split [string trim $bare] \n] [split [string trim $partial] \n]] {
        set name [string trim $name]
        if {$name ne "" && [check::loaded $name]} {
            lappend missing $name
        }
    }
    set unread {}
    if {[llength $missing]} {
        lappend unread "loaded nets without parasitics in the SPEF: [llength $missing], first [lrange $missing 0 2]"
    }
    return [list "extracted, [file tail $spef]" $unread]
}

proc check::loaded {name} {
    set block [ord::get_db_block]
    set name [string map {\\ {}} $name]
    set slash [string last / $name]
    if {$slash < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            return 1
        }
        set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
    if {$term eq "NULL"} {
        return 1
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}
