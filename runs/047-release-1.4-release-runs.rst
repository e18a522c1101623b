047 Release runs of release 1.4
===============================

Both levels' release runs ran on the build of run 046, the clean checkout of
commit 58545b3, then the release commit (f263307 replaced it, runs 050 and
051), each with a folder of its own. The
block's run overlapped the last own checks of run 046, and the trial top's
followed run 046.

The block
---------

``signoff run signoff/cetu.toml -j 8 --release --out build/signoff_release``
took 18 minutes (15:21 to 15:40)::

    PASS  drc          3 of 3 items passed, 944 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passed with the figures of run 046: setup +0.435 ns, hold
+0.101 ns, power 50.32 mW against the goal of 52 mW, mutants 90% and 95%,
coverage 99.1% and 98.1%, DRC 0 and LVS clean. The kit's extra DRC rules are
left out of a release run at this size; run 046 ran them with 0 markers.
Release 1.4 is a base-layer revision, so the configuration freezes nothing and
``frozen`` does not apply.

The trial top
-------------

``make trial-top-signoff TRIAL_SIGNOFF_ARGS="--release --out
build/signoff_release/trial_top"`` took 7 minutes (15:43 to 15:51)::

    PASS  mutants      2 of 2 items passed, 429 s
    PASS  drc          3 of 3 items passed, 434 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults

Setup was +0.744 ns, hold +0.141 ns and power 50.75 mW. The block bench with
the trial top's two cases caught 86.7% of the mutants and 95% in control
logic, against 85% and 70%.

Both runs compared their figures with ``runs/signoff.csv`` of commit 58545b3
and passed. A release run writes no figures, so the file stays as committed.
