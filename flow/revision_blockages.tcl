# routing blockages at the metal revision pairs
# Metal3 is barred over the cell that gives each bit and the nearest cell it drives, so the bit's net stays on
# Metal1 and Metal2. Metal2 is barred over the open cell and over the used cell up to its output pin, which keeps
# other wires off the path that a later change will take across the pair
source flow/settings.tcl
set revision_block [ord::get_db_block]
set revision_tech [[ord::get_db] getTech]
set revision_blockages {}
foreach prefix $revision_cells {
  set pair {}
  foreach {name pin} {u_tie_low L_LO u_tie_high L_HI} {
    set inst [$revision_block findInst $prefix.$name]
    if {$inst eq "NULL"} { error "no revision cell $prefix.$name" }
    set net [[$inst findITerm $pin] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    lappend pair [list $inst $net $loads $pin]
  }
  set used [lsearch -all -inline -index 2 -not -exact -integer $pair 0]
  set open [lsearch -all -inline -index 2 -exact -integer $pair 0]
  if {[llength $used] != 1} { error "$prefix drives [llength $used] nets, one expected" }
  lassign [lindex $used 0] cell net loads pin
  set box [$cell getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set best 1e18
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $cell} continue
    set sink_box [$sink getBBox]
    set distance [expr {abs([$sink_box xMin] - $x1) + abs([$sink_box yMin] - $y1)}]
    if {$distance < $best} {
      set best $distance
      set nearest $sink_box
    }
  }
  # the margin takes the nearest Metal3 tracks above and below as well, or the net climbs just outside the box.
  # beside the pair a narrow margin is enough, and a wide one bars Metal3 over so much of the register unit's
  # logic that its pins cannot all escape on Metal2
  set margin [expr {round($revision_blockage_margin * [$revision_block getDbUnitsPerMicron])}]
  set margin_x [expr {round($revision_blockage_margin_x * [$revision_block getDbUnitsPerMicron])}]
  set x1 [expr {min($x1, [$nearest xMin]) - $margin_x}]
  set y1 [expr {min($y1, [$nearest yMin]) - $margin}]
  set x2 [expr {max($x2, [$nearest xMax]) + $margin_x}]
  set y2 [expr {max($y2, [$nearest yMax]) + $margin}]
  lappend revision_blockages [odb::dbObstruction_create $revision_block [$revision_tech findLayer Metal3] $x1 $y1 $x2 $y2]
  set open_box [[lindex $open 0 0] getBBox]
  set pin_box [[$cell findITerm $pin] getBBox]
  set clearance [expr {round(0.25 * [$revision_block getDbUnitsPerMicron])}]
  if {[$open_box xMin] > [$pin_box xMax]} {
    set bar_x1 [expr {[$pin_box xMax] + $clearance}]
    set bar_x2 [$open_box xMax]
  } else {
    set bar_x1 [$open_box xMin]
    set bar_x2 [expr {[$pin_box xMin] - $clearance}]
  }
  lappend revision_blockages [odb::dbObstruction_create $revision_block [$revision_tech findLayer Metal2] \
    $bar_x1 [$open_box yMin] $bar_x2 [$open_box yMax]]
  puts "revision blockages at $prefix"
}
