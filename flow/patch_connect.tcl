set_thread_count $::env(THREADS)

set out $::env(PATCH_DIR)
read_db $::env(BASE_DB)
source $out/nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/patch_cells.txt w]

proc lookup_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "no net $name"
}

proc lookup_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "no instance $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc tie_reaches_metal4 {inst} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {Metal1 Metal2 Metal3}} { return 1 }
    }
  }
  return 0
}

# spare cells by pool
# a spare is free while its output is open; taking one marks it used for the rest of the script
# spare_queue1_dfrbpq_1_1 has its output pin under a Metal2 wire of the base, which the patch must not move, so
# its pair serves
set ::skipped {spare_queue1_dfrbpq_1_1}
set ::taken {}
proc take_spare {pool master} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "spare_${pool}_[string range $master 7 end]_*" $name] && [lsearch -exact $::taken $name] < 0 && [lsearch -exact $::skipped $name] < 0} {
      lappend names $name
    }
  }
  # a spare whose tie net reaches Metal4 is left, since freeing its pins would change that mask
  set free {}
  foreach name [lsort -dictionary $names] {
    if {![tie_reaches_metal4 [$block findInst $name]]} { lappend free $name }
  }
  if {![llength $free]} {
    error "no free $master in the $pool pool"
  }
  set name [lindex $free 0]
  lappend ::taken $name
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  return $inst
}

# every net the patch touches, as the router must treat it
# a new net or one that loses a pin is routed again whole, and a net of the base that only gains pins keeps its
# wires and gets a branch to each new pin
set ::new_nets {}
set ::lost_nets {}
array set ::gained {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    if {[lsearch -exact $::lost_nets [$old getName]] < 0} { lappend ::lost_nets [$old getName] }
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  if {[lsearch -exact $::new_nets [$net getName]] < 0} {
    lappend ::gained([$net getName]) [list [$inst getName] $pin]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $name
  return $net
}

# a new net for the output of a spare
proc output_net {inst pin name} {
  set net [new_net $name]
  attach $inst $pin $net
  return $net
}

# the copy of a base signal with room for a load whose nearest pin is closest to the new gate, so that the
# branch to it stays short
proc nearest_copy {signal inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach net $::copies($signal) {
    if {[sink_count $net] >= 8} continue
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] pin_x pin_y
      set distance [expr {hypot($pin_x - $x, $pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no copy of $signal has room for a load" }
  return $best
}

# one gate: pool, cell, output pin, new net name, then input pins with their nets or base signals
proc gate {pool master output name args} {
  set inst [take_spare $pool $master]
  set net [output_net $inst $output $name]
  foreach {pin source} $args {
    if {[info exists ::copies($source)]} {
      set source [nearest_copy $source $inst]
    }
    attach $inst $pin $source
  }
  lassign [centre $inst] x y
  puts $::report [format "%-24s %-16s %-8s %8.2f %8.2f  %s" [$inst getName] $master $pool $x $y $name]
  return $net
}

# clock and reset of a new flop
# the leaf is the nearest clk_base leaf that no clock gate stops and that has room for one more sink, and the
# reset is the reset net of the nearest flop of the register unit that rst_base_n clears
proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 400} {
    incr seen
    if {[$net getName] eq "clk_base"} { return ungated }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return none }
    set master [[$driver getInst] getMaster]
    if {[string match "*lgcp*" [$master getName]]} { return gated }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return none }
    set net [$input getNet]
  }
  return none
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc nearest_leaf {inst} {
  set block [ord::get_db_block]
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e9
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*" [$net getName]]} continue
    if {[sink_count $net] >= 8} continue
    # a leaf feeds the clock pins of registers alone, and no clock gate or buffer of the tree
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
      }
    }
    if {!$registers_only} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    lassign [centre $driver] driver_x driver_y
    set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
    if {$distance >= $best_distance} continue
    if {[clock_root $net] ne "ungated"} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} { error "no ungated clk_base leaf with room near [$inst getName]" }
  return $best
}

proc reset_root {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 400} {
    incr seen
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    if {[string match "u_reset_base.*" [$inst getName]]} { return base }
    # the test_mode bypass multiplexer passes the synchronized reset on A0
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm A0] }
    if {$input eq "NULL"} { return none }
    set net [$input getNet]
  }
  return none
}

proc nearest_reset {inst} {
  set block [ord::get_db_block]
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e9
  foreach flop [$block getInsts] {
    if {![string match "u_regs.*" [$flop getName]]} continue
    set reset [$flop findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    lassign [centre $flop] flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance >= $best_distance} continue
    set net [$reset getNet]
    if {[sink_count $net] >= 8} continue
    if {[reset_root $net] ne "base"} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} { error "no rst_base_n net with room near [$inst getName]" }
  return $best
}

proc flop {pool q d} {
  set inst [take_spare $pool sg13g2_dfrbpq_1]
  attach $inst Q $q
  attach $inst D $d
  set clock [nearest_leaf $inst]
  set reset [nearest_reset $inst]
  attach $inst CLK $clock
  attach $inst RESET_B $reset
  lassign [centre $inst] x y
  puts $::report [format "%-24s %-16s %-8s %8.2f %8.2f  %s, clock %s, reset %s" [$inst getName] sg13g2_dfrbpq_1 \
    $pool $x $y [$q getName] [$clock getName] [$reset getName]]
  return $inst
}

