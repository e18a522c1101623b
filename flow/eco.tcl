set_thread_count $::env(THREADS)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports $::env(REPORTS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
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
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# extraction at both corners
# the rules are nominal, and sign-off times the slow corner with 12% more and the fast corner with 12% less
# wire capacitance, so the extracted file is read once per corner with its capacitance unit scaled to match
proc read_corner_parasitics {reports name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set nominal $reports/${name}_nominal.spef
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $reports/${name}_$corner.spef
    exec sed "s/^\\*C_UNIT 1 /*C_UNIT $scale /" $nominal > $spef
    read_spef -corner $corner $spef
  }
}

# parasitics of the last sign-off run
# without them the routed wires are extracted here with the same rules and corner scaling
set slow_spef [lindex [glob -nocomplain $::env(ECO_SPEF_DIR)/slow*.spef] 0]
set fast_spef [lindex [glob -nocomplain $::env(ECO_SPEF_DIR)/fast*.spef] 0]
if {$slow_spef ne "" && $fast_spef ne ""} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
} else {
  puts "no sign-off parasitics in $::env(ECO_SPEF_DIR), extracting"
  read_corner_parasitics $reports eco_before
}
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/eco_setup_slow_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/eco_hold_fast_before.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 3 > $reports/eco_hold_slow_before.rpt
report_worst_slack -max
report_worst_slack -min

remove_fillers

# state before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# setup, then hold
# sizing does most of it. cells stay where they are, so only the changed nets are routed again
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# ends that repair_timing leaves behind (RSZ-0064) get a delay cell right ahead of their pin
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  incr index
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
}
puts "delay cells put in by hand: $index"

# new and resized cells move, the rest stays
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { puts "removed: $name" }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "changed cells touch [dict size $touched] nets, wires taken off $destroyed"
global_route -end_incremental

# decoupling and fill ahead of the router, as in the routing stage
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
source flow/decap.tcl
filler_placement $fill_cells
global_connect

# route and antennas
# a diode needs free sites, so the fill comes out around the repair
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $reports/eco_antenna.rpt] > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  source flow/decap.tcl
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt
}
check_placement -verbose

# the revision blockages served routing alone
foreach obstruction [[ord::get_db_block] getObstructions] {
  set layer [[[$obstruction getBBox] getTechLayer] getName]
  if {$layer in {Metal2 Metal3}} { odb::dbObstruction_destroy $obstruction }
}

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def

# timing on the new wires
read_corner_parasitics $reports eco_after
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/eco_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 3 > $reports/eco_hold_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/eco_setup_slow.rpt
report_worst_slack -min
report_worst_slack -max
