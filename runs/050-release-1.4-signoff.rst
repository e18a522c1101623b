050 Clean build of release 1.4 to sign-off
==========================================

Run 050 is ``make signoff THREADS=8`` on a clean checkout of commit f263307,
the commit of release 1.4, with an empty ``build/`` folder. It differs from
run 046's commit 58545b3 by the ``pclk`` buffer at the pin (run 049) and the
``check-views`` row, which leaves ``signoff/pending``::

    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults
    signoff: 23 passed, 0 failed

It took 65 minutes (16:34 to 17:38), the DRC with the kit's extra rules
2,010 s of them. Both record checks compared their figures with
``runs/signoff.csv`` as run 045 recorded them and passed (17 and 16 items),
since every figure lies within 2% and setup within 2% of the period (+0.350
against +0.435 ns). The power goal passed with 50.41 mW. The routed DEF is
the one that run 049 built (sha256 ``ed031dfb...``). No step wrote into the
work tree, and the package's ``MANIFEST`` names f263307 with a clean work
tree.

Own checks
----------

=========================  ===========================================================
step                       result
=========================  ===========================================================
check-floorplan            0 violations, four planted bad copies refused
check-revision             both revision nets on Metal1, Via1 and Metal2
revision-rehearsal         metal revision 3: router, splice, masks, equivalence and
                           pair checks pass
scan-sim                   nine chains flush with 0 errors
xcheck                     no unknown control output after reset
port-traces                0 of 1,065,244 bits differ; both benches pass
port-files                 only the three wrappers and the cells beneath them differ
check-views                every port within tolerance: +8.0 ps
                           (``link0_rx_data[17]``), -11.1 ps (``scan_out[1]``, late
                           arrival), package constraints within 1.0 ps
trial-top-flat             OPEN: ``scan_en`` +20.0 ps in ``shift`` at the slow corner;
                           every other port within 9 ps
grid-em                    worst 20% of the limit at the workload, 33% in the peak case
dynamic-drop               workload 42.0 mV and busiest 45.9 mV against 60 mV, shift
                           328.0 mV against 410 mV
em-drop-check              9 planted bad inputs refused
fill-timing                setup +0.113 ns and hold +0.102 ns (fast) with the kit's fill
antenna-block              0 markers at the block and at the trial top
equiv-gating               OPEN: 49 of 149 gates proved; capture, horizon, link_queue,
                           order, regs, rx_deframer and tx_framer undecided
=========================  ===========================================================

The shift budget is now set by the reset tree from ``rst_n``: 6.10 ns inside
the block with 13.90 ns of slack, so its delay may grow 3.28 times, which the
kit's delay curve reaches at 0.730 V, 410 mV below the 1.14 V at the pins.

Figures
-------

===================================  ==============  ==============  ==============
figure                               release 1.3     run 046         run 050
===================================  ==============  ==============  ==============
setup slack, func, slow              +0.386 ns       +0.435 ns       +0.350 ns
hold slack, func, fast               +0.101 ns       +0.101 ns       +0.102 ns
hold slack, func, slow               +0.261 ns       +0.330 ns       +0.349 ns
setup slack, shift, slow             +13.180 ns      +14.159 ns      +13.896 ns
hold slack, shift, fast              +0.042 ns       +0.101 ns       +0.102 ns
power, sustained workload            49.85 mW        50.32 mW        50.41 mW
``clk_base`` register skew, slow     202 ps          238 ps          234 ps
port register skew                   106 ps          168 ps          160 ps
``pclk`` insertion, slow             0.477 ns        0.588 ns        0.668 ns
``pclk`` skew, slow                  9.8 ps          38 ps           6.9 ps
``scan_en`` slew, slow               1.39 ns         0.571 ns        0.592 ns
``scan_en`` hold, fast               +0.042 ns       +0.648 ns       +0.616 ns
models against the layout            +8.6, -14.0 ps  +151.3, -23.7   +8.0, -11.1 ps
flat timing against models           +9.2 ps         +173.4 ps       +20.0 ps
setup slack with metal fill          +0.230 ns       +0.189 ns       +0.113 ns
worst-cycle drop, busiest / shift    60.2 mV, none   45.7 / 327.9    45.9 / 328.0
trial top setup / hold               +1.175/+0.087   +0.744/+0.141   +0.798/+0.149
trial top power                      50.21 mW        50.75 mW        50.84 mW
===================================  ==============  ==============  ==============

The worst setup path runs from the base reset synchronizer to link 3's read
pointer. Synthesized cells (44,606), timed endpoints (66,211), exceptions (15
covering 35,470 endpoints), DRC 0, LVS clean, coverage 99.1% and 98.1% and
mutants 90% and 95% are run 045's.
