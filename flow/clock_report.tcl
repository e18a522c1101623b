proc fail {message} {
  puts stderr "clock report: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database [setting CLOCK_DB]
if {$database eq ""} { fail "CLOCK_DB is not set" }
if {![file readable $database]} { fail "no database at $database" }
set sdc_file [setting CLOCK_SDC constraints/func.sdc]
if {![file readable $sdc_file]} { fail "no constraints at $sdc_file" }
set power_file [setting CLOCK_POWER]
if {$power_file ne "" && ![file readable $power_file]} { fail "no power table at $power_file" }
set clock_names [setting CLOCK_NAMES "clk_base pclk"]
set out_dir [setting CLOCK_OUT build/clock_report]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set corners {slow fast}
set spef(slow) [setting CLOCK_SPEF_SLOW]
set spef(fast) [setting CLOCK_SPEF_FAST]
foreach corner $corners {
  if {$spef($corner) ne "" && ![file readable $spef($corner)]} { fail "no $corner parasitics at $spef($corner)" }
}
file mkdir $out_dir
set_thread_count [setting THREADS 4]

# libraries as sign-off reads them
# the kit has the sram's fast view at -55 C only
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners {*}$corners
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib

if {[catch {read_db $database} message]} { fail "cannot read $database as a database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock_name $clock_names {
  if {![llength [get_clocks -quiet $clock_name]]} { fail "$sdc_file creates no clock $clock_name" }
}
set_propagated_clock [all_clocks]

# parasitics per corner
set estimated 0
foreach corner $corners {
  if {$spef($corner) ne ""} {
    read_spef -corner $corner $spef($corner)
    set parasitics($corner) "spef $spef($corner)"
  } else {
    set estimated 1
    set parasitics($corner) "estimated from placement"
  }
}
if {$estimated} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc sta_name {name} {
  string map {\\ {}} $name
}

proc stage_kind {master} {
  if {[regexp {^sg13g2_(buf|inv)_} $master all kind]} { return $kind }
  if {[regexp {^sg13g2_s?lgcp_} $master]} { return gate }
  return ""
}

# clock arrival at a pin
# early and late arrival of the rising source edge, with the derates of the constraints. an inverted branch takes
# the falling transition at the pin
proc clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  set number {([-0-9.]+|---)}
  if {![regexp "\\($clock \\^\\) r $number:$number f $number:$number" $text all rise_early rise_late fall_early fall_late]} {
    return {}
  }
  if {$rise_late ne "---" && $rise_early ne "---"} { return [list $rise_early $rise_late] }
  if {$fall_late ne "---" && $fall_early ne "---"} { return [list $fall_early $fall_late] }
  return {}
}

proc sink_arrival {clock pin corner} {
  set arrival [clock_arrival $clock $pin $corner]
  if {![llength $arrival]} { fail "no arrival of $clock at $pin ($corner)" }
  return $arrival
}

