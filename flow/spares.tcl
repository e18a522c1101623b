source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PNR_DIR)/6_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# sites along the data flow
# each pool stands at the middle of the logic it serves, as global placement has put it, so that a later change can
# reach it on short wires. the units' places are known only from here on
foreach site $spare_sites {
    set prefix $spare_logic($site)
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "no cell of $prefix for the $site spares"
    }

    # the cell of the logic nearest its mean, since a unit spread over the channel and the band has its mean in
    # an empty place
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    set best 1e18
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
        if {$distance < $best} {
            set best $distance
            set anchor($site) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}

# fixed cells and macros, which the pools must not cover
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set halo 0
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($macro_halo * $dbu)}]
    }
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# a site that falls on a macro moves to the nearer of its north and south edges, clear of the halo and the pool
foreach site $spare_sites {
    lassign $anchor($site) x y
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [expr {double([$box xMin]) / $dbu - $macro_halo}]
        set x2 [expr {double([$box xMax]) / $dbu + $macro_halo}]
        set y1 [expr {double([$box yMin]) / $dbu - $macro_halo - $spare_radius / 2}]
        set y2 [expr {double([$box yMax]) / $dbu + $macro_halo + $spare_radius / 2}]
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
        set y [expr {($y - $y1 < $y2 - $y) ? $y1 : $y2}]
        puts [format "spare site %s moved off %s to y %.1f um" $site [$inst getName] $y]
    }
    set anchor($site) [list $x $y]
}

proc covers_taken {x1 y1 x2 y2} {
    global taken
    foreach box $taken {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

# rows nearest the site, each holding at most spare_row_width about it
# cells are fixed (FIRM) so that legalization and the later stages leave them where they stand, and the placed
# logic under them is legalized around them
proc place_pool {block site cells x y} {
    global spare_row_width spare_radius
    set dbu [$block getDbUnitsPerMicron]
    set left [expr {round(($x - $spare_row_width / 2) * $dbu)}]
    set right [expr {round(($x + $spare_row_width / 2) * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $left || [$box xMax] < $right} continue
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}] $row]
    }
    foreach entry [lsort -real -index 0 $rows] {
        set row [lindex $entry 1]
        set step [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set at [expr {$origin_x + (($left - $origin_x + $step - 1) / $step) * $step}]
        while {[llength $cells]} {
            set inst [lindex $cells 0]
            set master [$inst getMaster]
            if {$at + [$master getWidth] > $right} break
            if {[covers_taken $at $origin_y [expr {$at + [$master getWidth]}] [expr {$origin_y + [$master getHeight]}]]} {
                set at [expr {$at + $step}]
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $at $origin_y
            $inst setPlacementStatus FIRM
            set centre_x [expr {($at + [$master getWidth] / 2.0) / $dbu}]
            set centre_y [expr {($origin_y + [$master getHeight] / 2.0) / $dbu}]
            if {hypot($centre_x - $x, $centre_y - $y) > $spare_radius} {
                error "no room for the $site spares within $spare_radius um of [format {%.1f %.1f} $x $y]"
            }
            set at [expr {$at + (([$master getWidth] + $step - 1) / $step) * $step}]
            set cells [lrange $cells 1 end]
        }
        if {![llength $cells]} return
    }
    error "no rows for the $site spares at [format {%.1f %.1f} $x $y]"
}

# pools
# every input is tied low, a tie cell for at most spare_tie_loads inputs, and every output stays open. a flop's
# clock and reset are tied low too, so it is never clocked and holds 0
set tie_master [$db findMaster sg13g2_tielo]
set lines {}
set cells {}
set nets {}
set total_area 0.0
foreach site $spare_sites {
    regexp {^[a-z]+} $site kind
    set pool {}
    set ties 0
    set loads $spare_tie_loads
    array unset used
    foreach {name count} [concat $spare_cells($kind) $spare_reserve] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no cell $name"
        }
        set inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                lappend inputs [$mterm getName]
            }
        }
        for {set i 0} {$i < $count} {incr i} {
            if {$loads + [llength $inputs] > $spare_tie_loads} {
                incr ties
                set tie [odb::dbInst_create $block $tie_master spare_${site}_tielo_$ties]
                set net [odb::dbNet_create $block spare_${site}_low_$ties]
                [$tie findITerm L_LO] connect $net
                lappend pool $tie
                lappend nets $net
                set loads 0
            }
            set inst [odb::dbInst_create $block $master spare_${site}_[string range $name 7 end]_[incr used($name)]]
            foreach pin $inputs {
                [$inst findITerm $pin] connect $net
            }
            incr loads [llength $inputs]
            lappend pool $inst
        }
    }
    lassign $anchor($site) x y
    place_pool $block $site $pool $x $y

    set area 0.0
    foreach inst $pool {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lassign [$inst getLocation] inst_x inst_y
        lappend lines [format "%s %s %.2f %.2f" [$inst getName] [$master getName] \
            [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}]]
    }
    puts [format "spares at %s (%.1f, %.1f um): %d cells and %d tie cells, %.1f um2" $site $x $y \
        [expr {[llength $pool] - $ties}] $ties $area]
    lappend cells {*}$pool
    set total_area [expr {$total_area + $area}]
}
puts [format "spare and tie cells: %d, %.1f um2" [llength $cells] $total_area]

# supplies of the new cells, then no repair or buffering on the pool
# odb refuses a connection to a dont_touch net or cell, so this comes last
global_connect
foreach inst $cells {
    $inst setDoNotTouch 1
}
foreach net $nets {
    $net setDoNotTouch 1
}

write_db $::env(PNR_DIR)/6_spares.odb

# the list comes after the database, whose time the next run of the stage is judged by
set report [open $::env(PNR_DIR)/spares.txt w]
puts $report [join $lines \n]
close $report
