source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PNR_DIR)/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMin]) / $dbu}]
set die_y1 [expr {double([$die yMin]) / $dbu}]
set die_x2 [expr {double([$die xMax]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]

# band and field edges from the placed srams
set middle [expr {($die_y1 + $die_y2) / 2}]
set band_bottom $die_y1
set band_top $die_y2
set field_east $die_x1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
    if {$bottom > $middle} {
        set band_top [expr {min($band_top, $bottom)}]
    } else {
        set band_bottom [expr {max($band_bottom, $top)}]
    }
    set field_east [expr {max($field_east, double([$box xMax]) / $dbu)}]
}

# committed order
# west and east pins run north to south, north and south pins west to east
set edge ""
set file [open $pin_order]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^#([NSEW])$} $line -> edge]} continue
    if {$edge eq ""} {
        error "pin order: $line comes before any edge"
    }
    lappend pins($edge) $line
}
close $file

set placed 0
proc spread {names from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set spots {}
    for {set i 0} {$i < $count} {incr i} {
        lappend spots [expr {$from + ($i + 0.5) * $step}]
    }
    return $spots
}

# links on the band's west face
set inset 10.0
foreach name $pins(W) y [spread $pins(W) [expr {$band_top - $inset}] [expr {$band_bottom + $inset}]] {
    place_pin -pin_name $name -layer $pin_layer_side -location [list $die_x1 $y] -pin_size [list $pin_depth 0.2] -force_to_die_boundary
    incr placed
}

# fpga side over the middle of the east edge
set east_span [expr {0.8 * ($die_y2 - $die_y1)}]
foreach name $pins(E) y [spread $pins(E) [expr {$middle + $east_span / 2}] [expr {$middle - $east_span / 2}]] {
    place_pin -pin_name $name -layer $pin_layer_side -location [list $die_x2 $y] -pin_size [list $pin_depth 0.2] -force_to_die_boundary
    incr placed
}

# apb over the north-east, east of the macro field
foreach name $pins(N) x [spread $pins(N) [expr {$field_east + 100.0}] [expr {$die_x2 - 100.0}]] {
    place_pin -pin_name $name -layer $pin_layer_top -location [list $x $die_y2] -pin_size [list 0.2 $pin_depth] -force_to_die_boundary
    incr placed
}

# clock, reset and scan on the south edge, east of the macro field
set south_pitch 10.0
set x [expr {$field_east + 40.0}]
foreach name $pins(S) {
    place_pin -pin_name $name -layer $pin_layer_top -location [list $x $die_y1] -pin_size [list 0.2 $pin_depth] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
    incr placed
}

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "pin order places $placed of $ports ports"
}

write_db $::env(PNR_DIR)/3_pins.odb
