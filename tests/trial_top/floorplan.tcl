source tests/trial_top/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(BLOCK_LEF)
read_verilog $::env(NETLIST)
link_design trial_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hard [hardened_block]
set master [$hard getMaster]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]

# die
# about 100 um on every side of the block, rounded up to whole sites across and whole rows up
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil(100.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(100.0 / $row_height) * $row_height}]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
set core_x [expr {24 * $site_width}]
set core_y [expr {3 * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]

# tracks on the cells' grid, as in the block, so that its pins land on the top's tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# block in the middle, unturned
$hard setOrient R0
$hard setLocation [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$hard setPlacementStatus FIRM

# no rows under the block, and a channel around it that keeps cells off its pins
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# top pins facing the block's own, on the same layer and edge
# each top port meets exactly one block pin, so the block's pin shape gives the place
set die [$block getDieArea]
lassign [$hard getLocation] origin_x origin_y
foreach iterm [$hard getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        error "[$iterm getName] meets [llength $bterms] top ports"
    }
    set name [[lindex $bterms 0] getName]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x1 [expr {$origin_x + [$shape xMin]}]
    set y1 [expr {$origin_y + [$shape yMin]}]
    set x2 [expr {$origin_x + [$shape xMax]}]
    set y2 [expr {$origin_y + [$shape yMax]}]
    set local_x1 [$shape xMin]
    set local_y1 [$shape yMin]
    if {$local_x1 == 0} {
        set edge W
        set key [expr {-$y1}]
        set location [list 0 [expr {($y1 + $y2) / 2.0 / $dbu}]]
    } elseif {[$shape xMax] == [$master getWidth]} {
        set edge E
        set key [expr {-$y1}]
        set location [list $die_width [expr {($y1 + $y2) / 2.0 / $dbu}]]
    } elseif {$local_y1 == 0} {
        set edge S
        set key $x1
        set location [list [expr {($x1 + $x2) / 2.0 / $dbu}] 0]
    } elseif {[$shape yMax] == [$master getHeight]} {
        set edge N
        set key $x1
        set location [list [expr {($x1 + $x2) / 2.0 / $dbu}] $die_height]
    } else {
        error "block pin [$iterm getName] is on no edge"
    }
    set size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend along($edge) [list $key $name]
}

# the order along each edge must be the block's committed one
# west and east run north to south, north and south west to east
set edge ""
set file [open $::env(BLOCK_PIN_ORDER)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^#([NSEW])$} $line -> edge]} continue
    lappend expected($edge) $line
}
close $file
set placed 0
foreach edge {W E N S} {
    set found [lmap pair [lsort -integer -index 0 $along($edge)] {lindex $pair 1}]
    if {$found ne $expected($edge)} {
        error "pins on edge $edge differ from the pin order"
    }
    incr placed [llength $found]
}
set ports [llength [lmap bterm [$block getBTerms] {expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : 1}}]]
if {$placed != $ports} {
    error "placed $placed of $ports ports"
}

set report [open $out/floorplan.txt w]
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "block_at_um [format %.2f $margin_x] [format %.2f $margin_y]"
puts $report "block_um [format %.2f $block_width] [format %.2f $block_height]"
puts $report "pins $placed"
close $report

write_db $out/1_floorplan.odb
