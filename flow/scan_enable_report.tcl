proc fail {message} {
  puts stderr "scan enable report: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database [setting SCAN_ENABLE_DB]
if {$database eq "" || ![file readable $database]} { fail "no database at '$database'" }
set sdc_file [setting SCAN_ENABLE_SDC constraints/shift.sdc]
if {![file readable $sdc_file]} { fail "no constraints at $sdc_file" }
set out_file [setting SCAN_ENABLE_OUT build/scan_enable/scan_enable.tsv]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set corner [setting SCAN_ENABLE_CORNER slow_1p08V_125C]
set spef_file [setting SCAN_ENABLE_SPEF]
set clocks [setting SCAN_ENABLE_CLOCKS propagated]
if {$clocks ni {propagated ideal}} { fail "clocks must be propagated or ideal, not '$clocks'" }
if {$spef_file ne "" && ![file readable $spef_file]} { fail "no parasitics at $spef_file" }
file mkdir [file dirname $out_file]
set_thread_count [setting THREADS 4]

# one corner a session, with the libraries as sign-off reads them
# the kit has the sram's fast view at -55 C only
set cell_lib $platform/lib/sg13g2_stdcell_$corner.lib
if {![file readable $cell_lib]} { fail "no cell library for corner $corner" }
read_liberty $cell_lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[string map {m40C m55C} $corner].lib
set limit ""
set library [open $cell_lib]
while {[gets $library line] >= 0} {
  if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> limit]} { break }
}
close $library
if {$limit eq ""} { fail "$cell_lib gives no default_max_transition" }

if {[catch {read_db $database} message]} { fail "cannot read $database as a database: $message" }
set block [ord::get_db_block]

# a placed layout has no clock tree yet, so it is timed on ideal clocks and its port delay counts from the edge
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc_file
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

# scan pins in the layout
# every mux-D flop takes scan_en at SCE, and every clock gate takes it at SCE as its test enable
set expected {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master] || [string match sg13g2_slgcp* $master]} {
    set term [$inst findITerm SCE]
    if {$term ne "NULL" && [$term getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend expected "[$inst getName]/SCE"
    }
  }
}
if {[llength $expected] == 0} { fail "the layout has no scan flop or clock gate" }

# walk the tree from the port
# repair builds it of buffers and inverter pairs, so a scan pin reached through an odd number of inverters is a fault
set port_net [$block findNet scan_en]
if {$port_net eq "NULL"} { fail "no net scan_en" }
set level_of [dict create]
set buffers 0
set front [list [list $port_net 0 0]]
while {[llength $front] > 0} {
  set next {}
  foreach entry $front {
    lassign $entry net level inversions
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} { continue }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set name "[$inst getName]/[[$term getMTerm] getName]"
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        incr buffers
        set inverted [expr {$inversions + [string match sg13g2_inv_* $master]}]
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { fail "[$inst getName] on the tree drives nothing" }
        lappend next [list [$output getNet] [expr {$level + 1}] $inverted]
      } elseif {[[$term getMTerm] getName] eq "SCE"} {
        if {$inversions % 2} { fail "$name takes scan_en inverted" }
        dict set level_of $name $level
      } else {
        fail "$name ($master) is on the scan enable tree but is neither a buffer, an inverter nor a scan pin"
      }
    }
  }
  set front $next
}

set missing {}
foreach pin $expected {
  if {![dict exists $level_of $pin]} { lappend missing $pin }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] scan pins are not on the scan enable tree, first [lindex $missing 0]"
}

# slew and arrival at every sink
set levels [lsort -integer -unique [dict values $level_of]]
set port_arrival [get_property [get_ports scan_en] arrival_max_rise]
set low inf
set high -inf
set worst_slew 0
set worst_pin ""
foreach name [dict keys $level_of] {
  set pin [get_pins $name]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
set setup [get_property [get_ports scan_en] slack_max]
set hold [get_property [get_ports scan_en] slack_min]

set output [open $out_file w]
puts $output [join {corner sinks buffers levels_min levels_max port_arrival_ns delay_min_ns delay_max_ns spread_ns
  worst_slew_ns worst_slew_pin slew_limit_ns setup_slack_ns hold_slack_ns parasitics clocks} "\t"]
puts $output [join [list $corner [dict size $level_of] $buffers [lindex $levels 0] [lindex $levels end] \
  [format %.3f $port_arrival] [format %.3f [expr {$low - $port_arrival}]] [format %.3f [expr {$high - $port_arrival}]] \
  [format %.3f [expr {$high - $low}]] [format %.3f $worst_slew] $worst_pin $limit [format %.3f $setup] [format %.3f $hold] \
  $parasitics $clocks] "\t"]
close $output

if {$worst_slew > $limit} { fail "$corner: slew [format %.3f $worst_slew] ns at $worst_pin exceeds the library limit of $limit ns" }
if {$setup < 0 || $hold < 0} { fail "$corner: scan_en misses its budget, setup slack $setup ns, hold slack $hold ns" }
puts "scan enable tree at $corner: [dict size $level_of] pins, $buffers buffers, levels [lindex $levels 0] to [lindex $levels end]"
