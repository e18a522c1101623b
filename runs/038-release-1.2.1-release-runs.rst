038 Release runs of release 1.2.1
=================================

Both levels' release runs ran on the build of run 037: the clean checkout of
commit 6f4ebfb, the commit of release 1.2.1. They ran one after the other, at
eight threads, each with a folder of its own.

The block
---------

``signoff run signoff/cetu.toml -j 8 --release --out
build/signoff_release/cetu`` took 22 minutes::

    PASS  drc          3 of 3 items passed, 588 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passed with the figures of run 037:

- setup +0.386 ns;
- hold +0.042 ns, which is the ``scan_en`` hold in ``shift`` at the fast
  corner;
- power 49.80 mW against the goal of 52 mW;
- mutants 90% and 95%;
- coverage 99.1% and 98.0%;
- DRC 0 and LVS clean.

The kit's extra DRC rules are left out of a release run at this size. Run 037
ran them, with 0 markers.

The trial top
-------------

``signoff run signoff/trial_top.toml -j 8 -D handoff=build/handoff/cetu
--release --out build/signoff_release/trial_top`` took 11 minutes. It ran
with ``TRIAL_CLOCK_PINS`` and ``BLOCK_SDC_DIR`` set as ``make
trial-top-signoff`` sets them::

    PASS  mutants      2 of 2 items passed, 273 s
    PASS  drc          3 of 3 items passed, 289 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults

The trial top's own bench met the release mutant bars with no second bench
counted: 26 of 30 (86.7%) against 85%, and 18 of 20 in control logic (90%)
against 70%. The other figures were setup +1.176 ns, hold +0.087 ns, power
50.16 mW and 1,001 timed endpoints with 7 exceptions.

Recorded figures (run 039)
--------------------------

A release run does not write ``runs/signoff.csv``, and the command refuses
``--release`` together with ``--record``. Commit 07a240a had written the file
by script, from the figures in the block's and the trial top's
``report.json`` of the first build of 4d17f1a, and each sign-off run since
has compared its figures with it. After the release runs, the same build was
signed off once more with ``--record`` at each level, in folders of their
own:

- the block gave SIGNOFF PASS, 29 checks with record not applicable, in 45
  minutes, and wrote 15 figures;
- the trial top gave SIGNOFF PASS, 29 checks, in 11 minutes, and wrote 14
  figures.

The file they left is byte for byte the committed one, so the figures of
release 1.2.1 in ``runs/signoff.csv`` are those that the command records.
