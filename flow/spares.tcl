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

# read pools
# each stands at the register that brings most of the uncovered read-data registers and flags within reach, less
# the pool's own radius, until every one is covered
set targets {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    foreach prefix $spare_reach_registers {
        if {[string first $prefix $name] == 0} {
            lassign [$inst getLocation] x y
            lappend targets [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            break
        }
    }
}
if {![llength $targets]} {
    error "no register of $spare_reach_registers for the read pools"
}
set cover [expr {$spare_reach - $spare_radius}]
set read_count 0
while {[llength $targets]} {
    if {$read_count == $spare_read_pools} {
        error "[llength $targets] read-data registers and flags out of reach of $spare_read_pools read pools"
    }
    set best_count -1
    foreach candidate $targets {
        lassign $candidate cx cy
        set count 0
        foreach target $targets {
            lassign $target tx ty
            if {abs($tx - $cx) + abs($ty - $cy) <= $cover} { incr count }
        }
        if {$count > $best_count} {
            set best_count $count
            set best $candidate
        }
    }
    set site read$read_count
    incr read_count
    lappend spare_sites $site
    set anchor($site) $best
    lassign $best cx cy
    set rest {}
    foreach target $targets {
        lassign $target tx ty
        if {abs($tx - $cx) + abs($ty - $cy) > $cover} { lappend rest $target }
    }
    set targets $rest
    puts [format "read pool %s at %.1f %.1f um covers %d registers" $site $cx $cy $best_count]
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
    global spare_row_width spare_radius taken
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
            lappend taken [list $at $origin_y [expr {$at + [$master getWidth]}] [expr {$origin_y + [$master getHeight]}]]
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

# revision cells
# each pair stands in the row of the nearest cell that takes its bit, beside it, so that the bit's net stays on
# Metal1 and Metal2 and a later change can move it to the other cell of the pair
set revision_insts {}
set revision_nets {}
foreach prefix $revision_cells {
    set low [$block findInst $prefix.u_tie_low]
    set high [$block findInst $prefix.u_tie_high]
    if {$low eq "NULL" || $high eq "NULL"} {
        error "no revision cell pair $prefix"
    }
    set driven {}
    foreach {inst pin} [list $low L_LO $high L_HI] {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend driven $net
            set used_cell $inst
        }
    }
    if {[llength $driven] != 1} {
        error "$prefix drives [llength $driven] nets, one expected"
    }
    set net [lindex $driven 0]
    lassign [$low getLocation] pair_x pair_y
    set best 1e18
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $low || $inst eq $high} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pair_x) + abs($y - $pair_y)}]
        if {$distance < $best} {
            set best $distance
            set sink $inst
            set sink_pin $iterm
        }
    }
    lassign [$sink getLocation] sink_x sink_y

    # the pair goes on the side of the sink's input pin, so that the path from that pin to either cell of the pair
    # crosses no other pin of the sink
    set sink_box [$sink getBBox]
    set pin_box [$sink_pin getBBox]
    set sides {west east}
    if {[$pin_box xMin] + [$pin_box xMax] > [$sink_box xMin] + [$sink_box xMax]} {
        set sides {east west}
    }
    # the sink stands fixed in the group as well, since legalization and repair would otherwise move it off
    set open_cell [expr {$used_cell eq $low ? $high : $low}]
    if {[lindex $sides 0] eq "west"} {
        set group [list $open_cell $used_cell $sink]
    } else {
        set group [list $sink $used_cell $open_cell]
    }
    set width 0
    foreach inst $group {
        incr width [[$inst getMaster] getWidth]
    }
    set placed 0
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [expr {abs([[$row getBBox] yMin] - $sink_y)}] $row]
    }
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 2] {
        set row [lindex $entry 1]
        set step [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set start [expr {$row_x + (($sink_x - $row_x) / $step) * $step}]
        if {[lindex $sides 0] eq "west"} {
            set start [expr {$start - $width + [[$sink getMaster] getWidth]}]
        }
        for {set offset 0} {$offset * $step < $revision_distance * $dbu} {incr offset} {
            foreach at [list [expr {$start - $offset * $step}] [expr {$start + $offset * $step}]] {
                if {[covers_taken $at $row_y [expr {$at + $width}] [expr {$row_y + [[$low getMaster] getHeight]}]]} continue
                set next $at
                foreach inst $group {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $next $row_y
                    $inst setPlacementStatus FIRM
                    lappend taken [list $next $row_y [expr {$next + [[$inst getMaster] getWidth]}] [expr {$row_y + [[$inst getMaster] getHeight]}]]
                    set next [expr {$next + [[$inst getMaster] getWidth]}]
                }
                set placed 1
                break
            }
            if {$placed} break
        }
        if {$placed} break
    }
    if {!$placed} {
        error "no room for $prefix within $revision_distance um of [$sink getName]"
    }

    # the used cell turns its output towards the sink, because a tie cell's other shapes leave no Metal1 path
    # across it and the net would climb to Metal3 to get round
    set used_box [$used_cell getBBox]
    set used_middle [expr {([$used_box xMin] + [$used_box xMax]) / 2}]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $used_cell} { set output_box [$iterm getBBox] }
    }
    set output_middle [expr {([$output_box xMin] + [$output_box xMax]) / 2}]
    set sink_middle [expr {([[$sink getBBox] xMin] + [[$sink getBBox] xMax]) / 2}]
    if {($output_middle - $used_middle) * ($sink_middle - $used_middle) < 0} {
        set location [$used_cell getLocation]
        $used_cell setPlacementStatus PLACED
        $used_cell setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$used_cell getOrient]]
        $used_cell setLocation {*}$location
        $used_cell setPlacementStatus FIRM
        puts "revision cell [$used_cell getName] mirrored to face [$sink getName]"
    }
    puts [format "revision cells %s beside %s at %.2f %.2f um" $prefix [$sink getName] \
        [expr {double([lindex [$low getLocation] 0]) / $dbu}] [expr {double($row_y) / $dbu}]]
    lappend revision_insts $low $high $sink
    lappend revision_nets $net
}

# supplies of the new cells, then no repair or buffering on the pool
# odb refuses a connection to a dont_touch net or cell, so this comes last
global_connect
foreach inst [concat $cells $revision_insts] {
    $inst setDoNotTouch 1
}
foreach net [concat $nets $revision_nets] {
    $net setDoNotTouch 1
}

write_db $::env(PNR_DIR)/6_spares.odb

# the list comes after the database, whose time the next run of the stage is judged by
set report [open $::env(PNR_DIR)/spares.txt w]
puts $report [join $lines \n]
close $report
