source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PNR_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]

# srams by name
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_cell} continue
    if {![regexp {g_link\\?\[(\d)\\?\]\.u_queue\.u_(edge|bnd)_ram} [$inst getName] -> link kind]} {
        error "unexpected sram instance [$inst getName]"
    }
    set sram($link,$kind) $inst
}
if {[array size sram] != 8} {
    error "found [array size sram] of the eight srams"
}
set master [$sram(0,edge) getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# tile columns and rows
# every pin of the macro is on its bottom edge, so the upper macro of a tile stays R0 and the lower one is mirrored (MX), and both face the channel
set column(west) [expr {$x0 + $macro_strip}]
set column(inner) [expr {$column(west) + $macro_width + $macro_corridor}]
set top_upper [expr {$y1 - $macro_height}]
set top_lower [expr {$top_upper - $macro_channel - $macro_height}]
set bottom_lower $y0
set bottom_upper [expr {$y0 + $macro_height + $macro_channel}]

# link 0 north-west, 1 north-inner, 2 south-inner, 3 south-west
# in the north tiles the edge macro sits on the band side, in the south tiles too
set tiles {
    0 west  top
    1 inner top
    2 inner bottom
    3 west  bottom
}
foreach {link col row} $tiles {
    if {$row eq "top"} {
        set place(bnd) [list $column($col) $top_upper R0]
        set place(edge) [list $column($col) $top_lower MX]
    } else {
        set place(edge) [list $column($col) $bottom_upper R0]
        set place(bnd) [list $column($col) $bottom_lower MX]
    }
    foreach kind {edge bnd} {
        lassign $place($kind) x y orient
        set x [expr {$x0 + floor(($x - $x0) / 0.48) * 0.48}]
        set y [expr {$y0 + floor(($y - $y0) / 3.78 + 1e-6) * 3.78}]
        set inst $sram($link,$kind)
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set halo [expr {round($macro_halo * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
        set bottom($link,$kind) [expr {$y}]
        set left($link) $x
    }
}

# no rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-outs: channels, corridor and strip hold only the registers and buffers that serve the tiles
proc partial_blockage {block dbu x1 y1 x2 y2 density} {
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity [expr {100.0 * $density}]
}
foreach {link col row} $tiles {
    set lower [expr {min($bottom($link,edge), $bottom($link,bnd))}]
    set channel_y1 [expr {$lower + $macro_height + $macro_halo}]
    set channel_y2 [expr {$lower + $macro_height + $macro_channel - $macro_halo}]
    partial_blockage $block $dbu $left($link) $channel_y1 [expr {$left($link) + $macro_width}] $channel_y2 $channel_density
}
set field_east [expr {$column(inner) + $macro_width}]
set band_bottom [expr {$bottom_upper + $macro_height}]
set band_top $top_lower
foreach {row_y1 row_y2} [list $y0 $band_bottom $band_top $y1] {
    partial_blockage $block $dbu [expr {$column(west) + $macro_width + $macro_halo}] $row_y1 [expr {$column(inner) - $macro_halo}] $row_y2 $corridor_density
    partial_blockage $block $dbu $x0 $row_y1 [expr {$column(west) - $macro_halo}] $row_y2 $corridor_density
}

set report [open $::env(PNR_DIR)/macros.txt w]
foreach name [lsort [array names sram]] {
    set inst $sram($name)
    set box [$inst getBBox]
    puts $report "[$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
puts $report "field_east_um [format %.2f $field_east]"
puts $report "band_um [format %.2f $band_bottom] [format %.2f $band_top]"
close $report

write_db $::env(PNR_DIR)/2_macros.odb
