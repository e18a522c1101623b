057 Release runs of release 1.5
===============================

Both levels' release runs ran on the build of run 056, the clean checkout of
commit 9ba9e99, the commit of release 1.5, each with a folder of its own, and
overlapped the last own checks of run 056.

``signoff run signoff/cetu.toml -j 6 --release --out build/signoff_release``
took about 25 minutes::

    PASS  drc          3 of 3 items passed, 817 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1205 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cetu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make trial-top-signoff TRIAL_SIGNOFF_ARGS="--release --out
build/signoff_release_trial"`` took about 9 minutes::

    PASS  drc          3 of 3 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 538 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trial_top: 29 passed; not applicable: lock, frozen, rebuilt, goals, faults

Every release bar passed with the figures of run 056: at the block setup
+0.601 ns, hold +0.083 ns, power 49.62 mW against the goal of 52 mW, mutants
90% and 100%, coverage 99.5% and 98.6%, DRC 0 and LVS clean; at the trial top
setup +1.071 ns, hold +0.141 ns, power 49.99 mW and mutants 86.7% and 90%. The
lock check had nothing to compare in the clone, as in run 056.
