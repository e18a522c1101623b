source flow/settings.tcl
source flow/setup.tcl
read_db build/pnr/5_pdn.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

# registers at the sram pins
# the read data leaves the macro 5.6 ns after the clock and its pins drive at most 60 fF, so the read and write registers go into the channel right at their pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $macro_cell} continue
    set below [expr {[$sram getOrient] eq "R0"}]
    foreach iterm [$sram getITerms] {
        if {![regexp {^(A_DIN|A_ADDR|B_ADDR|B_DOUT)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set step [expr {round(($macro_halo + 2.0) * $dbu)}]
        set y [expr {$below ? [$box yMin] - $step - round(3.78 * $dbu) : [$box yMax] + $step}]
        foreach other [$net getITerms] {
            set flop [$other getInst]
            if {$flop eq $sram || ![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
            $flop setLocation $x $y
            incr moved
        }
    }
}
puts "registers moved to sram pins: $moved"

write_db build/pnr/6_global.odb
