046 Clean build of release 1.4 to sign-off
==========================================

Run 046 is ``make signoff THREADS=8`` on a clean checkout of commit 58545b3,
then the release commit and now a candidate that commit f263307 replaced
(runs 049 and 050), with an empty ``build/`` folder. It built the block
from its sources, signed it off, built the package and the trial top from it,
signed off the trial top and ran the project's own checks::

    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults
    signoff: 23 passed, 0 failed

It took 63 minutes (14:39 to 15:43), the block's sign-off run 33 of them
(DRC with the kit's extra rules 1,963 s). Both record checks compared their
figures with ``runs/signoff.csv`` of 58545b3, written by run 045, and passed
(17 and 16 items). The power goal of at most 52 mW passed with 50.32 mW, decap
leakage included.

The routed DEF is the one run 045 built from commit 8708f92 (sha256
``0c8bd541...``), since the commits between change no input of the layout.
No step wrote into the work tree, and the package's ``MANIFEST`` names
58545b3 with a clean work tree.

Own checks
----------

Every own check passed, and three of them passed as OPEN through their rows in
``signoff/pending``, with run 045's figures:

=========================  ===========================================================
step                       result
=========================  ===========================================================
check-floorplan            0 violations: outline, SRAM channels, pin order, 14 spare
                           pools, read data within 213 um and status flags within
                           191 um of a read pool, nine chains; four planted bad
                           copies refused
check-revision             both revision nets on Metal1, Via1 and Metal2, 2.9 um from
                           their load; a net on Metal3 refused
revision-rehearsal         metal revision 3: router, splice, masks, equivalence and
                           pair checks pass
scan-sim                   chains 0 to 7 of 1,413 to 1,416 flops and chain 8 of 90
                           flops flush with 0 errors
xcheck                     189 samples, no unknown control output after reset
port-traces                0 of 1,065,244 bits differ between the sky130 and IHP
                           builds; both benches pass
port-files                 only the sram, clock gate and revision bit wrappers and
                           the cells beneath them differ
check-views                OPEN: ``scan_en`` +151.3 ps in ``shift``, APB +13.2 and
                           -23.7 ps, package constraints 2.1 ps at typ
trial-top-flat             OPEN: ``scan_en`` +173.4 ps in ``shift``, slow
grid-em                    every layer and cut within the DC limits, worst 19% at the
                           workload and 32% in the peak case
dynamic-drop               workload 41.8 mV and busiest 45.7 mV against 60 mV, shift
                           327.9 mV against 420 mV
em-drop-check              9 planted bad inputs refused
fill-timing                setup +0.189 ns and hold +0.108 ns (fast) with the kit's fill
antenna-block              0 markers at the block and 0 at the trial top with the
                           stricter deck; the planted case gives 7
equiv-gating               OPEN: 49 of 149 gates proved; capture, horizon,
                           link_queue, order, regs, rx_deframer and tx_framer
                           undecided
=========================  ===========================================================

Figures
-------

The block's figures are run 045's, which the record check compared: setup
+0.435 ns, hold +0.101 ns, shift setup +14.159 ns, 66,211 timed endpoints,
15 exceptions covering 35,470, power 50.32 mW, 44,606 synthesized cells,
coverage 99.1% and 98.1%, mutants 90% and 95%. The trial top's are setup
+0.744 ns, hold +0.141 ns and power 50.75 mW, with mutants 86.7% and 95% by
the block bench with its own two cases. ``runs/045-release-1.4-record.rst``
compares them with release 1.3.
