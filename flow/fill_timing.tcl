set out $::env(FILL_TIMING_OUT)
file mkdir $out

foreach lib $::env(FILL_LIBS) { read_liberty $lib }
foreach lef $::env(FILL_LEFS) { read_lef $lef }
read_def $::env(FILL_DEF)

# parasitics before the constraints
# the SDC places its port budgets at the mean clock arrival, which it reads from the extracted tree
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(FILL_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the SDC asks for arrivals before it sets the port loads, and the timer keeps the reduced nets of that moment,
# so the parasitics are read again, as sign-off reads them, to bring the loads in
read_spef $::env(FILL_SPEF)

# slack and total negative slack, renamed at the end so that a session that fails leaves none
set slack $out/slack.txt.new
file delete $slack
foreach side {max min} {
  report_worst_slack -$side -digits 4 >> $slack
  report_tns -$side -digits 4 >> $slack
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 4 > $out/hold.rpt

# stage delay of each net
# the slowest and the fastest arc into its driver, and the slowest and the fastest wire to a load
proc arc_range {iterator roles} {
  set late 0.0
  set early Inf
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {$roles ne "" && [$edge role] ni $roles} continue
    foreach arc [$edge timing_arcs] {
      set delays [$edge arc_delays $arc]
      set late [tcl::mathfunc::max $late {*}$delays]
      set early [tcl::mathfunc::min $early {*}$delays]
    }
  }
  $iterator finish
  if {$early == Inf} { set early 0.0 }
  list [sta::time_sta_ui $late] [sta::time_sta_ui $early]
}

set stages [open $out/stages.tsv w]
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set net [$pin net]
  if {$net eq "NULL"} continue
  set vertex [lindex [$pin vertices] 0]
  lassign [arc_range [$vertex in_edge_iterator] {}] cell_late cell_early
  lassign [arc_range [$vertex out_edge_iterator] wire] wire_late wire_early
  puts $stages [format "%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" [get_full_name $net] [get_full_name $pin] \
    $cell_late $wire_late $cell_early $wire_early]
}
close $stages
file rename -force $slack $out/slack.txt
