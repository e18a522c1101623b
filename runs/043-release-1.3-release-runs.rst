043 Release runs of release 1.3
===============================

Both levels' release runs ran on the build of run 042, the clean checkout of
commit d9946cb, the commit of release 1.3, each with a folder of its own. The
block's run overlapped the last own checks of run 042, and the trial top's
followed it.

The block
---------

``signoff run signoff/cetu.toml -j 8 --release --out build/signoff_release``
took 16 minutes::

    PASS  frozen       13 of 13 items passed
    PASS  drc          3 of 3 items passed, 826 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cetu: 31 passed; not applicable: rebuilt, levels, faults

Every release bar passed with the figures of run 042: setup +0.386 ns, hold
+0.042 ns (``scan_en`` in ``shift`` at the fast corner), power 49.85 mW
against the goal of 52 mW, mutants 90% and 95%, coverage 99.1% and 98.0%, DRC
0 and LVS clean, and the frozen check with 0 cells added, removed, resized or
moved. The kit's extra DRC rules are left out of a release run at this size;
runs 041 and 042 ran them with 0 markers.

The trial top
-------------

``make trial-top-signoff TRIAL_SIGNOFF_ARGS="--release --out
build/signoff_release/trial_top"``, which sets ``TRIAL_CLOCK_PINS`` and
``BLOCK_SDC_DIR`` and gives the package with ``-D handoff``, took 5
minutes::

    PASS  mutants      2 of 2 items passed, 304 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults

The trial top's bench is now the block's bench with the trial top's two own
cases, so the new ``rx_lost`` cases ran at the trial top. It caught 26 of 30
mutants (86.7%) against 85%, and 19 of 20 in control logic (95%) against 70%.
Setup was +1.175 ns, hold +0.087 ns and power 50.21 mW.

Both runs compared their figures with ``runs/signoff.csv`` of commit d9946cb,
which holds the block's figures of release 1.3 and the trial top's of release
1.2.1, and passed. A release run writes no figures, so the file stays as
committed.
