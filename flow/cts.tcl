set_thread_count $::env(THREADS)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports $::env(REPORTS)
file mkdir $reports

# libraries by corner
define_corners slow fast
read_liberty -corner slow $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

read_db $::env(DB_IN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# sram clock pins
# the SRAM clock pins are taken off the clock before the tree is built and hung on register leaves afterwards. the
# builder would otherwise give the macros a branch of their own that arrives well before the flops, which costs hold
# buffers on all 336 macro inputs
set clock_port_net [[$block findBTerm clk_base] getNet]
set sram_clock_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_port_net} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "sram clock pins taken off the tree: [llength $sram_clock_pins]"

# band between the tile rows
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[$box yMax] < $mid_y} { set band_low [expr {max($band_low, [$box yMax])}] }
  if {[$box yMin] > $mid_y} { set band_high [expr {min($band_high, [$box yMin])}] }
}
set band_y [expr {($band_low + $band_high) / 2}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
puts [format "band from %.1f to %.1f um, trunk root at x %.1f um" \
  [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}] [expr {double($center_x) / $dbu}]]

# trunk from the south pin to the band centre
# the root of the tree stands at the middle of the band, so the west link registers and the east FPGA registers lie
# the same distance from it and the builder balances the two ends from one point. buffers are put in from the far
# end back towards the pin, each taking over the loads of the net it is put on
set pin_box [[$block findBTerm clk_base] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_step [expr {700 * $dbu}]
set corner_points [list [list $center_x $band_y] [list $pin_x $band_y] [list $pin_x $pin_y]]
set trunk_points {}
foreach from [lrange $corner_points 0 end-1] to [lrange $corner_points 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {double($i) / $count}]
    lappend trunk_points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
  }
}
set index [llength $trunk_points]
set trunk {}
foreach point $trunk_points {
  lassign $point x y
  lappend trunk [insert_buffer -buffer_cell sg13g2_buf_16 -net clk_base \
    -location [list [expr {double($x) / $dbu}] [expr {max(double($y) / $dbu, 15.0)}]] \
    -buffer_name clk_trunk_$index -net_name clk_trunk_net_$index]
  incr index -1
}
set root_net [get_nets -of_objects [get_pins -of_objects [lindex $trunk 0] -filter "direction == output"]]
puts "trunk: [llength $trunk] buffers, root net [get_full_name $root_net]"

# registers on the free clock
# only leaves whose registers all hang on the root before the tree is built may take an sram clock pin. a leaf
# behind a clock gate would stop the macro's clock whenever the gate is closed
set free_registers [dict create]
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential]} { dict set free_registers [get_full_name $cell] 1 }
}
puts "registers on the free clock: [dict size $free_registers]"
# no legalization here. the buffers land on legal sites already, and a legalization right after buffering the clock
# port pulled some 3,000 cells out of the sram channels towards the west ports
set_dont_touch $trunk

