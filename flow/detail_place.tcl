source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PNR_DIR)/7_stitch.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers

# buffers that timing-driven placement left on port nets are taken out first, since a port whose only load is a
# buffer gets no port buffer of its own, and these stand next to their loads deep in the block
set block [ord::get_db_block]
set strays {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[string match rebuffer* $name]} { lappend strays $name }
    }
}
puts "buffers on port nets taken out: [llength $strays]"
if {[llength $strays] > 0} { remove_buffers {*}$strays }

# a buffer on every switching port
# clock inputs and the ports held by case analysis are left out. scan_en gets its buffer with its tree after this stage
# this comes first because some scan ports land on the read registers, which are kept untouched from here on
# an input's buffer drives the long wire to its register in the band, so it is a buf_4, which keeps that wire's slew
# within the range where the chip top's timing model holds the port's setup to 10 ps
buffer_ports -inputs -buffer_cell sg13g2_buf_4
buffer_ports -outputs

# port buffers stay at their pins
# setup repair would otherwise replace a port buffer by one deep in the block, and the chip top's timing model can
# hold the long wire from the pin only as pin capacitance
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[string match input* [$buffer getName]] || [string match output* [$buffer getName]]} {
            $buffer setDoNotTouch 1
            $net setDoNotTouch 1
        }
    }
}

# read registers stay at the macro pins
# setup repair would otherwise move a read register towards its loads or buffer the macro output, and the B_DOUT
# pins drive at most 60 fF. the registers are kept as they stand, in the stronger size that global placement gave
# them, and held in place while the repair buffers are legalized around them, since a crowded channel otherwise
# pushes them a hundred microns and more away
set read_registers {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $macro_cell} continue
    foreach iterm [$sram getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {$register eq $sram} continue
            if {[[$register getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
                $register swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
            }
            $register setDoNotTouch 1
            lappend read_registers $register
        }
        $net setDoNotTouch 1
    }
}


# the packing put them on the macro's grid, so they are legalized once onto the rows before they are held
detailed_placement
foreach register $read_registers {
    $register setPlacementStatus FIRM
}
puts "read registers held: [llength $read_registers]"

# design rules
# scan_en is held by case analysis in the functional constraints and left to its own tree after this stage
estimate_parasitics -placement
repair_design

detailed_placement

# setup before the tree, on ideal clocks
# a second round mends what legalizing the first round's buffers costs
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# timing repair shrinks drivers and loads the sram pins, so slew and load are mended once more before the last legalization
repair_design
detailed_placement
check_placement -verbose

foreach register $read_registers {
    $register setPlacementStatus PLACED
}

# supplies of the port and repair buffers
global_connect

write_db $::env(PNR_DIR)/8_placed.odb
write_def $::env(PNR_DIR)/cetu_placed.def
