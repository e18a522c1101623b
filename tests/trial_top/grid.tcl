source tests/trial_top/setup.tcl
read_db $out/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hard [hardened_block]
lassign [$hard getLocation] block_x block_y
set block_y [expr {double($block_y) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps, one for each net every 150 um, over the whole die
# the block's drop was analysed with its supplies fed where such straps cross its TopMetal1 straps, VDD at 86.34 um
# and VSS at 161.34 um above its origin and every 150 um from there, so the straps keep exactly that grid
set strap_pitch 150.0
set strap_width 10.0
set first_vdd [expr {$block_y + 86.34 - floor(($block_y + 86.34 - $core_y) / $strap_pitch) * $strap_pitch}]
set strap_offset [expr {$first_vdd - $core_y}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# rails and ring straps for the top's own cells
# the block obstructs Metal1 to TopMetal1 over its whole outline, so rails and TopMetal1 straps stop at its edges
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset $strap_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# the block's TopMetal1 pins meet the straps from above
define_pdn_grid -macro -name block -instances [$hard getName] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# the feed points that the block's figure assumes must lie on the straps of their own net
set expected {}
foreach {net first} {VDD 86.34 VSS 161.34} {
    for {set y [expr {$block_y + $first}]} {$y < $block_y + [[$hard getMaster] getHeight] / double($dbu)} {set y [expr {$y + $strap_pitch}]} {
        lappend expected $net $y
    }
}
foreach {net y} $expected {
    set hit 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            if {abs(([$wire yMin] + [$wire yMax]) / 2.0 / $dbu - $y) < 0.01} { set hit 1 }
        }
    }
    if {!$hit} {
        error "no $net TopMetal2 strap at y $y"
    }
}
puts "feed straps: [expr {[llength $expected] / 2}] on the block's grid"

write_db $out/2_grid.odb
