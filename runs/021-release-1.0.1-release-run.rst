021 Release run of release 1.0.1
================================

``signoff run signoff/cetu.toml --release -j 6`` ran once on the clean build
of run 020, which is the build of the release commit 1478f9a itself, with its
own output folder, in 28 minutes::

    PASS  mutants      2 of 2 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 1105 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_release_per_kcycle=1000 bench_capture_latency_cycles=8 synth_cells=45817 die_area_um2=3.2495e+06 core_area_um2=3.163e+06 cell_area_um2=1.1918e+06 wire_length_um=4.371e+06 power_mw=72.294 period_ns=7.14 setup_slack_ns=0.60842 hold_slack_ns=0.097748 timed_endpoints=54380 exceptions=16 excepted_endpoints=12118 max_delays_ns=67.14
    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passed, and the figures equal those of runs 018 and 020.
What the release run leaves out, as it says:

- the kit's extra DRC rules, which a release of over 10,000 cells does not
  run, and density; run 020 ran the extra rules and found no marker;
- the inside of the SRAM macros in LVS, which are the kit's black boxes;
- glitch power, since the activity comes from a run without cell delays.

The three mutants that ``signoff/pending`` lists survived again and were not
in the way: the release bar for mutants passed at 27 of 30. The release run
covers the block's configuration. The trial top has no release run of its own,
and its whole sign-off passed in run 020.
