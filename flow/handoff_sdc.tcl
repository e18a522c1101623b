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

# the clock whose registers each reset pin reaches, from the paths of its latency-free bound
proc captured_clock {port} {
    set clocks {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        if {$clock ne "NULL" && [get_name $clock] ni $clocks} { lappend clocks [get_name $clock] }
    }
    if {[llength $clocks] != 1} { error "$port reaches the registers of [llength $clocks] clocks: $clocks" }
    lindex $clocks 0
}

set written {}
set number 0
set references {}
foreach line $lines {
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> - name clock]} {
        dict set references $clock $name
    }
}
foreach line $lines {
    if {[regexp {^\s*set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^\}]+)\}\]\s*$} $line -> bound ports]} {
        # the reset pins get a budget against the clock of the flops they clear, so that the models carry them like
        # any other pin. It is that clock's period less the project's latency-free bound, so a top that keeps it
        # keeps the bound, and at least half the period, which leaves the other half to the block's reset tree
        # the explanation above the bound is replaced too, the short label stays
        while {[string match "#*" [lindex $written end]] && [llength [lindex $written end]] > 6} {
            set written [lrange $written 0 end-1]
        }
        lappend written "# each pin's budget is the period of the clock it reaches less the bound of $bound ns from the pin, or half the period"
        foreach port $ports {
            set clock [captured_clock $port]
            if {![dict exists $references $clock]} { error "no reference register for $clock, which $port reaches" }
            set period [get_property [get_clocks $clock] period]
            if {$bound > $period} { error "$port: the bound of $bound ns is longer than the period of $clock" }
            set budget [expr {max($period - $bound, $period / 2.0)}]
            lappend written [format {set_input_delay {*}$%s -max %.2f [get_ports %s]} [dict get $references $clock] $budget $port]
            lappend written [format {set_input_delay {*}$%s -min 0.0 [get_ports %s]} [dict get $references $clock] $port]
            puts [format "%s: budget %.2f ns against %s" $port $budget $clock]
        }
        incr number
        continue
    }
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
