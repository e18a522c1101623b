# decap where the charge is drawn, run by the eco stage ahead of each filler placement on the block it holds
source flow/settings.tcl
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# charge map
# the bins of the drop estimate, 100 um on a side from the origin. the busiest functional case ranks them, by its
# charge over the capacitance that the bin holds in that cycle
set bin_um 100.0
set case $decap_case
set map [open $decap_regions]
set columns {}
set bins {}
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set fields [split $line ,]
  if {![llength $columns]} {
    set columns $fields
    foreach name [list x_um y_um ${case}_pc decap_pf still_${case}_pf] {
      if {[lsearch -exact $columns $name] < 0} { error "$decap_regions: no column $name" }
    }
    continue
  }
  set row [dict create]
  foreach name $columns value $fields { dict set row $name $value }
  lappend bins [list [dict get $row x_um] [dict get $row y_um] [dict get $row ${case}_pc] \
    [expr {[dict get $row decap_pf] + [dict get $row still_${case}_pf]}]]
}
close $map
if {![llength $bins]} { error "$decap_regions: no bins" }

set charge_total 0.0
set capacitance_total 0.0
foreach bin $bins {
  lassign $bin x y charge capacitance
  set charge_total [expr {$charge_total + $charge}]
  set capacitance_total [expr {$capacitance_total + $capacitance}]
}
set block_ratio [expr {$charge_total / $capacitance_total}]

# a bin draws more than it holds when its charge over its capacitance is above the block's
set hot {}
foreach bin $bins {
  lassign $bin x y charge capacitance
  if {$charge <= 0} continue
  set ratio [expr {$capacitance > 0 ? $charge / $capacitance : 1e9}]
  if {$ratio > $block_ratio} { lappend hot [concat $bin $ratio] }
}
set hot [lsort -real -decreasing -index 4 $hot]
puts [format "%d of %d bins draw more than they hold, block %.1f pC over %.3f nF (%.4f V)" \
  [llength $hot] [llength $bins] $charge_total [expr {$capacitance_total / 1000}] $block_ratio]

# occupied sites
# every placed instance and placement blockage marks the rows it overlaps, as intervals in database units
set rows [$block getRows]
set row_bottom {}
foreach row $rows {
  lappend row_bottom [[$row getBBox] yMin]
}
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set rows_y0 [tcl::mathfunc::min {*}$row_bottom]
array set taken {}
proc mark {box} {
  global rows_y0 row_height taken
  set first [expr {max(0, ([$box yMin] - $rows_y0) / $row_height)}]
  set last [expr {([$box yMax] - 1 - $rows_y0) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend taken($index) [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  mark [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  mark [$blockage getBBox]
}

# free runs of sites per row, clipped to a bin
proc free_runs {row x0 x1} {
  global rows_y0 row_height taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set index [expr {([$box yMin] - $rows_y0) / $row_height}]
  set start [expr {max($origin, $origin + (($x0 - $origin + $site - 1) / $site) * $site)}]
  set stop [expr {min([$box xMax], $origin + (($x1 - $origin) / $site) * $site)}]
  set used {}
  if {[info exists taken($index)]} { set used [lsort -integer -index 0 $taken($index)] }
  set runs {}
  set at $start
  foreach interval $used {
    lassign $interval low high
    if {$high <= $at} continue
    if {$low >= $stop} break
    set low [expr {$origin + (($low - $origin) / $site) * $site}]
    if {$low > $at} { lappend runs [list $at [expr {($low - $at) / $site}]] }
    set at [expr {max($at, $origin + (($high - $origin + $site - 1) / $site) * $site)}]
  }
  if {$at < $stop} { lappend runs [list $at [expr {($stop - $at) / $site}]] }
  return $runs
}

# fill
# decap_8 first and decap_4 in what is left of each run. the values are the cells' gate oxide at 0.91, as the drop
# estimate counts them. the cells are FIRM, so later placement steps leave them where they are
set fills {sg13g2_decap_8 35.6 sg13g2_decap_4 17.8}
set db [ord::get_db]
set site_width [[[lindex $rows 0] getSite] getWidth]
set masters {}
foreach {name femto} $fills {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  lappend masters [list $master $femto [expr {[$master getWidth] / $site_width}]]
}
set report [open $reports/decap.rpt w]
puts $report [format "%-7s %-7s %9s %9s %8s %7s %7s %9s" x_um y_um charge_pc held_pf pc_per_pf decap_8 decap_4 added_pf]
set serial 0
set added_total 0.0
set placed {}
foreach bin $hot {
  lassign $bin x y charge capacitance ratio
  set x0 [expr {round($x * $dbu)}]
  set x1 [expr {round(($x + $bin_um) * $dbu)}]
  set y0 [expr {round($y * $dbu)}]
  set y1 [expr {round(($y + $bin_um) * $dbu)}]
  set counts {0 0}
  set added 0.0
  foreach row $rows {
    set bottom [[$row getBBox] yMin]
    if {$bottom < $y0 || $bottom >= $y1} continue
    set site [[$row getSite] getWidth]
    foreach run [free_runs $row $x0 $x1] {
      lassign $run at left
      set kind 0
      foreach item $masters {
        lassign $item master femto width
        while {$left >= $width} {
          incr serial
          set inst [odb::dbInst_create $block $master decap_bin_$serial]
          $inst setOrient [$row getOrient]
          $inst setLocation $at $bottom
          $inst setPlacementStatus FIRM
          lappend placed $inst
          set at [expr {$at + $width * $site}]
          set left [expr {$left - $width}]
          lset counts $kind [expr {[lindex $counts $kind] + 1}]
          set added [expr {$added + $femto / 1000.0}]
        }
        incr kind
      }
    }
  }
  set added_total [expr {$added_total + $added}]
  puts $report [format "%-7.0f %-7.0f %9.3f %9.3f %8.4f %7d %7d %9.3f" $x $y $charge $capacitance $ratio \
    {*}$counts $added]
}
puts $report [format "total: %d cells in %d bins, %.1f pF" [llength $placed] [llength $hot] $added_total]
close $report
puts [exec tail -n 1 $reports/decap.rpt]

# supplies
global_connect
set open_supplies 0
foreach inst $placed {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { error "$open_supplies supply pins of the new decap cells are not connected" }
