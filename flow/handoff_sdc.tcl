source flow/handoff_libraries.tcl
set_thread_count $::env(THREADS)

# every corner in one session, so that one reference register serves all three
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach library [corner_libraries $corner] { read_liberty -corner $corner $library }
}
foreach lef [layout_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
foreach corner $corners {
    read_spef -corner $corner $::env(PARASITICS)/$corner.spef
}

# the project's constraints with the mean-arrival helper, on the built trees
set ::clock_tree_built 1
source $::env(SDC_IN)

# the same lines with each reference register written out by name
# the helper picks the register nearest the mean clock arrival at every corner loaded
set source [open $::env(SDC_IN)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set last_clock [lindex [lsearch -all -regexp $lines {^\s*create_clock\s}] end]
if {$last_clock eq ""} { error "$::env(SDC_IN) creates no clock" }

set written {}
set number 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        lappend written "# reference registers of the routed layout, nearest the mean clock arrival at the [join $corners {, }] corners"
    } elseif {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
        lassign [set ::$name] - found_clock - pin
        if {$found_clock ne $clock || $pin eq ""} { error "no reference register for $clock: [set ::$name]" }
        lappend written "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
    } else {
        lappend written $line
    }
    if {$number == $last_clock} {
        lappend written "# the clock trees are built" "set_propagated_clock \[all_clocks\]"
    }
    incr number
}
if {[lsearch -regexp $written {mean_arrival|mean_clock_arrival|sdc\.tcl}] >= 0} {
    error "a line of $::env(SDC_IN) still needs the sign-off helper"
}

set out [open $::env(SDC_OUT) w]
puts $out [join $written "\n"]
close $out
