056 Release 1.5 sign-off
========================

``make finish THREADS=4`` and then ``make signoff THREADS=8`` ran on a clean
clone of commit 9ba9e99, the commit of release 1.5, with an empty build
folder. The layout was built at four threads like the development layouts of
run 055, and its DEF has the same sha256 (``ebb81df8...``). Both levels passed::

    figures: bench_release_per_kcycle=1000 bench_capture_latency_cycles=8 synth_cells=45950 ... power_mw=49.623 period_ns=7.14 setup_slack_ns=0.60097 hold_slack_ns=0.083415 timed_endpoints=67359 exceptions=15 excepted_endpoints=36238
    SIGNOFF PASS cetu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=3686.9 wire_length_um=63591 power_mw=49.991 period_ns=7.14 setup_slack_ns=1.0712 hold_slack_ns=0.14134
    SIGNOFF PASS trial_top: 29 passed; not applicable: lock, frozen, rebuilt, goals, faults

The lock check had nothing to compare in a clone outside the project's
folder; ``signoff lock`` in the work tree passed (0 of 2 locked files missing
or changed). The record check passed on all 17 block figures and 16 trial top
figures against the rows that run 055 recorded; the trial top's power (49.99
mW) lies within 2% of release 1.4's 50.75 mW, which stays in the table.

The project's own steps that ``make signoff`` runs after the two sign-off runs
passed, 23 of 23 with the last line ``signoff: 23 passed, 0 failed``: the
clock and scan enable reports, the package, whose ``MANIFEST`` names
9ba9e99 with a clean work tree, the trial top, the floorplan and spare
script, check-revision and the revision rehearsal (no router marker), scan
shift through all nine chains, unknowns after reset, the port traces of the
sky130 and IHP builds (0 mismatches in 1,139,038 bits) and the file
comparison of the two builds, check-views (+8.2 and -9.5 ps), flat timing of
the trial top (+8.7 ps at ``link2_rx_data[24]``), grid EM, the worst-cycle
drop (busiest 48.3 mV of 60, shift 340.9 of 410.2 mV), fill timing (+0.406 ns
setup filled), the stricter antenna deck (0 and 0 markers) and the gate miters,
which report OPEN through their row in ``signoff/pending`` with 49 of 149
gates proved.

An earlier clean build of commit 4b38df6, with the same layout, failed only
the gate-level bench runs at both levels, all four start states of
``test=capture`` on the synthesized and routed netlists::

    FAIL  gatesim      22 of 24 items passed, 944 s
            fail synth/test=capture: fails from seed1, seed2, seed3, ones: BENCH FAIL 53843000 domain 10 lost 7 edges without OVERFLOW

The design's link traffic in that run matched the RTL run flit for flit, and
the RTL bench in the sign-off simulator failed the same way once it was given
a random start state. The reference model counted an owed edge with
``skipped[expected[link].pop_front().domain]++``, whose index the sign-off
simulator evaluated twice, so from a random start state the count landed on
another domain. Commit 0503b85 takes the edge off the queue before counting
it, and every bench run then passed from random and all-ones start states.

===================================  ==================  ==================
figure                               release 1.4, 050    release 1.5, 056
===================================  ==================  ==================
setup slack, func, slow              +0.350 ns           +0.601 ns
hold slack, func, fast               +0.102 ns           +0.083 ns
power, workload, typical             50.41 mW            49.62 mW
synthesized cells                    44,606              45,950
coverage, lines and branches         99.1%, 98.1%        99.5%, 98.6%
mutants, all and control             90%, 95%            90%, 100%
trial top mutants                    86.7%, 95%          86.7%, 90%
check-views, worst                   +8.0, -11.1 ps      +8.2, -9.5 ps
trial-top-flat, worst                +20.0 ps (open)     +8.7 ps
setup slack with metal fill          +0.113 ns           +0.406 ns
===================================  ==================  ==================

Left open: the gate miters (``signoff/pending``), and the trial top's two
control survivors, among them the framer's clean-start term in the frame's
continuation, for which no trial top case is written.
