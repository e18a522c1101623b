foreach lef $::env(FILL_LEFS) { read_lef $lef }
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# fill squares as wires of a grounded net
# the extractor reads no fill shapes, and a grounded square adds at least as much capacitance as a floating one
if {[info exists ::env(FILL_RECTS)]} {
  set net [odb::dbNet_create $block metal_fill]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  foreach path $::env(FILL_RECTS) {
    set count 0
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[llength $line] != 5 || ![string is integer -strict [lindex $line 4]]} { error "$path: cannot read '$line'" }
      lassign $line name left bottom right top
      if {![info exists layers($name)]} {
        set layers($name) [$tech findLayer $name]
        if {$layers($name) eq "NULL"} { error "$path: no layer $name" }
      }
      odb::dbSBox_create $swire $layers($name) [expr {round($left * $scale)}] [expr {round($bottom * $scale)}] \
        [expr {round($right * $scale)}] [expr {round($top * $scale)}] FILLWIRE
      incr count
    }
    close $file
    if {!$count} { error "$path holds no fill" }
    puts "[file tail $path]: $count squares"
  }
}

# cut resistances as the sign-off extraction sets them
# the technology LEF gives none for Cont and the top vias
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FILL_RC_RULES)
write_spef $::env(FILL_SPEF)
