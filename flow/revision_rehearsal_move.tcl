set_thread_count $::env(THREADS)

set out $::env(REHEARSAL_DIR)
read_db $::env(REHEARSAL_BASE_DB)
source flow/settings.tcl
set block [ord::get_db_block]

# revision of the patched package
set package [open $::env(REHEARSAL_PACKAGE)]
set text [read $package]
close $package
if {![regexp {METAL_REVISION\s*=\s*\d*'([bdh])([0-9a-fA-F_]+)\s*;} $text -> radix digits]} {
  error "no METAL_REVISION in $::env(REHEARSAL_PACKAGE)"
}
set digits [string map {_ ""} $digits]
switch $radix {
  b { set revision 0; foreach digit [split $digits ""] { set revision [expr {2 * $revision + $digit}] } }
  d { set revision [scan $digits %d] }
  h { set revision [scan $digits %x] }
}
puts "metal revision $revision"

# each bit's loads go to the tie cell of its new value
# the net left behind keeps its tie cell alone and loses its wires, and the net that gains the loads is routed afresh
set changed [open $out/changed_nets.txt w]
foreach prefix $revision_cells {
  if {![regexp {_(\d+)$} $prefix -> bit]} { error "no bit number in $prefix" }
  set level [expr {($revision >> $bit) & 1}]
  set low [$block findInst $prefix.u_tie_low]
  set high [$block findInst $prefix.u_tie_high]
  if {$low eq "NULL" || $high eq "NULL"} { error "no revision cell pair $prefix" }
  if {$level} {
    lassign [list [$low findITerm L_LO] [$high findITerm L_HI]] source target
  } else {
    lassign [list [$high findITerm L_HI] [$low findITerm L_LO]] source target
  }

  set old [$source getNet]
  if {$old eq "NULL" || [llength [$old getITerms]] < 2} {
    puts "$prefix: bit $bit reads $level, no load moved"
    continue
  }
  set new [$target getNet]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block $prefix.value_$level]
    $target connect $new
  }
  if {[llength [$new getITerms]] > 1} { error "$prefix: both tie cells drive loads" }

  # the spare stage keeps these nets and the loads beside the pair from repair, which also refuses the disconnect
  $old setDoNotTouch 0
  $new setDoNotTouch 0
  set moved 0
  foreach iterm [$old getITerms] {
    if {$iterm eq $source} continue
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $new
    $load setDoNotTouch $kept
    incr moved
  }
  foreach net [list $old $new] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setDoNotTouch 1
  }
  puts "$prefix: bit $bit reads $level, $moved loads moved from [$old getName] to [$new getName]"
  puts $changed "route [$new getName]"
}
close $changed

write_db $out/moved.odb
write_def $out/moved.def
