set_thread_count $::env(THREADS)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports $::env(REPORTS)
file mkdir $reports [file dirname $::env(DB_OUT)]

# libraries by corner
define_corners slow fast
read_liberty -corner slow $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and connections before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
}

proc output_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no register $name" }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { error "$name/Q drives no net" }
    return $net
}

# a net with a new load, or the output of a buffer on it where the net already drives the fanout limit of 8
proc load_point {net} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $sinks] < 8} { return $net }
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [load_point [[$inst findITerm X] getNet]] }
    }
    error "[$net getName] drives 8 sinks and no buffer"
}

# a new gate: master, name, output pin, then input pins and their nets
# an anchor cell, where given, sets its place, else the mean of the cells it joins does
set added {}
set anchor [dict create]
proc gate {master name output inputs {near ""}} {
    global added anchor
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm $output] connect $net
    foreach {pin source} $inputs {
        set source [load_point $source]
        [$inst findITerm $pin] connect $source
        touch $source
    }
    touch $net
    lappend added $inst
    if {$near ne ""} { dict set anchor $name $near }
    return $net
}

# the sinks of a net that follow the link's effective enable: all but the register block's read mux, scan inputs
# and the new gates, which read the register itself
proc follows_enable {iterm} {
    set name [[$iterm getInst] getName]
    expr {![string match {u_regs.*} $name] && ![string match {eco_*} $name] && [[$iterm getMTerm] getName] ni {SCD SCE}}
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

# every sink behind a tree of buffers and inverters, as follows_enable sorts them
proc sink_kinds {net} {
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend kinds {*}[sink_kinds [[lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getNet]]
        } else {
            lappend kinds [follows_enable $iterm]
        }
    }
    lsort -unique $kinds
}

# move the sinks that follow the enable from net to enable, whole repeaters where all behind them follow
proc move_sinks {net enable} {
    global added
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [[lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getNet]
            set kinds [sink_kinds $output]
            if {$kinds eq {1}} {
                $iterm disconnect
                $iterm connect $enable
                touch $net
            } elseif {$kinds eq {0 1}} {
                # a repeater with sinks of both kinds is repeated for the moved ones
                set copy [gate [[$inst getMaster] getName] eco_[string map {. _ [ _ ] _ $ _} [$inst getName]] \
                    [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}] [list A $enable]]
                move_sinks $output $copy
            }
        } elseif {[follows_enable $iterm]} {
            $iterm disconnect
            $iterm connect $enable
            touch $net
        }
    }
}

