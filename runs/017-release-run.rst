017 Release run
===============

``signoff run signoff/cetu.toml --release`` ran once on the clean build of
run 016 (commit 98ba2c6), with its own output folder, at four cores, in 29
minutes::

    PASS  drc          3 of 3 items passed, 1120 s
    PASS  mutants      2 of 2 items passed, 1687 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_release_per_kcycle=1000 bench_capture_latency_cycles=8 synth_cells=45817 die_area_um2=3.2495e+06 core_area_um2=3.163e+06 cell_area_um2=1.1918e+06 wire_length_um=4.371e+06 power_mw=72.381 period_ns=7.14 setup_slack_ns=0.60842 hold_slack_ns=0.097748 timed_endpoints=54380 exceptions=16 excepted_endpoints=12118 max_delays_ns=67.14
    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passed. The figures lie within 2% of those that run 016
recorded. What the release run leaves out, as it says:

- the kit's extra DRC rules, which a release of over 10,000 cells does not
  run, and density; run 016 ran the extra rules and found no marker;
- the inside of the SRAM macros in LVS, which are the kit's black boxes;
- glitch power, since the activity comes from a run without cell delays.

The three surviving mutants that ``signoff/pending`` lists were not in the
way: the release bar for mutants passed at 27 of 30.

The bench changed after this run (run 018): its resets fall just after time 0,
and four checks were added for mutants that survived at the trial top. The
RTL, constraints and layout scripts are those of run 016, so the layout of run
018 is the same.
