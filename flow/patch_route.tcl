set_thread_count $::env(THREADS)

# a scratch copy of the patched layout, in which only the patch's nets can move
# every other wire near them becomes a fixed special wire, which the router neither moves nor crosses, and the
# wiring that it draws is spliced into the patched layout afterwards
set out $::env(PATCH_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $out/patched.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# nets to route
set routed {}
array set branches {}
set lines [split [string trim [exec cat $out/changed_nets.txt]] \n]
# names keep their escapes, so the lines are split on spaces and not read as lists
foreach line $lines {
  lassign [split $line " "] kind name inst pin
  switch $kind {
    route { lappend routed $name }
    branch { lappend branches($name) [list $inst $pin] }
    default { error "unknown line in changed_nets.txt: $line" }
  }
}

# a base net that only gains pins keeps its wires as fixed shapes of its own, and is routed from its new pins to
# a pin of the scratch copy placed on its own via nearest them, on Metal2 or Metal3. its cell pins are left open
# here, so that the router draws only the branch, which then ends on the base wire
set branch_list [open $out/branch_nets.txt w]
set branched {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set count 0
foreach name [lsort [array names branches]] {
  set base [net_named $name]
  set new_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $branches($name) {
    lassign $entry inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lappend new_pins $iterm
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $new_pins]}]
  set y [expr {$sum_y / [llength $new_pins]}]
  if {[$base getWire] eq "NULL"} { error "base net $name has no wires" }
  set best 1e18
  set anchor {}
  $iterator begin [$base getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} continue
    # a via of the base wiring, where a branch joins it at a vertex as the router's own branches do
    set via [$shape getTechVia]
    set layer [$via getTopLayer]
    if {[$layer getName] ni {Metal2 Metal3}} {
      set layer [$via getBottomLayer]
      if {[$layer getName] ni {Metal2 Metal3}} continue
    }
    set via_x [expr {[[$shape getBox] xMin] - [[$via getBBox] xMin]}]
    set via_y [expr {[[$shape getBox] yMin] - [[$via getBBox] yMin]}]
    # pin vias can stand off the track grid, so a via between routing layers is taken first
    set distance [expr {hypot($via_x - $x, $via_y - $y) + ([$via getBottomLayer] eq [$tech findLayer Metal1] ? 1e9 : 0)}]
    if {$distance >= $best} continue
    set best $distance
    set half [expr {[$layer getWidth] / 2}]
    set anchor [list $layer [expr {$via_x - $half}] [expr {$via_y - $half}] [expr {$via_x + $half}] [expr {$via_y + $half}]]
  }
  if {![llength $anchor]} { error "base net $name has no via on Metal2 or Metal3" }
  foreach iterm [$base getITerms] {
    if {[lsearch -exact $new_pins $iterm] < 0} {
      $iterm disconnect
    }
  }
  foreach bterm [$base getBTerms] {
    $bterm disconnect
  }
  lassign $anchor layer x1 y1 x2 y2
  set bterm [odb::dbBTerm_create $base patch_anchor_[incr count]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  lappend branched $name
  puts $branch_list "$name [$layer getName] $x1 $y1 $x2 $y2"
}
close $branch_list

# every other signal net is held, its wires made special wires
set held 0
proc hold {net} {
  set special [odb::dbSWire_create $net ROUTED]
  $::iterator begin [$net getWire]
  while {[$::iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { error "net [$net getName] has a via that is not a technology via" }
      # the shape is the via's box placed at its origin
      set origin_x [expr {[[$::shape getBox] xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[[$::shape getBox] yMin] - [[$via getBBox] yMin]}]
      odb::dbSBox_create $special $via $origin_x $origin_y NONE
    } else {
      set box [$::shape getBox]
      odb::dbSBox_create $special [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[lsearch -exact $routed $name] >= 0} continue
  set wire [$net getWire]
  if {[lsearch -exact $branched $name] >= 0} {
    if {$wire eq "NULL"} { error "base net $name has no wires" }
    hold $net
    continue
  }
  if {$wire ne "NULL"} {
    hold $net
    incr held
  }
  $net setSpecial
}
set routed [concat $routed $branched]
puts "patch route: [llength $routed] nets to route, $held nets held as special wires"

# the patch stays on Metal1 to Metal3, so Metal4 and above keep their masks
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $out/route_drc.rpt \
  -droute_end_iter 30 -verbose 1

# the fixed shapes go before the layout is written, which holds only the new wiring
foreach net [$block getNets] {
  $net destroySWires
}
write_def $out/scratch_routed.def
