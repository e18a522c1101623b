source flow/settings.tcl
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

# shift constraints on ideal clocks
# with no clock tree yet the port delays count from the clock edge, so the hold aim below adds the insertion
read_db $::env(DB_IN)
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [$block findNet scan_en]

# tree that placement left
# timing-driven global placement buffers scan_en for fanout with buffers and inverter pairs. every buffer and
# inverter behind the pin goes, and the scan-enable pins are put back on the pin's net
set old_cells {}
set old_nets {}
set sinks {}
set front [list [list $port_net 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend old_cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inversions + [string match sg13g2_inv_* $master]}]]
            lappend old_nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] ne "SCE"} {
        error "$name ($master) takes scan_en but is no scan-enable pin"
      } elseif {$inversions % 2} {
        error "$name takes scan_en inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set front $next
}
set old_area 0.0
foreach inst $old_cells {
  set master [$inst getMaster]
  set old_area [expr {$old_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# the read registers at the macro pins are dont_touch from placement on, so they are let go while the tree is built
# and held again after it
set held {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts [format "old tree: %d buffers and inverters, %.0f um2, taken out" [llength $old_cells] $old_area]
puts "scan-enable pins: [llength $sinks]"

# port buffer
# the port's minimum input delay of 0 must find no flop on the pin's net, so one buffer stands in the first row
# above the pin and drives the rest
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set place_y [expr {min(max($pin_y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 2.0)}]
set tree [list [insert_buffer -net scan_en -buffer_cell sg13g2_buf_4 -location [list $pin_x $place_y] \
  -buffer_name scan_en_port -net_name scan_en_buffered]]

# macro keep-outs
set macro_boxes {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# a driver whose cluster centre falls on a macro goes to the nearest edge of that macro
proc off_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# clusters of at most eight
# each group is cut in two across its longer side until it holds eight items or fewer. the cut goes by count, so
# nearly every cluster holds eight and the tree has the fewest drivers that the fanout limit allows
proc clusters {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {([llength $items] + $limit - 1) / $limit}]
  set cut [expr {[llength $items] * ($groups / 2) / $groups}]
  concat [clusters [lrange $sorted 0 $cut-1] $limit] [clusters [lrange $sorted $cut end] $limit]
}

# one level of drivers
# items are {pin x y} in database units. each cluster gets a buffer at its centre that takes over its pins
proc drive {items level} {
  set drivers {}
  set index 0
  foreach cluster [clusters $items $::fanout_limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / double([llength $cluster])}]
    lassign [off_macros $x $y] x y
    incr index
    set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [lmap item $cluster { lindex $item 0 }] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
      -buffer_name scan_en_${level}_$index -net_name scan_en_${level}_net_$index]
    lappend drivers [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
    lappend ::tree $buffer
  }
  puts "$level: [llength $drivers] drivers"
  return $drivers
}

# clock gates count where their registers are
# the clock tree builder moves each gate next to the registers that it clocks, often some hundred microns from
# where placement left it, and a leaf that took the gate where it stood would stretch that far once the tree is built
set items {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] ok x y
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    set registers [lmap load [[$gated getNet] getITerms] {
      if {![$load isInputSignal]} continue
      $load getAvgXY
    }]
    if {[llength $registers]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $registers { lindex $point 1 }]] / double([llength $registers])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $registers { lindex $point 2 }]] / double([llength $registers])}]
    }
  }
  lappend items [list [get_pins [$inst getName]/SCE] $x $y]
}

# the pclk domain's scan pins take a tree of their own
# its flops see their clock about 1.3 ns before the clk_base flops, so behind the clk_base trunk's delay they would
# set the worst setup of scan_en, on a path between the two shift clocks that the package's timing model takes
# about 0.5 ns short. their own branch from the pin's buffer needs a delay only for their own, earlier clock
set apb_registers [dict create]
foreach cell [all_registers -clock pclk] {
  dict set apb_registers [get_full_name $cell] 1
}
set base_items {}
set apb_items {}
foreach item $items {
  if {[dict exists $apb_registers [get_full_name [get_cells -of_objects [lindex $item 0]]]]} {
    lappend apb_items $item
  } else {
    lappend base_items $item
  }
}
set domain_pins [dict create clk_base [lmap item $base_items { lindex $item 0 }] pclk [lmap item $apb_items { lindex $item 0 }]]
puts "scan-enable pins: [llength $base_items] on clk_base, [llength $apb_items] on pclk"
if {![llength $apb_items]} { error "no scan-enable pin of a pclk register" }

