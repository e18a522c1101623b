028 Clean build of release 1.2 to sign-off
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record TRIAL_SIGNOFF_ARGS=--record``
ran on a clean checkout of commit edf3ec5 in 73 minutes. It built the block
from its sources, signed it off, wrote the clock report, built the package and
the trial top from it and signed the trial top off, then ran the own checks.
13 of 14 steps passed::

    SIGNOFF PASS cetu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL trial_top (not signed off): 28 passed; failed: mutants
    signoff: 13 passed, 1 failed

The trial top's mutants check, drawn over the gated RTL, caught 24 of 30
(85% needed). Two of the survivors change the ports in cases that the locked
bench never builds: a horizon raised by a commit read up to 4 lower, and a
framer that sends no bound while a record for its link waits at the order
head. Commit 584e0cb added a second bench to the trial top's configuration
(``tests/trial_top/extra_bench_tb.sv``), written from the specification, that
catches both. It changes no file of the block, its flow or its constraints.
The trial top's sign-off and flat timing were then run again on the same build
at commit 584e0cb, in 8 minutes::

    SIGNOFF PASS trial_top: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
    FLAT PASS

The trial top's mutants now reach 26 of 30 (86.7%) and 18 of 20 in control
logic (90%). By the locked bench alone they are 80% and 90%, which is what a
release run of the trial top would count. Through the block's models the
trial top has +1.160 ns of setup slack and +0.149 ns of hold, draws 50.15 mW,
and its grid drops 0.022% (0.26 mV).

The routed DEF of this build equals that of the development build (sha256
``7232e5dea2ac...``), so runs 027 and 030 hold for it. The package's
``MANIFEST`` names edf3ec5 and reads the work tree as dirty in one file,
``runs/signoff.csv``, which the block's sign-off run had just written with
``--record`` before the package was built.

=============================  ==============  ============
figure                         release 1.1     release 1.2
=============================  ==============  ============
setup slack, func slow         +0.432 ns       +0.386 ns
hold slack, func fast          +0.098 ns       +0.101 ns
hold slack, func slow          +0.278 ns       +0.261 ns
setup slack, shift slow        +13.92 ns       +13.95 ns
port register skew             39 ps           65 ps
power, sustained workload      72.30 mW        49.80 mW
static IR drop                 0.08%           0.07%
DRC markers                    0               0
coverage, lines / branches     99.0/98.0%      99.1/98.0%
mutants, all / control         90/100%         90/95%
synthesized cells              45,911          44,497
placed cells                                   58,134
utilization at the floorplan   52.04%          51.72%
utilization after repair       62.0%           61.1%
hold cells after the tree      1,379           1,273
  of them within 60 um of a    852             901
  macro
=============================  ==============  ============

The starting utilization follows the netlist in the fixed outline: the gated
registers need no hold multiplexer, so synthesis gives 1,414 fewer cells.

The own checks all passed:

- scan shift through the nine chains (1,410 to 1,413 flops in chains 0 to 7,
  90 in chain 8), 0 errors;
- no unknown control output after reset (189 samples);
- the floorplan, spare and pin-order script, 0 violations, each spare pool
  within 40 um of the logic it serves;
- the port traces of the sky130 reference against the routed netlist (4,244
  cycles, 1,065,244 bits, no mismatch) and the file comparison of the two
  builds;
- ``make check-views`` on the package, every port within tolerance, +8.6 ps
  and -14.0 ps at worst;
- flat timing across both levels (FLAT PASS), with the models up to 27 ps
  optimistic against flat timing at the slow corner;
- the stricter antenna deck, 0 markers on the block and 0 on the trial top.

The clock report on this build gives 11 levels, 2,328 buffers, 149 gates
driving 8,907 register sinks, a mean insertion of 1.884 ns at the slow corner
and 0.807 ns at the fast one, and 10.8 mW in the clock buffers (run 027 has
the comparison with release 1.1).

Not run here: the release run (run 029), the fill timing (run 030, on the
development build with the same routed DEF), the proof of the gated RTL
(undecided, run 027), dynamic drop.
