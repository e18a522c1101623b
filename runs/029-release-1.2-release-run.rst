029 Release run of release 1.2
==============================

``signoff run signoff/cetu.toml --release`` ran on the build of run 028, in the
same checkout moved to commit 584e0cb, the commit of release 1.2, whose block
sources, constraints and layout scripts equal those of the build. It took 24
minutes at six threads::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passed, with the figures of run 028: setup +0.386 ns, hold
+0.101 ns, power 49.80 mW against the goal of 62 mW, mutants 90% and 95%,
coverage 99.1% and 98.0%, DRC 0 and LVS clean. The record check compared the
figures with those that run 028 wrote to ``runs/signoff.csv``.

Not run at a release: the kit's extra DRC rules, which the release run leaves
out for a block of over 10,000 cells (run 028 ran them, DRC 0), and the trial
top, whose own sign-off passed in run 028.