# tree levels
# the library's fanout limit of eight holds on every net at sign-off, so 11,437 pins take five levels of drivers.
# a leaf drives about eight scan pins, a regional driver about 500
set fanout_limit 8
set items [drive $base_items leaf]
set items [drive $items local]
set items [drive $items region]
set items [drive $items spine]
set items [drive $items trunk]
if {[llength $items] != 1} { error "the tree has [llength $items] roots" }
lassign [lindex $items 0] trunk_input root_x root_y
set level 0
while {[llength $apb_items] > 1 || $level == 0} {
  set apb_items [drive $apb_items apb_[incr level]]
}
lassign [lindex $apb_items 0] apb_input apb_x apb_y

# both branches start beside the pin's buffer, which then drives two short wires, and each branch's first cell
# drives its long wire to the middle of its pins, sized below like every driver
set start_x [expr {$pin_x * $dbu}]
set start_y [expr {($place_y + 4.0) * $dbu}]
# the pclk pins lie about 1.3 mm from the pin, so a repeater halfway keeps that wire's slew within the bound
lassign [off_macros [expr {($start_x + $apb_x) / 2.0}] [expr {($start_y + $apb_y) / 2.0}]] middle_x middle_y
set apb_repeater [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $apb_input \
  -location [list [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}]] \
  -buffer_name scan_en_apb_repeater -net_name scan_en_apb_repeater_net]
lappend tree $apb_repeater
set apb_input [get_pins -of_objects $apb_repeater -filter "direction == input"]
set apb_trunk [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $apb_input -location [list $pin_x [expr {$place_y + 4.0}]] \
  -buffer_name scan_en_apb_trunk -net_name scan_en_apb_trunk_net]
lappend tree $apb_trunk
set apb_input [get_pins -of_objects $apb_trunk -filter "direction == input"]
set base_trunk [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $trunk_input -location [list $pin_x [expr {$place_y + 4.0}]] \
  -buffer_name scan_en_base_trunk -net_name scan_en_base_trunk_net]
lappend tree $base_trunk
set trunk_input [get_pins -of_objects $base_trunk -filter "direction == input"]

