source flow/handoff_libraries.tcl
set corner $::env(CORNER)
set view $::env(PORT_VIEW)
set sdc_file $::env(SDC)

# commands of the timer taken over by a handler, which gets the real one's new name and the arguments
# a global command imported from the timer's namespace would follow the rename, so it is replaced first
proc intercept {command handler} {
    set origin [namespace origin $command]
    set real [namespace qualifiers $origin]::real_[namespace tail $origin]
    if {$origin ne "::$command"} { rename ::$command {} }
    rename $origin $real
    interp alias {} $origin {} {*}$handler $real
    if {$origin ne "::$command"} { interp alias {} ::$command {} {*}$handler $real }
}

# a port delay from a register inside the block, moved to the clock port by that register's arrival
# the timer takes the late arrival for -max and the early one for -min, and moves an output's capture edge rather than its delay
proc referenced_delay {output real args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} { return [$real {*}$args] }
    lassign [lindex $args $at+1] kind name
    if {$kind ne "reference"} { error "reference pin [lindex $args $at+1] is not a register of the package constraints" }
    set args [lreplace $args $at $at+1]
    if {"-max" in $args} {
        set side max
    } elseif {"-min" in $args} {
        set side min
    } else {
        error "a referenced port delay without -max or -min: $args"
    }
    lassign [dict get $::reference $name] early late
    set arrival [expr {($side eq "max" ? $late : $early) * ($output ? -1 : 1)}]
    set valued {-clock -reference_pin}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in $valued} { incr index; continue }
        if {[string is double -strict $word]} {
            return [$real {*}[lreplace $args $index $index [expr {$word + $arrival}]]]
        }
    }
    error "no delay value in $args"
}

proc reference_pins {real args} {
    set name [lindex $args end]
    if {[dict exists $::reference $name]} { return [list reference $name] }
    $real {*}$args
}

# the model in a wrapper that gives the top the block's own port names
proc write_wrapper {file} {
    set scalars {}
    set buses {}
    foreach pin [get_lib_pins */cetu/*] {
        set name [get_name $pin]
        if {[$pin is_bus]} continue
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
            dict set directions $bus [get_property $pin direction]
        } else {
            lappend scalars $name
            dict set directions $name [get_property $pin direction]
        }
    }
    set names [lsort [concat $scalars [dict keys $buses]]]
    set out [open $file w]
    puts $out "module cetu_top ([join $names {, }]);"
    foreach name $names {
        set range ""
        if {[dict exists $buses $name]} {
            set bits [lsort -integer [dict get $buses $name]]
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        puts $out "  [dict get $directions $name] $range$name;"
    }
    puts $out "  cetu u_cetu ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $out "endmodule"
    close $out
}

switch $view {
    project {
        # the layout as sign-off reads it, with the helper's mean arrival at this corner alone
        foreach library [corner_libraries $corner] { read_liberty $library }
        foreach lef [layout_lefs] { read_lef $lef }
        read_def $::env(LAYOUT_DEF)
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
        source $sdc_file
        foreach clock [all_clocks] { set_propagated_clock $clock }
        # the helper's arrivals fixed each net's reduced model before the loads were set
        read_spef $::env(SPEF)
    }
    block {
        foreach library [corner_libraries $corner] { read_liberty $library }
        read_verilog $::env(NETLIST)
        link_design cetu
        read_spef $::env(SPEF)
        # every net with a load must have its parasitics, or the file belongs to another layout
        with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
        if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "unreadable annotation report: $annotation" }
        set missing {}
        foreach line [split $annotation "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            set pin [get_pins -quiet $name]
            set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
            if {$net eq ""} continue
            set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet $name]]}]
            if {$ends > 1} { lappend missing $name }
        }
        if {[llength $missing]} { error "[llength $missing] drivers of loaded nets have no parasitics in $::env(SPEF), such as [lindex $missing 0]" }
        read_sdc $sdc_file
    }
    model {
        # the reference registers are inside the block, so their arrivals come from the block's session
        set ::reference {}
        set block [open $::env(BLOCK_TIMING)]
        foreach line [split [read $block] "\n"] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] eq "reference"} { dict set ::reference [lindex $fields 1] [lrange $fields 2 3] }
        }
        close $block
        if {![dict size $::reference]} { error "$::env(BLOCK_TIMING) gives no reference arrival" }

        foreach library [corner_libraries $corner] { read_liberty $library }
        read_liberty $::env(MODEL)
        write_wrapper $::env(WRAPPER)
        read_verilog $::env(WRAPPER)
        link_design cetu_top

        intercept get_pins reference_pins
        intercept set_input_delay {referenced_delay 0}
        intercept set_output_delay {referenced_delay 1}
        read_sdc $sdc_file
    }
    default {
        error "PORT_VIEW is project, block or model, not $view"
    }
}

# worst path of each port, from an input or to an output
proc ns {seconds} { format %.6f [sta::time_sta_ui $seconds] }

set out [open $::env(PORT_TIMING) w]
puts $out [join {port direction side slack arrival required margin target_latency kind clock other_end} "\t"]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set counted 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} continue
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set ends [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts $out [join [list $name $direction $side none] "\t"]
            continue
        }
        set end [lindex $ends 0]
        if {[$end is_check]} {
            set kind check
        } elseif {[$end is_output_delay]} {
            set kind output_delay
        } elseif {[$end is_path_delay]} {
            set kind path_delay
        } else {
            set kind other
        }
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
        set other [get_full_name [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
        puts $out [join [list $name $direction $side [ns [$end slack]] [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
            [ns [$end margin]] [ns [$end target_clk_delay]] $kind $clock $other] "\t"]
        incr counted
    }
}

# clock arrivals, early and late, at the reference registers, for the model's session
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} { error "no rising clock arrival at [get_full_name $pin]" }
    list $early $late
}
if {$view eq "block"} {
    set source [open $sdc_file]
    set names [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} [read $source]]
    close $source
    foreach {- name} $names {
        puts $out [join [list reference $name {*}[rising_arrival [get_pins $name]]] "\t"]
    }
}
close $out
puts "port paths: $counted"