# pclk root at its pin
# left to the builder, the root of the pclk tree stood at the middle of its 90 registers, about 620 um and 918 um of
# wire from the pin. the package's models then read every APB port about 13 ps optimistic in setup and 24 ps
# pessimistic in hold, and scan_en 151 ps optimistic in shift, against the routed block (run 045). a buffer in the
# first row at the pin drives that wire, so a chip top's driver sees one input pin, as the models assume
set pclk_box [[$block findBTerm pclk] getBBox]
set pclk_x [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2.0 / $dbu}]
set pclk_y [expr {([$pclk_box yMin] + [$pclk_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set pclk_place_y [expr {min(max($pclk_y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 4.0)}]
set pclk_port [insert_buffer -buffer_cell sg13g2_buf_16 -net pclk -location [list $pclk_x $pclk_place_y] \
  -buffer_name clk_pclk_port -net_name pclk_port_net]
set_dont_touch $pclk_port
puts [format "pclk port buffer at %.1f %.1f um" $pclk_x $pclk_place_y]

# register tree
# the builder is left to find the clocks from their pins, so that the nets behind the clock gates are balanced against
# the rest. the trunk is dont_touch and stays as built. leaves take up to eight sinks, the IHP fanout limit that
# sign-off also holds the clock nets to, within 150 um. repeaters up to 650 um apart keep the tree at about ten
# levels on this outline, and the slew aim of about 115 ps at the slow corner stays below the 150 ps that sign-off
# allows at the typical one
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 150 -distance_between_buffers 650 -load_ratio 0.75 \
  -max_skew 0.15 -apply_ndr none
detailed_placement

# sram clock pins onto the nearest free leaves
# a leaf takes pins while it stays within the fanout limit of eight
set leaves {}
foreach net [get_nets -hierarchical *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {$master ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  set registers 0
  foreach load $loads {
    if {[dict exists $free_registers [get_full_name [get_cells -of_objects $load]]]} { incr registers }
  }
  if {$registers != [llength $loads]} continue
  set db_net [$block findNet [get_full_name $net]]
  if {[$db_net getSigType] ne "CLOCK"} continue
  lappend leaves [list $db_net [llength $loads]]
}
puts "register leaves open for sram clock pins: [llength $leaves]"
set macro_clock_reach 150.0
set far_pins [dict create]
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 1e18
  set best_index -1
  set index 0
  foreach leaf $leaves {
    lassign $leaf net loads
    if {$loads < 8} {
      lassign [[$net getFirstOutput] getAvgXY] ok x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_index $index
      }
    }
    incr index
  }
  $iterm connect $best
  lset leaves $best_index 1 [expr {[lindex $leaves $best_index 1] + 1}]
  puts [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / $dbu}]]
  if {$best_distance > $macro_clock_reach * $dbu} {
    dict lappend far_pins [$best getName] $iterm
  }
}

# sram clock pins beyond a leaf's reach get a buffer of their own beside the leaf's driver, which drives the long
# wire, since the wire and the macro's pin capacitance would otherwise slow the leaf's edge at its registers too
set far_count 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {leaf pins} $far_pins {
  incr far_count
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$far_count]
  set net [odb::dbNet_create $block sram_clock_net_$far_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $leaf]
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [[[$block findNet $leaf] getFirstOutput] getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%d sram clock pins of %s buffered at %.1f %.1f um" [llength $pins] $leaf \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {$far_count} {
  global_connect
  detailed_placement
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew_before_repair.rpt
proc worst_slack {corner delay} {
  with_output_to_variable text [list report_checks -corner $corner -path_delay $delay -group_path_count 1 -digits 3]
  set worst ""
  foreach {all value} [regexp -all -inline {(-?[0-9.]+) +slack} $text] {
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}
proc slack_summary {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out "$corner setup [worst_slack $corner max] hold [worst_slack $corner min]"
  }
  close $out
  puts [exec cat $file]
}
slack_summary $reports/cts_slack_before_repair.rpt

# setup, then hold at both corners
repair_timing -setup -setup_margin 0.0
set before [get_cells *]
# the macro inputs ask up to 1.0 ns of hold at the slow corner, and the rx data inputs have a minimum input delay of
# zero at the fast one. a margin of 0.1 ns covers what routing and extraction take back
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# where the hold cells went
set hold_cells {}
foreach inst [get_cells *] {
  if {[lsearch -exact $before $inst] < 0} { lappend hold_cells $inst }
}
set near_macro 0
set near_port 0
foreach inst $hold_cells {
  set db_inst [$block findInst [get_full_name $inst]]
  lassign [$db_inst getLocation] x y
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    if {$x > [$box xMin] - 60 * $dbu && $x < [$box xMax] + 60 * $dbu && $y > [$box yMin] - 60 * $dbu && $y < [$box yMax] + 60 * $dbu} {
      incr near_macro
      break
    }
  }
  if {$x < [$core xMin] + 60 * $dbu || $x > [$core xMax] - 60 * $dbu} { incr near_port }
}
puts "hold cells: [llength $hold_cells], within 60 um of a macro: $near_macro, within 60 um of the west or east edge: $near_port"

# skew at the port registers
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\(clk_base \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} { return [expr {($early + $late) / 2}] }
  return ""
}
proc port_registers {ports} {
  set found {}
  foreach pin [concat [get_fanout -from [get_ports $ports] -endpoints_only] \
                      [get_fanin -to [get_ports $ports] -startpoints_only]] {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || ![get_property $inst is_sequential] || [get_property $inst is_macro]} continue
    lappend found [get_pins -of_objects $inst -filter "is_register_clock"]
  }
  return [lsort -unique $found]
}
set skew_report [open $reports/cts_port_skew.rpt w]
foreach corner {slow fast} {
  set arrivals {}
  foreach {side ports} {west {link*} east {fpga_*}} {
    foreach pin [port_registers $ports] {
      set arrival [clock_arrival $pin $corner]
      if {$arrival ne ""} { lappend arrivals [list $side $arrival] }
    }
  }
  if {![llength $arrivals]} continue
  set values [lmap item $arrivals { lindex $item 1 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach side {west east} {
    set own [lmap item $arrivals { if {[lindex $item 0] ne $side} continue; lindex $item 1 }]
    puts $skew_report [format "%s %s: %d registers, arrival %.3f to %.3f ns, mean of all %.3f ns, worst off mean %.3f ns" \
      $corner $side [llength $own] [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] $mean \
      [tcl::mathfunc::max [expr {abs([tcl::mathfunc::min {*}$own] - $mean)}] [expr {abs([tcl::mathfunc::max {*}$own] - $mean)}]]]
  }
}
close $skew_report
puts [exec cat $reports/cts_port_skew.rpt]

report_clock_skew > $reports/cts_skew.rpt
slack_summary $reports/cts_slack.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/cts_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $reports/cts_hold_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/cts_setup_slow.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/cts_electrical.rpt

write_db $::env(DB_OUT)
write_sdc [file rootname $::env(DB_OUT)].sdc