proc worst_slack {corner delay {clock ""}} {
  set worst ""
  set to {}
  if {$clock ne ""} { set to [list -to [dict get $::domain_pins $clock]] }
  foreach path [find_timing_paths -from [get_ports scan_en] {*}$to -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc driven_slew {buffer} {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# slew
# every driver starts as the smallest buffer and takes the next size up while a pin that it drives is over the aim.
# the aim stays well under the routed limit of 0.6 ns, because routed wires come out about 10% slower and the
# repairs after this stage move some flops, and nothing mends a dont_touch tree later
proc size_tree {{buffers ""} {aim ""}} {
  if {$buffers eq ""} { set buffers $::tree }
  if {$aim eq ""} { set aim $::slew_limit }
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set total 0
  while {1} {
    estimate_parasitics -placement
    set resized 0
    foreach buffer $buffers {
      set size [lsearch -exact $sizes [get_property $buffer ref_name]]
      if {[driven_slew $buffer] > $aim && $size < [llength $sizes] - 1} {
        replace_cell $buffer [lindex $sizes $size+1]
        incr resized
      }
    }
    puts "sizing: $resized drivers up a size"
    if {$resized == 0} { return $total }
    incr total $resized
  }
}
set slew_limit 0.4
size_tree

# the pclk branch is sized for delay as well
# its worst setup is the crossing from the clk_base budget, which the package's timing model reads about 20 ps short,
# so the branch is made fast enough that the port's worst setup stays on a clk_base path, which the model carries
set apb_tree [lsearch -all -inline -glob [lmap buffer $tree { get_full_name $buffer }] scan_en_apb_*]
set apb_slew_limit 0.15
puts "sizing the pclk branch: [size_tree [get_cells $apb_tree] $apb_slew_limit] drivers up a size"

# a buf_16 that still drives a long spine may stay over the aim. the stage fails only where the estimate, with
# routing's 10%, would pass the specification's 0.6 ns
set slew_bound 0.54

# delay on the trunk
# scan_en may change at the shift clock edge, so the earliest arrival at a scan pin must come after the clock tree's
# insertion there, plus hold and uncertainty. on ideal clocks that is a hold slack of the insertion (2.09 ns slow,
# 0.92 ns fast) and a margin. estimates overstate the tree's long wires, and routing took back about half of the
# 0.2 ns margin. buffers in series ahead of the trunk driver give the delay to every pin at once
# the pclk flops' insertion is 0.60 ns slow and 0.25 ns fast (release 1.4's development layout), and their branch
# aims at the same hold time, uncertainty and margin above it
set hold_aim {clk_base {slow 2.29 fast 1.12} pclk {slow 1.00 fast 0.60}}
set delay_limit 40
set delay_cells 0
foreach {clock input x y} [list clk_base $trunk_input $start_x $start_y pclk $apb_input $start_x $start_y] {
  set count 0
  while {1} {
    estimate_parasitics -placement
    set short 0
    dict for {corner aim} [dict get $hold_aim $clock] {
      set short [expr {max($short, $aim - [worst_slack $corner min $clock])}]
    }
    if {$short <= 0} break
    if {$count == $delay_limit} { error "$delay_limit delay cells leave scan_en [format %.3f $short] ns short of its hold aim on $clock" }
    incr count
    incr delay_cells
    lappend tree [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $input \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name scan_en_delay_$delay_cells -net_name scan_en_delay_net_$delay_cells]
    set input [get_pins -of_objects [lindex $tree end] -filter "direction == input"]
  }
  puts "delay cells ahead of the $clock branch: $count"
}

# legal sites for the tree
# every other cell is locked meanwhile, so the placement around the tree stays as it was. a driver that a move puts
# over the slew limit takes a size up, and the tree is legalized again
proc legalize {} {
  set tree_cells [dict create]
  foreach buffer $::tree {
    dict set tree_cells [get_full_name $buffer] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $tree_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
while {[size_tree] > 0} {
  legalize
}
check_placement -verbose
global_connect

# the tree stays as built
# clock tree synthesis and the repairs after it time func, where scan_en is held at 0, and would otherwise size or
# take out its buffers as they please
set_dont_touch $tree
foreach buffer $tree {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
set_dont_touch [get_nets scan_en]
foreach inst $held {
  $inst setDoNotTouch 1
}

# figures
estimate_parasitics -placement
set row_site [[lindex [$block getRows] 0] getSite]
set site_area [expr {double([$row_site getWidth]) * [$row_site getHeight] / $dbu / $dbu}]
set new_area 0.0
set counts [dict create]
set worst_slew 0
foreach buffer $tree {
  set master [[$block findInst [get_full_name $buffer]] getMaster]
  set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts [$master getName]
  set slew [driven_slew $buffer]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_driver "[get_full_name $buffer] ([$master getName])"
  }
}
set summary [open $reports/scan_enable_tree.rpt w]
puts $summary [format "old tree: %d cells, %.0f um2" [llength $old_cells] $old_area]
puts $summary [format "new tree: %d cells, %.0f um2, of them %d delay cells" [llength $tree] $new_area $delay_cells]
puts $summary [format "freed: %d cells, %.0f um2, %.0f sites" [expr {[llength $old_cells] - [llength $tree]}] \
  [expr {$old_area - $new_area}] [expr {($old_area - $new_area) / $site_area}]]
puts $summary "cells: $counts"
puts $summary [format "worst slew %.3f ns at the pins of %s (aim %.3f ns)" $worst_slew $worst_driver $slew_limit]
foreach clock {clk_base pclk} {
  foreach corner {slow fast} {
    puts $summary [format "%s %s: setup slack %.3f ns, hold slack %.3f ns on ideal clocks (aim %.2f ns)" $clock $corner \
      [worst_slack $corner max $clock] [worst_slack $corner min $clock] [dict get $hold_aim $clock $corner]]
  }
}
close $summary
puts [exec cat $reports/scan_enable_tree.rpt]
if {$worst_slew > $slew_bound} { error "the tree's slew of [format %.3f $worst_slew] ns is over $slew_bound ns" }
foreach clock {clk_base pclk} {
  dict for {corner aim} [dict get $hold_aim $clock] {
    if {[worst_slack $corner max $clock] < 0} { error "scan_en misses setup on $clock at the $corner corner" }
    if {[worst_slack $corner min $clock] < $aim} { error "scan_en falls short of its hold aim on $clock at the $corner corner" }
  }
}

write_db $::env(DB_OUT)
