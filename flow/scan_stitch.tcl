source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PNR_DIR)/6_spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock root of a flop, through clock gates and buffers
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
}

# scan flops by domain
set flops(clk_base) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists flops($root)]} {
        error "[$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# order by place
# each clk_base chain takes a vertical slice of the die and snakes through it in bands of rows
proc snake {entries} {
    set band 30.0
    set rows {}
    foreach entry [lsort -real -index 2 $entries] {
        dict lappend rows [expr {int([lindex $entry 2] / $band)}] $entry
    }
    set order {}
    set flip 0
    foreach key [lsort -integer [dict keys $rows]] {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {$flip} {
            set row [lreverse $row]
        }
        set flip [expr {!$flip}]
        lappend order {*}[lmap entry $row { lindex $entry 0 }]
    }
    return $order
}

proc slices {entries count} {
    set sorted [lsort -real -index 1 $entries]
    set size [expr {double([llength $sorted]) / $count}]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {round($i * $size)}]
        set last [expr {round(($i + 1) * $size) - 1}]
        lappend chains [snake [lrange $sorted $first $last]]
    }
    return $chains
}

# a synchronizer's first stage goes right before its second, so it never ends a chain and feeds only its own next stage
proc pair_synchronizers {chains firsts} {
    foreach first $firsts {
        set partner [string map {meta_q sync_q} [$first getName]]
        set found 0
        set index 0
        foreach chain $chains {
            set at [lsearch -exact [lmap inst $chain { $inst getName }] $partner]
            if {$at >= 0} {
                lset chains $index [linsert $chain $at $first]
                set found 1
                break
            }
            incr index
        }
        if {!$found} {
            error "no second stage $partner for [$first getName]"
        }
    }
    return $chains
}

set chains {}
foreach clock {clk_base pclk} count [list $scan_base_chains $scan_apb_chains] {
    set firsts {}
    set rest {}
    foreach entry $flops($clock) {
        if {[string match *meta_q* [[lindex $entry 0] getName]]} {
            lappend firsts [lindex $entry 0]
        } else {
            lappend rest $entry
        }
    }
    lappend chains {*}[pair_synchronizers [slices $rest $count] $firsts]
}
set clocks [concat [lrepeat $scan_base_chains clk_base] [lrepeat $scan_apb_chains pclk]]

# stitch
set report [open $::env(PNR_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains clock $clocks {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $q connect $net
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    puts $report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr index
}
close $report

write_db $::env(PNR_DIR)/7_stitch.odb
