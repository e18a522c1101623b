024 Release run of release 1.1
==============================

``signoff run signoff/cetu_eco.toml --release -j 8`` ran once on the clean
build of run 023, which is the build of the release commit 4fd51ba itself,
with its own output folder, in 21 minutes::

    PASS  equiv        6 of 6 items passed, 225 s
    PASS  frozen       6 of 6 items passed, 360 s
    PASS  mutants      2 of 2 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1256 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_release_per_kcycle=1000 bench_capture_latency_cycles=8 synth_cells=45911 die_area_um2=3.2495e+06 core_area_um2=3.163e+06 cell_area_um2=1.1922e+06 wire_length_um=4.3795e+06 power_mw=72.3 period_ns=7.14 setup_slack_ns=0.43191 hold_slack_ns=0.097748 timed_endpoints=54380 exceptions=16 excepted_endpoints=12118 max_delays_ns=67.14
    SIGNOFF PASS cetu-eco: 31 passed; not applicable: rebuilt, levels, faults

Every release bar passed on the delivered block, and the figures equal those
of runs 022 and 023. What
the release run leaves out, as it says:

- the kit's extra DRC rules, which a release of over 10,000 cells does not
  run, and density; run 023's ECO sign-off ran the extra rules and found no
  marker;
- the inside of the SRAM macros in LVS, which are the kit's black boxes;
- glitch power, since the activity comes from a run without cell delays.

The mutants were drawn over the patched RTL. The three that
``signoff/pending`` lists survived again (the APB reset synchronizer's first
stage, a read-data bit after the ``pready`` cycle, an inverted SRAM write
clock) and were not in the way: the bar for mutants passed at 27 of 30.

The frozen block's own release run is run 021 on release 1.0.1, whose routed
DEF run 023 rebuilt byte for byte. The trial top has no release run of its
own, and its whole sign-off passed in run 023.