# tie low of a pool, for a multiplexer input held at 0
proc pool_low {pool} {
  set block [ord::get_db_block]
  set tie [$block findInst spare_${pool}_tielo_1]
  if {$tie eq "NULL"} { error "no tie cell in the $pool pool" }
  return [[$tie findITerm L_LO] getNet]
}

# signals of the base, each with every net that carries it
foreach signal [array names patch_net] {
  set ::copies($signal) {}
  foreach name $patch_net($signal) {
    lappend ::copies($signal) [lookup_net $name]
  }
}

# write clear, shared by the links: offset 0 and write data bit 6
set low_clear [gate regs sg13g2_nor2_1 Y patch_clear_bit6 A offset_zero_n B write_data_6_n]
# link 0's write decode is carried inverted only
set high_clear [gate regs sg13g2_inv_2 Y patch_clear_bit6_n A $low_clear]

# flits lost per link
# nset = !(flit_valid & disabled) beside the link, then q' = nset ? (q & !clear) : 1 beside the registers. the
# two longest set lines get the buffer of their link's pool
set link_pool {0 queue0 1 queue1 2 queue3 3 queue0}
set host_pool {0 regs 1 queue1 2 queue3 3 capture}
# link 3's set line crosses from queue0 to capture, and link 2's clear and flag lines between queue3 and the
# registers, so each gets a buffer, the clear line in the merge pool on its way
set far_set {3}
set far_host {2}
array set lost_q {}
foreach link {0 1 2 3} {
  set pool [dict get $host_pool $link]
  set set_n [gate [dict get $link_pool $link] sg13g2_nand2_1 Y patch_lost_set_n_$link \
    A disabled_$link B flit_valid_$link]
  if {$link in $far_set} {
    set set_n [gate [dict get $link_pool $link] sg13g2_buf_8 X patch_lost_set_n_far_$link A $set_n]
  }
  if {$link == 0} {
    set clear [gate regs sg13g2_nor2_1 Y patch_lost_clear_$link A link_write_0_n B $high_clear]
  } else {
    set clear [gate regs sg13g2_and2_1 X patch_lost_clear_$link A link_write_$link B $low_clear]
  }
  if {$link in $far_host} {
    set clear [gate merge sg13g2_buf_8 X patch_lost_clear_far_$link A $clear]
  }
  set q [new_net patch_lost_$link]
  set kept [gate $pool sg13g2_mux2_1 X patch_lost_kept_$link A0 $q A1 [pool_low $pool] S $clear]
  set kept_n [gate $pool sg13g2_inv_2 Y patch_lost_kept_n_$link A $kept]
  set next [gate $pool sg13g2_nand2_1 Y patch_lost_next_$link A $set_n B $kept_n]
  flop $pool $q $next
  set lost_q($link) $q
  if {$link in $far_host} {
    set lost_q($link) [gate $pool sg13g2_buf_8 X patch_lost_far_$link A $q]
  }
}

# read data bit 6: LINK_STATUS.rx_lost of the selected link, and the ID revision field [7:6], which reads 1
# D |= access & offset 0 & (link read & rx_lost[index] | global read & word 0)
set read_data_6 [lookup_inst {u_regs.bus_rdata[6]$_DFFE_PP_}]
set old_d6 [[$read_data_6 findITerm D] getNet]
set access_zero [gate regs sg13g2_nor2_1 Y patch_access_offset_zero A offset_zero_n B access_n]
set lost_selected [gate regs sg13g2_mux4_1 X patch_lost_selected \
  A0 $lost_q(0) A1 $lost_q(1) A2 $lost_q(2) A3 $lost_q(3) S0 address_3 S1 address_4]
set lost_read [gate regs sg13g2_and4_1 X patch_lost_read \
  A $access_zero B link_read C $lost_selected D $access_zero]
set id_read [gate regs sg13g2_and4_1 X patch_id_read \
  A $access_zero B global_read C word_zero D $access_zero]
set read_6 [gate regs sg13g2_or2_1 X patch_read_6 A $lost_read B $id_read]
# the read path has little to spare, so the OR into D stands in the queue1 pool, between the registers and the
# read data register
set new_d6_n [gate queue1 sg13g2_nor2_1 Y patch_read_data_6_n A $old_d6 B $read_6]
set new_d6 [gate queue1 sg13g2_inv_2 Y patch_read_data_6 A $new_d6_n]
attach $read_data_6 D $new_d6

close $report

# the used spares keep their place and no repair touches them
foreach name $::taken {
  [$block findInst $name] setDoNotTouch 1
}

# nets for the router: whole nets first, then branches of base nets that only gained pins
set routed [lsort -unique [concat $::new_nets $::lost_nets]]
set changed [open $out/changed_nets.txt w]
foreach name $routed {
  puts $changed "route $name"
}
foreach name [lsort [array names ::gained]] {
  if {[lsearch -exact $routed $name] >= 0} continue
  foreach entry $::gained($name) {
    puts $changed "branch $name [lindex $entry 0] [lindex $entry 1]"
  }
}
close $changed

# wires of the routed nets go, so the scratch session starts them afresh
foreach name $routed {
  set routed_net [$block findNet $name]
  if {[$routed_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$routed_net getWire]
  }
}

write_db $out/patched.odb
write_def $out/patched.def
puts "patch: [llength $::taken] spare cells used, [llength $routed] nets routed whole, [llength [array names ::gained]] base nets gain pins"
