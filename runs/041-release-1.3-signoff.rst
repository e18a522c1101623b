041 and 042 Clean builds of release 1.3 to sign-off
===================================================

Run 041 is ``make signoff THREADS=8`` on a clean checkout of commit 7c16d6e
with an empty ``build/`` folder. It built release 1.2.1's layout from commit
6f4ebfb with that commit's Makefile (routed DEF sha256 ``564413ed...``, as in
run 037), patched it, signed off the block, built the package and the trial
top, and ran the project's own checks. Every check of the block passed but the
record check::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 35334, recorded as 35310 (within 0.02)
    SIGNOFF FAIL cetu (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The patch adds 16 timed endpoints and 24 endpoints that the exceptions cover,
and the record check refused the new count of excepted endpoints although it
lies 0.07% from the recorded one. The trial top's sign-off then failed its levels check, which
reads the block's report, and passed every other check. ``signoff run --record
--only bench,size,placement,routing,power,slack,exceptions,constrained,goals``
on that build wrote the block's 15 figures into ``runs/signoff.csv``, which
commit d9946cb holds. Every other step of run 041 passed.

Run 042 is ``make signoff THREADS=8`` on a clean checkout of d9946cb, the
commit of release 1.3, with an empty ``build/`` folder::

    SIGNOFF PASS cetu: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults
    FLAT PASS
    signoff: 20 passed, 0 failed

It took 66 minutes (02:47 to 03:54), the block's sign-off run 35 of them. The
block's record check compared its 17 figures with ``runs/signoff.csv`` and
passed, and the trial top's compared 16.

No step wrote into the work tree before the package was built, and the
package's ``MANIFEST`` names d9946cb with a clean work tree.

Layout
------

Both runs built the same routed DEF, sha256 ``33a64556...``, which the
development build of run 040 also gave. The frozen check compared it with the
base's DEF::

    PASS  frozen       13 of 13 items passed
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 84
    base_layers, pins, pin_order, outline, ports: 0 changes
    layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes

Equivalence of the routed netlist with the synthesized revised RTL, and of the
RTL with the routed netlist::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed

The kit's DRC deck found no marker in 2,056 s (run 041), LVS matched every pin
and port, and the routing check passed::

    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed

Block
-----

==================================  ==============  ==============
figure                              release 1.2.1   release 1.3
==================================  ==============  ==============
setup slack, func, slow             +0.386 ns       +0.386 ns
hold slack, func, fast              +0.101 ns       +0.101 ns
hold slack, func, slow              +0.261 ns       +0.261 ns
setup slack, shift, slow            +13.181 ns      +13.180 ns
hold slack, shift, fast             +0.042 ns       +0.042 ns
timed endpoints                     66,071          66,087
exceptions (endpoints excepted)     15 (35,310)     15 (35,334)
power, sustained workload           49.80 mW        49.85 mW
static IR drop                      0.07%           0.07%
DRC markers, LVS                    0, clean        0, clean
coverage, lines / branches          99.1/98.0%      99.1/98.0%
mutants, all / control              90/95%          90/95%
synthesized cells                   44,497          44,427
==================================  ==============  ==============

The worst setup path is release 1.2.1's, in link 2's deframer. The new paths
meet with more margin: bit 6 of the read data from the ``pclk`` side, whose
OR stands in the queue1 pool, meets its 7.14 ns budget with +0.42 ns, and the
flag flops' own setup paths with more than 1.3 ns (run 040). The synthesized
cell count is that of the revised RTL, which ``equiv`` and the port traces use;
the layout keeps release 1.2.1's cells.

Own checks
----------

======================  =================================================
step                    result
======================  =================================================
clock report            ``clk_base`` skew 202 ps slow, the four flag flops
                        within 5 ps of the other sinks of their leaves
scan shift              nine chains, 0 errors
unknowns after reset    XCHECK PASS
port traces             4,244 cycles, 1,065,244 bits, 0 mismatches
check-views             every port within tolerance, +8.6 ps, -14.0 ps
flat timing             +9.2 ps at worst, FLAT PASS
grid EM                 0.207 of the limit at the workload, 0.572 at the
                        peak case
worst-cycle drop        60.19 mV in the busiest cycle, 103.59 mV with every
                        gate open, against 60 mV: OPEN through its pending
                        row
fill timing             setup +0.386 to +0.230 ns, hold +0.101 to +0.095 ns
                        with fill kept off the SRAMs
stricter antenna deck   0 markers on the block and on the trial top
======================  =================================================

Fill costs the patched block 31 ps more setup slack than release 1.2.1
(+0.261 ns), on the same path.

Trial top
---------

The trial top, rebuilt from the package alone, passed its sign-off with its
own bench, which is now the block's bench with the trial top's two cases. Its
bench caught 26 of 30 mutants (86.7%) and 19 of 20 in control logic (95%).