# registers of one clock at the port pins
# a register that the walk did not reach counts when the clock arrives at it, so one behind a mux still shows
proc port_registers {clock ports} {
  set found {}
  set port_objects [get_ports -quiet $ports]
  if {![llength $port_objects]} { fail "no ports match $ports" }
  foreach pin [concat [get_fanout -from $port_objects -endpoints_only] [get_fanin -to $port_objects -startpoints_only]] {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || ![get_property $inst is_sequential] || [get_property $inst is_macro]} continue
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock"] {
      set name [get_full_name $clock_pin]
      if {[dict exists $::sink_pins $name] || [llength [clock_arrival $clock $clock_pin [lindex $::corners 0]]]} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

set report [open $out_dir/clock_report.tsv w]
proc row {args} { puts $::report [join $args \t] }

row database [file normalize $database]
row constraints [file normalize $sdc_file]
foreach corner $corners { row parasitics $corner {*}$parasitics($corner) }
row power [expr {$power_file eq "" ? "none" : [file normalize $power_file]}]

# insertion delay and skew
# mid is the mean of the early and late arrival, which takes the symmetric derates of the constraints back out.
# late is the derated arrival that setup sees
proc arrival_rows {kind corner group pins} {
  foreach pin $pins {
    lassign $::arrival($corner,$pin) early late
    lappend mid [expr {($early + $late) / 2.0}]
    lappend slow $late
  }
  set values {}
  foreach list [list $mid $slow] {
    lassign [stats $list] low mean high
    lappend values [format %.4f $low] [format %.4f $mean] [format %.4f $high] [format %.4f [expr {$high - $low}]]
  }
  row $kind $corner $group [llength $pins] {*}$values
}

# port groups of each clock
set port_groups [dict create \
  clk_base [dict create west {link*} east {fpga_*}] \
  pclk [dict create apb {apb_*}]]

set gate_file [open $out_dir/clock_gates.tsv w]
puts $gate_file [join {clock gate cell level sinks} \t]

foreach clock_name $clock_names {
  if {![dict exists $port_groups $clock_name]} { fail "no port groups are set for clock $clock_name" }
  foreach name {level_sinks by_cell by_level level_stages gate_sinks level_wire power level_power kind_power
                group_count group_low arrival} {
    array unset $name
  }
  set flop_internal 0.0

  # walk the tree from the port
  # buffers and inverters pass the clock on from any input, a clock gate only from its clock pin. any other load
  # stops the walk and is listed, so that a mux or a clock used as data shows up rather than vanishing
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL"} { fail "no port $clock_name in $database" }
  set port_net [$port getNet]
  if {$port_net eq "NULL"} { fail "port $clock_name has no net" }

  set stages {}
  set sinks {}
  set others {}
  set nets [list [list $port_net 0]]
  set queue [list [list $port_net 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      set kind [stage_kind $master]
      if {$kind eq "gate" && $pin_name ne "CLK"} { set kind "" }
      if {$kind eq ""} {
        set full [sta_name [$inst getName]]/$pin_name
        set sta_pin [get_pins -quiet [$inst getName]/$pin_name]
        if {[llength $sta_pin] && [get_property $sta_pin is_register_clock]} {
          lappend sinks [list $full [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}] $level $gate $master]
        } else {
          lappend others [list $full $master $level]
        }
        continue
      }
      set inner $gate
      if {$kind eq "gate"} { set inner [sta_name [$inst getName]] }
      lappend stages [list [sta_name [$inst getName]] $master $kind [expr {$level + 1}] $gate]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend queue [list [$output getNet] [expr {$level + 1}] $inner]
        lappend nets [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
  if {![llength $sinks]} { fail "no clock sinks behind port $clock_name" }
  set sink_pins [dict create]
  foreach sink $sinks { dict set sink_pins [lindex $sink 0] 1 }

  foreach corner $corners {
    foreach sink $sinks {
      lassign $sink pin kind
      set arrival($corner,$pin) [sink_arrival $clock_name $pin $corner]
    }
  }

  set groups [dict get $port_groups $clock_name]
  set group_pins [dict create]
  dict for {side ports} $groups {
    set pins [port_registers $clock_name $ports]
    if {![llength $pins]} { fail "no registers of $clock_name at the $side port pins ($ports)" }
    dict set group_pins $side $pins
  }

  row clock $clock_name

  foreach corner $corners {
    foreach group {all register sram} {
      set pins {}
      foreach sink $sinks {
        lassign $sink pin kind
        if {$group eq "all" || $group eq $kind} { lappend pins $pin }
      }
      if {![llength $pins]} {
        row arrival $corner $group 0
        continue
      }
      arrival_rows arrival $corner $group $pins
    }
    set every {}
    dict for {side pins} $group_pins {
      foreach pin $pins {
        if {![info exists arrival($corner,$pin)]} { set arrival($corner,$pin) [sink_arrival $clock_name $pin $corner] }
      }
      lappend every {*}$pins
      arrival_rows port_arrival $corner $side $pins
    }
    if {[dict size $group_pins] > 1} { arrival_rows port_arrival $corner all [lsort -unique $every] }
  }

  # levels
  set max_level 0
  foreach sink $sinks {
    lassign $sink pin kind level
    incr level_sinks($level)
    set max_level [expr {max($max_level, $level)}]
  }
  foreach stage $stages {
    lassign $stage name master kind level
    set max_level [expr {max($max_level, $level)}]
  }
  row levels $max_level [llength $sinks] [llength [lsearch -all -index 1 $sinks register]] \
    [llength [lsearch -all -index 1 $sinks sram]] [llength $others]
  for {set level 0} {$level <= $max_level} {incr level} {
    if {[info exists level_sinks($level)]} { row sink_level $level $level_sinks($level) }
  }
  foreach other $others { row other_load {*}$other }

  # buffers by type and level
  foreach stage $stages {
    lassign $stage name master kind level
    incr by_cell($master)
    incr by_level($level,$master)
    incr level_stages($level)
  }
  foreach master [lsort [array names by_cell]] { row cell $master $by_cell($master) }
  for {set level 1} {$level <= $max_level} {incr level} {
    set cells {}
    foreach key [lsort [array names by_level $level,*]] {
      lappend cells [lindex [split $key ,] 1]=$by_level($key)
    }
    row stage_level $level [expr {[info exists level_stages($level)] ? $level_stages($level) : 0}] [join $cells " "]
  }

  # clock gates and what they drive
  foreach sink $sinks {
    lassign $sink pin kind level gate
    if {$gate ne ""} { incr gate_sinks($gate) }
  }
  set gate_counts {}
  foreach stage $stages {
    lassign $stage name master kind level
    if {$kind ne "gate"} continue
    set count [expr {[info exists gate_sinks($name)] ? $gate_sinks($name) : 0}]
    lappend gate_counts $count
    puts $gate_file [join [list $clock_name $name $master $level $count] \t]
  }
  set gated [tcl::mathop::+ 0 {*}$gate_counts]
  if {[llength $gate_counts]} {
    lassign [stats $gate_counts] low mean high
    row gates [llength $gate_counts] $gated $low [format %.1f $mean] $high
  } else {
    row gates 0 0 - - -
  }

  # wire length of the clock nets
  set routed 0
  set unrouted 0
  set wire_total 0
  foreach item $nets {
    lassign $item net level
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    incr routed
    set length [expr {double([$wire getLength]) / $dbu}]
    set wire_total [expr {$wire_total + $length}]
    if {![info exists level_wire($level)]} { set level_wire($level) 0.0 }
    set level_wire($level) [expr {$level_wire($level) + $length}]
  }
  row wire [llength $nets] $routed $unrouted [format %.1f $wire_total]
  foreach level [lsort -integer [array names level_wire]] {
    row wire_level $level [format %.1f $level_wire($level)]
  }

  # clock power by level
  # a net's switching power is booked on its driver, so each level's figure holds the wire and pin load it drives,
  # the flops' clock pins on the leaf level among them
  if {$power_file ne ""} {
    set table [open $power_file]
    set header [split [gets $table] \t]
    foreach column {instance cell internal_w switching_w leakage_w total_w} {
      set index($column) [lsearch -exact $header $column]
      if {$index($column) < 0} { fail "power table $power_file has no column $column" }
    }
    set wanted [dict create]
    foreach stage $stages { dict set wanted [lindex $stage 0] [lindex $stage 1] }
    foreach sink $sinks {
      lassign $sink pin kind level gate master
      if {$kind eq "register"} { dict set wanted [regsub {/[^/]+$} $pin {}] $master }
    }
    set line_number 1
    while {[gets $table line] >= 0} {
      incr line_number
      set fields [split $line \t]
      if {[llength $fields] != [llength $header]} { fail "$power_file line $line_number has [llength $fields] fields" }
      set name [lindex $fields $index(instance)]
      if {![dict exists $wanted $name]} continue
      if {[lindex $fields $index(cell)] ne [dict get $wanted $name]} {
        fail "$power_file gives $name as [lindex $fields $index(cell)], the database as [dict get $wanted $name]"
      }
      foreach column {internal_w switching_w leakage_w total_w} {
        set value [lindex $fields $index($column)]
        if {![string is double -strict $value]} { fail "$power_file line $line_number has $column '$value'" }
        set power($name,$column) $value
      }
    }
    close $table
    foreach stage $stages {
      lassign $stage name master kind level
      if {![info exists power($name,total_w)]} { fail "$power_file has no row for clock cell $name" }
      foreach column {internal_w switching_w leakage_w total_w} {
        if {![info exists level_power($level,$column)]} { set level_power($level,$column) 0.0 }
        set level_power($level,$column) [expr {$level_power($level,$column) + $power($name,$column)}]
        if {![info exists kind_power($kind)]} { set kind_power($kind) 0.0 }
      }
      set kind_power($kind) [expr {$kind_power($kind) + $power($name,total_w)}]
    }
    for {set level 1} {$level <= $max_level} {incr level} {
      if {![info exists level_power($level,total_w)]} continue
      set values {}
      foreach column {internal_w switching_w leakage_w total_w} { lappend values [format %.4e $level_power($level,$column)] }
      row power_level $level {*}$values
    }
    foreach kind [lsort [array names kind_power]] { row power_kind $kind [format %.4e $kind_power($kind)] }

    # flop clock pins, an estimate
    # the table does not split a flop's internal power by pin. the quietest flop of each cell type behind the same
    # gate is taken as one whose data did not move, so its internal power stands for the clock pin alone
    foreach sink $sinks {
      lassign $sink pin kind level gate master
      if {$kind ne "register"} continue
      set name [regsub {/[^/]+$} $pin {}]
      if {![info exists power($name,internal_w)]} { fail "$power_file has no row for register $name" }
      set group $gate,$master
      incr group_count($group)
      set value $power($name,internal_w)
      if {![info exists group_low($group)] || $value < $group_low($group)} { set group_low($group) $value }
      if {![info exists flop_internal]} { set flop_internal 0.0 }
      set flop_internal [expr {$flop_internal + $value}]
    }
    set flop_clock 0.0
    foreach group [array names group_count] {
      set flop_clock [expr {$flop_clock + $group_count($group) * $group_low($group)}]
    }
    row power_flops [array size group_count] [format %.4e $flop_internal] [format %.4e $flop_clock]
  }

  # flops that a metal-only change joined to a leaf, against the other sinks of that leaf
  set added_file [setting CLOCK_ADDED]
  if {$clock_name eq "clk_base" && $added_file ne ""} {
    if {![file readable $added_file]} { fail "no list of added flops at $added_file" }
    set added [split [string trim [read [set handle [open $added_file]]]] \n]
    close $handle
    if {![llength $added]} { fail "$added_file lists no flop" }
    foreach name $added {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "no instance $name of $added_file" }
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq "NULL"} { fail "$name has no clock" }
      set others {}
      foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        lappend others "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
      if {![llength $others]} { fail "$name is alone on [$leaf getName]" }
      foreach corner $corners {
        lassign [sink_arrival $clock_name [get_pins [sta_name $name]/CLK] $corner] early late
        set mids {}
        foreach pin $others {
          lassign [sink_arrival $clock_name [get_pins $pin] $corner] other_early other_late
          lappend mids [expr {($other_early + $other_late) / 2.0}]
        }
        lassign [stats $mids] low mean high
        row added_flop $corner $name [$leaf getName] [format %.4f [expr {($early + $late) / 2.0}]] [llength $others] \
          [format %.4f $low] [format %.4f $high]
      }
    }
  }
}
close $gate_file
close $report
puts "clock report: [join $clock_names { and }] written to $out_dir/clock_report.tsv"
