source flow/settings.tcl
source flow/setup.tcl
read_db build/pnr/7_stitch.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers

# a buffer on every switching port
# clock inputs and the ports held by case analysis are left out, and scan_en gets its tree from repair_design below.
# this comes first because some scan ports land on the read registers, which are kept untouched from here on
buffer_ports

# read registers stay at the macro pins
# setup repair would otherwise move a read register towards its loads or buffer the macro output, and the B_DOUT
# pins drive at most 60 fF. the registers are kept as they stand, in the stronger size because their outputs run
# out of the channel
set block [ord::get_db_block]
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
        }
        $net setDoNotTouch 1
    }
}

# design rules
# scan_en is held by case analysis in the functional constraints, so its buffer tree must be asked for
estimate_parasitics -placement
repair_design -case_ports

detailed_placement

# setup before the tree, on ideal clocks
# a second round mends what legalizing the first round's buffers costs
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# timing repair shrinks drivers and loads the sram pins, so slew and load are mended once more before the last legalization
repair_design -case_ports
detailed_placement
check_placement -verbose

# supplies of the port and repair buffers
global_connect

write_db build/pnr/8_placed.odb
write_def build/pnr/cetu_placed.def
