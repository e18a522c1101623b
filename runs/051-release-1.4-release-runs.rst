051 Release runs of release 1.4
===============================

Both levels' release runs ran on the build of run 050, the clean checkout of
commit f263307, the commit of release 1.4, each with a folder of its own. The
block's run overlapped the last own checks of run 050, and the trial top's
followed run 050.

``signoff run signoff/cetu.toml -j 8 --release --out build/signoff_release``
took 20 minutes (17:18 to 17:37)::

    PASS  drc          3 of 3 items passed, 865 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make trial-top-signoff TRIAL_SIGNOFF_ARGS="--release --out
build/signoff_release/trial_top"`` took 7 minutes (17:43 to 17:49)::

    PASS  drc          3 of 3 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 381 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults

Every release bar passed with the figures of run 050: at the block setup
+0.350 ns, hold +0.102 ns, power 50.41 mW against the goal of 52 mW, mutants
90% and 95%, coverage 99.1% and 98.1%, DRC 0 and LVS clean; at the trial top
setup +0.798 ns, hold +0.149 ns, power 50.84 mW and mutants 86.7% and 95%.
The kit's extra DRC rules are left out of a release run at this size; run 050
ran them with 0 markers. Release 1.4 is a base-layer revision, so the
configuration freezes nothing and ``frozen`` does not apply. Both runs
compared their figures with ``runs/signoff.csv`` and passed.