# the mean place of the sinks that move, the member register aside
proc moving_sinks_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            if {[sink_kinds [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]] eq {0}} continue
        } elseif {![follows_enable $iterm] || [string match {u_merge.member*} [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# effective enable of each link
# held low while the link is not a member and its head or the merge's copy of pending shows a record.
# the hold term is formed by the member register, the enable by the framer and horizon logic it drives,
# so that only the hold term crosses from the merge
foreach link {0 1 2 3} {
    set link_en [output_of "u_regs.link_en\[$link\]\$_DFF_PN0_"]
    set member [output_of "u_merge.member\[$link\]\$_DFF_PN0_"]
    set head [output_of "g_link\[$link\].u_queue.head_valid\$_DFF_PN0_"]
    set pending [output_of "u_merge.pending_q\[$link\]\$_DFF_PN0_"]
    set member_register "u_merge.member\[$link\]\$_DFF_PN0_"
    set sinks [moving_sinks_centre $link_en]
    set record [gate sg13g2_or2_1 eco_record_$link X [list A $head B $pending] $member_register]
    set hold [gate sg13g2_nor2b_2 eco_hold_$link Y [list A $member B_N $record] $member_register]
    set enable [gate sg13g2_nor2b_2 eco_enable_$link Y [list A $hold B_N $link_en] $sinks]
    set driven [gate sg13g2_buf_8 eco_enable_drive_$link X [list A $enable] $sinks]
    move_sinks $link_en $driven
}

# LINK_STATUS.waiting in read data bit 5: link_en and the DISABLED state of the link that the address selects
foreach link {0 1 2 3} {
    set disabled [gate sg13g2_nor2_1 eco_disabled_$link Y [list \
        A [output_of "g_link\[$link\].u_framer.state\[0\]\$_DFF_PN0_"] \
        B [output_of "g_link\[$link\].u_framer.state\[1\]\$_DFF_PN0_"]]]
    set waiting($link) [gate sg13g2_and2_1 eco_waiting_$link X [list \
        A [output_of "u_regs.link_en\[$link\]\$_DFF_PN0_"] B $disabled]]
}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    set address($bit) [output_of "u_bridge.bus_addr\[$bit\]\$_DFFE_PP_"]
}
set selected [gate sg13g2_mux4_1 eco_waiting_selected X [list A0 $waiting(0) A1 $waiting(1) A2 $waiting(2) A3 $waiting(3) \
    S0 $address(3) S1 $address(4)]]
set upper [gate sg13g2_nor4_1 eco_space_upper Y [list A $address(9) B $address(8) C $address(7) D $address(5)]]
set offset [gate sg13g2_nor3_1 eco_status_offset Y [list A $address(2) B $address(1) C $address(0)]]
set started [gate sg13g2_and4_1 eco_read_started X [list \
    A [output_of "u_regs.u_sync_bridge_up.sync_q\$_DFF_PN0_"] \
    B [output_of "u_regs.base_ready\$_DFFE_PN0P_"] \
    C [output_of "u_regs.u_sync_request.sync_q\$_DFF_PN0_"] \
    D $address(6)]]
set reading [gate sg13g2_nor2_1 eco_read_only Y [list \
    A [output_of "u_regs.bus_ack\$_DFFE_PN0P_"] \
    B [output_of "u_bridge.bus_write\$_DFFE_PP_"]]]
set status [gate sg13g2_and4_1 eco_status_read X [list A $started B $reading C $upper D $offset]]
set shown [gate sg13g2_and2_1 eco_waiting_read X [list A $status B $selected]]
set data_pin [[$block findInst "u_regs.bus_rdata\[5\]\$_DFFE_PP_"] findITerm D]
set data_old [$data_pin getNet]
$data_pin disconnect
set data_new [gate sg13g2_or2_1 eco_read_data_5 X [list A $data_old B $shown]]
$data_pin connect $data_new

# repeaters of the moved trees left without a sink
set removed {}
foreach inst [$block getInsts] {
    if {![is_repeater $inst] || ![dict exists $before [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![dict exists $touched [$input getName]]} continue
    set name [$inst getName]
    set output [[lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    lappend removed $name
    odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} { dict unset touched $name }
}
puts "cells added [llength $added], repeaters removed [llength $removed]: $removed"

# places: each new cell takes the sites of a run of abutting decap cells nearest the mean of the cells it connects
set decaps {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend decaps [list $y $x [[$inst getMaster] getWidth] [$inst getName]]
    }
}
set decaps [lsort -integer -index 1 $decaps]
set decaps [lsort -integer -index 0 $decaps]
set given {}
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[dict exists $anchor [$inst getName]]} {
        set near [dict get $anchor [$inst getName]]
        if {[llength $near] == 2} {
            lassign $near x y
        } else {
            lassign [[$block findInst $near] getLocation] x y
        }
    }
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance inf
    set count [llength $decaps]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $decaps $first] row start
        set distance [expr {abs($start - $x) + abs($row - $y)}]
        if {$distance >= $best_distance} continue
        set run {}
        set end $start
        for {set next $first} {$next < $count && $end - $start < $width} {incr next} {
            lassign [lindex $decaps $next] next_row next_x next_width name
            if {$next_row != $row || $next_x != $end || [dict exists $given $name]} break
            lappend run $name
            set end [expr {$next_x + $next_width}]
        }
        if {$end - $start >= $width} {
            set best [list $start $row $run]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no run of decap cells left for [$inst getName]" }
    lassign $best decap_x decap_y run
    set orient [[$block findInst [lindex $run 0]] getOrient]
    foreach name $run {
        dict set given $name 1
        odb::dbInst_destroy [$block findInst $name]
    }
    $inst setOrient $orient
    $inst setLocation $decap_x $decap_y
    $inst setPlacementStatus PLACED
    puts [format "%s at (%.2f, %.2f) in place of %s, %.0f um from its target" [$inst getName] \
        [expr {double($decap_x) / $dbu}] [expr {double($decap_y) / $dbu}] [join $run {, }] [expr {$best_distance / $dbu}]]
}
set report [open $reports/eco_link_enable_cells.txt w]
puts $report "added [lmap inst $added {$inst getName}]"
puts $report "removed_repeaters $removed"
puts $report "removed_decaps [lsort [dict keys $given]]"
close $report

# the rest of each freed site is filled again
filler_placement {sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# only the touched nets are routed again
global_route -start_incremental
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "nets touched [dict size $touched], wires taken off $destroyed"
global_route -end_incremental
detailed_route -output_drc $reports/eco_link_enable_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $reports/eco_link_enable_antenna.rpt] > 0} {
    error "the rerouted nets break the antenna rule"
}
check_placement -verbose

set report [open $reports/eco_link_enable_nets.txt w]
puts $report "rerouted [lsort [dict keys $touched]]"
close $report

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def

# timing on the new wires, at the nominal extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/eco_link_enable_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/eco_link_enable_hold_fast.rpt
report_worst_slack -max
report_worst_slack -min
