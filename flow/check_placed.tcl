source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PLACED_DB)

set failures 0

# constraints that match nothing
# the reader only warns on a name it cannot find, so every query of the constraints is counted here
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0} {
            incr ::unmatched
            puts "constraint matches nothing: COMMAND $args"
        }
        return $found
    }]
}
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
    puts "$sdc: $unmatched queries match nothing"
    incr failures $unmatched
    set unmatched 0
}

# unconstrained endpoints, clocks and loops in the main mode
read_sdc [lindex $::env(CHECK_SDC) 0]
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
    puts "timing setup is incomplete"
    incr failures
}

# registers without a clock
# the spare flops have their clock pins tied low on purpose and are left out by name. any other register clock
# pin without a clock fails
with_output_to_variable unclocked {check_setup -verbose -no_clock}
set spare_pins 0
set other_pins 0
foreach line [split $unclocked "\n"] {
    set pin [string trim $line]
    if {![string match */* $pin] || [llength $pin] != 1} continue
    if {[string match spare_* $pin]} {
        incr spare_pins
    } else {
        incr other_pins
        puts "register without a clock: $pin"
    }
}
puts "register clock pins without a clock: $other_pins, and $spare_pins of tied-off spare flops"
incr failures $other_pins

# macros legal
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid 5
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "macro not fixed: $name"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro outside the core: $name"
        incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "macro off the manufacturing grid: $name"
        incr failures
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "macros overlap: [$first getName] [$second getName]"
            incr failures
        }
    }
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "supply pin left open: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
incr failures $open_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "grid of $net: $message"
        incr failures
    }
}

puts "placed design checks: $failures failures"
if {$failures} {
    exit 1
}
