source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PNR_DIR)/5_pdn.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round(0.48 * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_cell} {
        lappend srams $inst
    }
}

# channel rows
# rows that lie within 60 um of an sram's pin edge and under its full width, nearest to the pins first
proc channel_rows {block sram} {
    set box [$sram getBBox]
    set down [expr {[$sram getOrient] eq "R0"}]
    set reach [expr {60 * [$block getDbUnitsPerMicron]}]
    set rows {}
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] > [$box xMin] || [$area xMax] < [$box xMax]} continue
        if {$down} {
            set distance [expr {[$box yMin] - [$area yMax]}]
        } else {
            set distance [expr {[$area yMin] - [$box yMax]}]
        }
        if {$distance < 0 || $distance > $reach} continue
        lappend rows [list $distance [$area yMin] [$row getOrient]]
    }
    return [lsort -integer -index 0 $rows]
}

# pack cells along rows
# each item is {inst wanted_x}. it takes the nearest row that has room within 20 um of the wanted place, otherwise
# the row where it lands closest. the items stay FIRM through global placement, so the logic around them is pulled
# towards the channel and not the other way round
proc pack {items rows x_min x_max site_step} {
    global occupied channel_cells
    set sites [expr {($x_max - $x_min) / $site_step}]
    foreach item [lsort -integer -index 1 $items] {
        lassign $item inst wanted
        set width [expr {([[$inst getMaster] getWidth] + $site_step - 1) / $site_step}]
        set free [string repeat 0 $width]
        set start [expr {max(0, min($sites - $width, ($wanted - $x_min) / $site_step - $width / 2))}]
        set best ""
        foreach row $rows {
            lassign $row distance y orient
            set key $x_min,$y
            if {![info exists occupied($key)]} {
                set occupied($key) [string repeat 0 $sites]
            }
            set spot ""
            foreach at [list [string first $free $occupied($key) $start] [string last $free $occupied($key) [expr {$start + $width - 1}]]] {
                if {$at < 0} continue
                if {$spot eq "" || abs($at - $start) < abs($spot - $start)} {
                    set spot $at
                }
            }
            if {$spot eq ""} continue
            set miss [expr {abs($spot - $start) * $site_step}]
            if {$best eq "" || $miss < [lindex $best 3]} {
                set best [list $spot $y $orient $miss $key]
            }
            if {$miss < 20000} break
        }
        if {$best eq ""} {
            error "no room in the channel for [$inst getName]"
        }
        lassign $best spot y orient miss key
        set occupied($key) [string replace $occupied($key) $spot [expr {$spot + $width - 1}] [string repeat 1 $width]]
        $inst setOrient $orient
        $inst setLocation [expr {$x_min + $spot * $site_step}] $y
        $inst setPlacementStatus FIRM
        lappend channel_cells $inst
    }
}
set channel_cells {}

# tie cells at the sram pins
# synthesis gives each link queue one tie cell for some 700 macro pins, and those nets then cross the macros. every
# cluster of pins within 12 um gets a tie cell of its own in the first channel row
set tie_master(sg13g2_tielo) [$db findMaster sg13g2_tielo]
set tie_master(sg13g2_tiehi) [$db findMaster sg13g2_tiehi]
set ties 0
set old_nets {}
foreach sram $srams {
    set box [$sram getBBox]
    set pins {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set value ""
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$other isOutputSignal] && [info exists tie_master([$master getName])]} {
                set value [$master getName]
            }
        }
        if {$value eq ""} continue
        lassign [$iterm getAvgXY] ok x y
        lappend pins [list $iterm $x $value]
        dict set old_nets [$net getName] $net
    }
    set items {}
    set clusters {}
    foreach value [array names tie_master] {
        set cluster {}
        foreach pin [lsort -integer -index 1 [lmap pin $pins { if {[lindex $pin 2] ne $value} continue; set pin }]] {
            if {[llength $cluster] && ([lindex $pin 1] - [lindex $cluster 0 1] > 12 * $dbu || [llength $cluster] >= 8)} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $pin
        }
        if {[llength $cluster]} {
            lappend clusters $cluster
        }
    }
    foreach cluster $clusters {
        incr ties
        set value [lindex $cluster 0 2]
        set tie [odb::dbInst_create $block $tie_master($value) sram_tie_$ties]
        set net [odb::dbNet_create $block sram_tie_net_$ties]
        [$tie findITerm [expr {$value eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
        set sum 0
        foreach pin $cluster {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $net
            incr sum [lindex $pin 1]
        }
        lappend items [list $tie [expr {$sum / [llength $cluster]}]]
    }
    pack $items [lrange [channel_rows $block $sram] 0 0] [$box xMin] [$box xMax] $site_step
}
puts "tie cells at sram pins: $ties"

# supplies of the new tie cells
global_connect

# synthesis ties left without loads
dict for {name net} $old_nets {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# registers at the sram pins
# the read data leaves the macro 5.6 ns after the clock and its pins drive at most 60 fF, so the read and write
# registers stand in the channel right at their pins. the read registers take the stronger size here, before they
# are packed, because their outputs run out of the channel. address registers serve both srams of a tile and take the
# rows in the middle of the channel
set registers 0
set shared {}
foreach sram $srams {
    set box [$sram getBBox]
    set items {}
    foreach iterm [$sram getITerms] {
        if {![regexp {^(A_DIN|A_ADDR|B_ADDR|B_DOUT)\[} [[$iterm getMTerm] getName] -> bus]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] ok x y
        foreach other [$net getITerms] {
            set flop [$other getInst]
            if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} continue
            if {$bus eq "B_DOUT" && [[$flop getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
                $flop swapMaster [$db findMaster sg13g2_sdfrbpq_2]
            }
            if {$bus in {A_ADDR B_ADDR}} {
                dict lappend shared [$flop getName] [list $flop $x $sram]
            } else {
                lappend items [list $flop $x]
            }
        }
    }
    incr registers [llength $items]
    pack $items [lrange [channel_rows $block $sram] 0 2] [$box xMin] [$box xMax] $site_step
}
dict for {name uses} $shared {
    set flop [lindex $uses 0 0]
    set sram [lindex $uses 0 2]
    set box [$sram getBBox]
    set sum 0
    foreach use $uses {
        incr sum [lindex $use 1]
    }
    set rows [channel_rows $block $sram]
    pack [list [list $flop [expr {$sum / [llength $uses]}]]] [lrange $rows 3 5] [$box xMin] [$box xMax] $site_step
    incr registers
}
puts "registers at sram pins: $registers"

global_placement -timing_driven -routability_driven -density $place_density

foreach inst $channel_cells {
    $inst setPlacementStatus PLACED
}

# keep-outs steer global placement only
# legalization treats a partial blockage as a hard one and would push the channel registers, ties, repair buffers
# and hold cells out of the channels and the corridor, so the blockages turn soft from here on. DEF allows a soft or
# a partial blockage, not both, so the density goes
foreach blockage [$block getBlockages] {
    $blockage setSoft
    $blockage setMaxDensity 0
}

write_db $::env(PNR_DIR)/6_global.odb
