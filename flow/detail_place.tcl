source flow/settings.tcl
source flow/setup.tcl
read_db build/pnr/7_stitch.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers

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

write_db build/pnr/8_placed.odb
write_def build/pnr/cetu_placed.def
