set_thread_count $::env(THREADS)

# a scratch copy of the moved layout in which only the changed nets can move
# every other wire becomes a fixed special wire, which the router neither moves nor crosses, and only the new
# wiring is taken from this copy afterwards
set out $::env(REHEARSAL_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $out/moved.def
set block [ord::get_db_block]

# nets to route
set routed {}
foreach line [split [string trim [exec cat $out/changed_nets.txt]] \n] {
  lassign [split $line " "] kind name
  if {$kind ne "route"} { error "unknown line in changed_nets.txt: $line" }
  if {[$block findNet $name] eq "NULL"} { error "no net $name" }
  lappend routed $name
}
if {![llength $routed]} { error "no net to route" }

# every other signal net held
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { error "net [$net getName] has a via that is not a technology via" }
        # the shape is the via's box placed at its origin
        set x [expr {[[$shape getBox] xMin] - [[$via getBBox] xMin]}]
        set y [expr {[[$shape getBox] yMin] - [[$via getBBox] yMin]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
puts "revision route: [llength $routed] nets to route, $held nets held as special wires"

# guides of Metal1 and Metal2 alone, so that Via2 and every layer above keep their masks
# each covers the net's pins with a margin of whole gcells. the global router's path of a net this short stays in
# one or two gcells, which leaves the router no room for a detour where the straight path is closed
set margin [expr {round($::env(REHEARSAL_GUIDE_MARGIN) * [$block getDbUnitsPerMicron])}]
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set guides [open $out/guides.txt w]
foreach name $routed {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x1 [expr {max(0, ([tcl::mathfunc::min {*}$xs] - $margin) / $gcell * $gcell)}]
  set y1 [expr {max(0, ([tcl::mathfunc::min {*}$ys] - $margin) / $gcell * $gcell)}]
  set x2 [expr {(([tcl::mathfunc::max {*}$xs] + $margin) / $gcell + 1) * $gcell}]
  set y2 [expr {(([tcl::mathfunc::max {*}$ys] + $margin) / $gcell + 1) * $gcell}]
  puts $guides "$name\n("
  foreach layer {Metal1 Metal2} {
    puts $guides "$x1 $y1 $x2 $y2 $layer"
  }
  puts $guides ")"
}
close $guides
set_routing_layers -signal Metal1-Metal2 -clock Metal1-Metal2
read_guides $out/guides.txt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal2 -output_drc $out/route_drc.rpt \
  -droute_end_iter $::env(REHEARSAL_ROUTE_ITERATIONS) -verbose 1
puts "revision route: router markers [detailed_route_num_drvs]"

# only the new wiring is written
foreach net [$block getNets] {
  $net destroySWires
}
write_def $out/scratch_routed.def
