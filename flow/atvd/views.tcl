# ------------------------------------------------------------------------------
# views.tcl
# Hand-off views of atvd, one kind a session
# ------------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/stage.tcl

set views_dir $::env(FLOW_VIEWS)
set view      $::env(FLOW_VIEW)
file mkdir $views_dir

if {$view ni {abstract slow fast func scan}} {
    error "FLOW_VIEW must be abstract, slow, fast, func or scan, not '$view'"
}

read_db $::env(FLOW_PREVIOUS)

# ==============================================================================
# Abstract and netlist
# ==============================================================================
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    write_verilog -remove_cells $fill_cells $views_dir/$design.v
    exit
}

# ==============================================================================
# Mode constraints
# ==============================================================================
# The hand-off SDC of a mode is its sources with the tool's clock-arrival
# helper resolved on this layout, so that it reads in any STA tool.
proc handoff_body {path} {
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    if {![regexp {^# -+$} [lindex $lines 0]] || ![regexp {^# -+$} [lindex $lines 3]]} {
        error "$path does not start with its banner"
    }

    # A sourced file goes, with the comment that introduces it.
    set kept {}
    foreach line [lrange $lines 4 end] {
        if {[regexp {^\s*source\M} $line]} {
            while {[llength $kept] && [string match "#*" [lindex $kept end]]} {
                set kept [lrange $kept 0 end-1]
            }
            continue
        }
        lappend kept $line
    }
    set text [regsub -all {\n{3,}} [string trim [join $kept \n] \n] "\n\n"]

    # The routed block's clocks are propagated.
    set text [regsub -all \
        {if \{\[info exists ::clock_tree_built\][^\n]*\n\s*(set_propagated_clock [^\n]*)\n\}} \
        $text {\1}]
    return [regsub -all {\{\*\}\[at_mean_arrival ([^]\s]+)\]} $text \
        {-clock \1 -reference_pin $mean_arrival_pin(\1)}]
}

if {$view in {func scan}} {
    flow::read_libraries
    foreach corner {slow fast} {
        read_spef -corner $corner $views_dir/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    set sources $::env(FLOW_VIEW_SDC)
    foreach sdc $sources {
        flow::read_constraints $sdc
    }

    set lines {}
    foreach sdc $sources {
        lappend lines {*}[split [handoff_body $sdc] \n] ""
    }
    set text [string trim [join $lines \n] \n]
    foreach pattern {{\msource\M} {at_mean_arrival} {mean_clock_arrival} {::}} {
        if {[regexp -line "^\[^#\]*$pattern.*$" $text found]} {
            error "hand-off SDC of $view still depends on the flow: $found"
        }
    }

    # With both corners loaded, the helper takes the register nearest the
    # mean at both, so one pin serves both corners.
    set pin_lines {}
    foreach clock [lmap object [all_clocks] {get_name $object}] {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "$clock has no mean clock arrival on this layout"
        }
        set pin [get_full_name [lindex $words [expr {$at + 1}]]]
        lappend pin_lines [format "set mean_arrival_pin(%s) \[get_pins {%s}\]" $clock $pin]
    }

    set section [list \
        "# [string repeat = 78]" \
        "# Mean clock arrival" \
        "# [string repeat = 78]" \
        "# Port budgets count from the mean clock arrival at each domain's registers." \
        "# Each pin below is the register clock pin nearest that mean at both corners" \
        "# of the routed block, so the budgets hold for this layout only." \
        {*}$pin_lines ""]

    # The section goes ahead of the first section that uses it.
    set lines [split $text \n]
    set first [lsearch -regexp $lines {mean_arrival_pin\(}]
    if {$first < 0} {
        error "no port budget of $view counts from the mean clock arrival"
    }
    set start [expr {$first - 2}]
    while {$start >= 0 && !([regexp {^# =+$} [lindex $lines $start]]
                            && [regexp {^# =+$} [lindex $lines $start+2]])} {
        incr start -1
    }
    if {$start < 0} {
        error "the first port budget of $view stands in no section"
    }
    set lines [linsert $lines $start {*}$section]

    set banner [list \
        "# [string repeat - 78]" \
        "# ${design}_$view.sdc" \
        "# Hand-off constraints of atvd, $view mode" \
        "# [string repeat - 78]" \
        ""]
    set handle [open $views_dir/${design}_$view.sdc.tmp w]
    puts $handle [join [concat $banner $lines] \n]
    close $handle
    file rename -force $views_dir/${design}_$view.sdc.tmp $views_dir/${design}_$view.sdc
    exit
}

# ==============================================================================
# Libraries of one corner
# ==============================================================================
# Only this corner is loaded. With both, the fast model took the slow
# clock-to-output.
set corner $view
read_liberty $cell_lib($corner)
foreach lib $sram_lib($corner) {
    read_liberty $lib
}

# ==============================================================================
# Constraints without port drivers
# ==============================================================================
# write_timing_model would count the driving cell of every input into its
# arcs, so the functional SDC is read without set_driving_cell.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set model_sdc $views_dir/.${design}_${corner}_model.sdc
set handle [open $model_sdc w]
puts $handle [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
close $handle

set ::clock_tree_built 1
flow::read_constraints $model_sdc
file delete $model_sdc

# ==============================================================================
# Parasitics and timing model
# ==============================================================================
# The kit's rules hold one nominal model, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
