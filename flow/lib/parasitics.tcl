# ------------------------------------------------------------------------------
# parasitics.tcl
# Sign-off RC corners of the extracted parasitics
# ------------------------------------------------------------------------------

namespace eval flow {}

# The kit's extraction rules hold one nominal model. The sign-off times the
# slow corner with its capacitance scaled by 1.12 and the fast corner by
# 0.88, and keeps the resistance nominal.
namespace eval flow {
    variable capacitance_scale
    array set capacitance_scale {
        slow  1.12
        fast  0.88
    }
}

# A copy of a nominal SPEF whose capacitance unit carries the corner's scale.
proc flow::corner_spef {nominal corner target} {
    variable capacitance_scale
    if {![info exists capacitance_scale($corner)]} {
        error "no RC corner $corner, only [lsort [array names capacitance_scale]]"
    }
    set source [open $nominal]
    set copy [open $target.tmp w]
    fconfigure $source -translation binary
    fconfigure $copy -translation binary
    set scaled 0
    for {set line_number 0} {$line_number < 40 && [gets $source line] >= 0} {incr line_number} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $capacitance_scale($corner) PF"
            set scaled 1
        }
        puts $copy $line
    }
    fcopy $source $copy
    close $source
    close $copy
    if {!$scaled} {
        file delete $target.tmp
        error "$nominal has no *C_UNIT 1 PF line to scale"
    }
    file rename -force $target.tmp $target
}

# Run as a script, it writes one copy: tclsh parasitics.tcl NOMINAL CORNER TARGET
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    if {[llength $::argv] != 3} {
        puts stderr "usage: tclsh [info script] NOMINAL_SPEF slow|fast TARGET_SPEF"
        exit 2
    }
    flow::corner_spef {*}$::argv
}
