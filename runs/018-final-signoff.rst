018 Final clean build to sign-off
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record TRIAL_SIGNOFF_ARGS=--record``
ran on a clean checkout of commit 4ae3ba1, the commit of release 1.0. Against
run 016 it has the bench whose resets fall just after time 0, four new checks
for mutants that survived at the trial top, and the models' area set to the
outline. The routed DEF is byte for byte that of run 016, so the block's
layout figures, worst paths, clock trees and congestion in
``runs/016-clean-signoff.rst`` hold for this build.

::

    SIGNOFF PASS cetu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS trial_top: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
    signoff: 11 passed, 0 failed

Both runs recorded their figures in ``runs/signoff.csv``. The trial top's
``levels`` check passed on the block's run of the same GDS and RTL, so the
chip top took the package unchanged.

============================  ==========  ==========  ===========
figure                        run 016     run 018     trial top
============================  ==========  ==========  ===========
setup slack, func slow        +0.608 ns   +0.608 ns   +1.299 ns
hold slack, worst corner      +0.098 ns   +0.098 ns   +0.129 ns
setup slack, shift slow       +13.92 ns   +13.92 ns   (see 016)
power, sustained workload     72.4 mW     72.3 mW     72.6 mW
static IR drop                0.08%       0.08%       0.031%
DRC markers                   0           0           0
coverage, lines / branches    99.0/98.0%  99.0/98.0%  99.0/98.0%
mutants, all / control        90/100%     90/100%     90/90%
gatesim                       24 of 24    24 of 24    24 of 24
============================  ==========  ==========  ===========

The trial top's slack is through the block's models. The mutants that survive
there, with the reason no port check can see them:

- a stuck bit in the read guard of the last committed record only delays its
  read by one cycle, and no latency from commit to release is specified;
- an unreset transport stage holds its value only during ``rst_n`` and the
  first cycle after it, while every link is DISABLED;
- a record in the SRAM read stage left out of the pending term is already
  covered by the horizon that its commit raised;
- the base reset synchronizer's first stage without reset lets the base
  domain leave reset one cycle earlier, which the interface leaves open;
- the error flag inverted outside the performing cycle follows the held
  address, which the bridge takes only in that cycle.

The block's own three survivors stand in ``signoff/pending``.

Own checks
----------

Every step of ``make signoff`` passed, in 60 minutes. Scan shift through the
nine chains (1,410 to 1,413 flops on ``clk_base`` and 90 on ``pclk``, 0
errors), no unknown control output after reset (189 samples, 0 unknown), the
floorplan and pin-order script with the fixed outline, the port traces of the
sky130 reference and the routed IHP netlist (4,244 cycles, 1,065,244 bits, 0
mismatches), the file comparison (only ``cetu_sram_2p`` and
``cetu_clock_gate`` differ), ``make check-views`` (models within +5.5 ps and
-13.7 ps of the routed block, package constraints within 1.0 ps) and flat
timing across both levels (FLAT PASS, as in run 016).

Not run here: the release run (run 017 ran it on the build of run 016), the
kit's strict antenna deck at the top, and density.
