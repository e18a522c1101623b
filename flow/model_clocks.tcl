source flow/handoff_libraries.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# the routed block at one corner, with the package's constraints and the corner's sign-off parasitics
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design cetu
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# the registers that the package's constraints count each clock's budgets from
set source [open $::env(SDC)]
set references [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $source]]
close $source
foreach clock [all_clocks] {
    if {[lsearch -exact $references [get_name $clock]] < 0} {
        error "the constraints name no reference register for [get_name $clock]"
    }
}

# arrival of a clock at the block's own port, behind the driving cell of the constraints
proc port_arrival {clock pin delay} {
    with_output_to_variable text [list report_checks -from [get_pins $pin] -path_delay $delay \
        -format full_clock_expanded -digits 6]
    if {![regexp "\\s(\\S+)\\s+\\^ $clock \\(in\\)" $text -> arrival]} {
        error "no arrival of $clock at its port on the path from $pin"
    }
    return $arrival
}

# a virtual clock for each, arriving early and late as its reference register's clock pin does
# the latency is counted from the block's clock pin and the top adds its own arrival there, because a top that
# reaches the pin later than the driver of this session would otherwise read every input's setup optimistic
set out [open $::env(CLOCKS_OUT) w]
puts $out "# virtual clocks of the port budgets for a top that times the block by its $::env(MODE) model at $corner"
puts $out "# each arrives as the clock at the block's reference register, early and late with the block's derates,"
puts $out "# counted from the block's clock pin, where the top gives its own early and late arrival in cetu_clock_pin"
set names [lmap {- clock -} $references { set clock }]
puts $out "foreach cetu_clock {$names} {"
puts $out "    if {!\[info exists cetu_clock_pin(\$cetu_clock)\] || \[llength \$cetu_clock_pin(\$cetu_clock)\] != 2} {"
puts $out "        error \"set cetu_clock_pin(\$cetu_clock) to the top's early and late arrival at the block's \$cetu_clock pin\""
puts $out "    }"
puts $out "}"
foreach {- clock pin} $references {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
    }
    set port_early [port_arrival $clock $pin min]
    set port_late [port_arrival $clock $pin max]
    set period [get_property [get_clocks $clock] period]
    puts $out ""
    puts $out [format "create_clock -name %s_io -period %g" $clock $period]
    puts $out [format "set_clock_latency -source -early \[expr {%.4f + \[lindex \$cetu_clock_pin(%s) 0\]}\] \[get_clocks %s_io\]" \
        [expr {$early - $port_early}] $clock $clock]
    puts $out [format "set_clock_latency -source -late \[expr {%.4f + \[lindex \$cetu_clock_pin(%s) 1\]}\] \[get_clocks %s_io\]" \
        [expr {$late - $port_late}] $clock $clock]
    puts [format "%s %s at %s: early %.4f late %.4f ns, at the port %.4f %.4f ns" $corner $clock $pin $early $late $port_early $port_late]
}
close $out
