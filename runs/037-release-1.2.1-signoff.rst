037 Clean build of release 1.2.1 to sign-off
============================================

``make signoff THREADS=8`` ran on a clean checkout of commit 6f4ebfb, the
commit of release 1.2.1, with an empty ``build/`` folder on a newly set up
machine. It took 72 minutes (20:14 to 21:26), 45 of them in the block's
sign-off run, whose kit's extra DRC rules run on one core. The build went from
the sources through synthesis, layout, the block's sign-off, the clock and
scan enable reports, the package, the trial top and its sign-off, and then
ran the project's own checks. Every step passed::

    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults
    FLAT PASS
    signoff: 20 passed, 0 failed

No step wrote into the work tree before the package was built. The package's
``MANIFEST`` opens with::

    # built from commit 6f4ebfb90c21acd5b7a40642b94aaf8725823113
    # the work tree was clean

The block's record check compared its 17 figures with ``runs/signoff.csv``
and passed, and the trial top's compared 16.

Layout
------

The routed DEF has sha256 ``564413ed832497f7...``. Release 1.2's (run 028)
had ``7232e5dea2ac...``. The difference is the ``scan_en`` pin's buffer and
its two nets, which the ECO stage adds (run 031). The earlier build of the
same ECO gave the same checksum. The outline, macro placement, pins, pin order
and pin layers are release 1.2's. The floorplan check passed with 0
violations and refused its three planted spare faults.

Block
-----

==================================  ==============  ==============
figure                              release 1.2     release 1.2.1
==================================  ==============  ==============
setup slack, func, slow             +0.386 ns       +0.386 ns
hold slack, func, fast              +0.101 ns       +0.101 ns
hold slack, func, slow              +0.261 ns       +0.261 ns
setup slack, shift, slow            +13.954 ns      +13.181 ns
hold slack, shift, fast             +0.101 ns       +0.042 ns
hold slack, shift, slow                             +0.191 ns
timed endpoints                     54,544          66,071
exceptions (endpoints excepted)                     15 (35,310)
power, sustained workload           49.80 mW        49.80 mW
static IR drop                      0.07%           0.07%
DRC markers, LVS                    0, clean        0, clean
coverage, lines / branches          99.1/98.0%      99.1/98.0%
mutants, all / control              90/95%          90/95%
synthesized cells                   44,497          44,497
==================================  ==============  ==============

The shift slacks are those of ``scan_en`` timed against both clocks with the
specification's budget: its tree sets the shift setup slack, and the
flops on the pin's own net set the hold slack at the fast corner.

Four mutants survive, the same four as in release 1.2, listed in
``signoff/pending``.

Reports
-------

- Clock report: ``clk_base`` has 11 levels, 2,328 buffers and 149 gates over
  8,907 register sinks, with a mean insertion of 1.884 ns at the slow corner
  and 0.807 ns at the fast one. The skew over all sinks is 203 ps at the slow
  corner, and 104 ps over the 400 port registers. ``pclk`` has 3 levels, 17
  buffers, 90 sinks and 9.8 ps of skew.
- Scan enable report: 11,527 pins and 2,051 buffers, 1 to 16 levels. At the
  slow corner the worst slew is 1.393 ns against a limit of 2.507 ns and the
  arrival spread is 5.630 ns. At the fast corner the spread is 2.056 ns.
- Scan shift: all nine chains (1,410 to 1,413 flops in chains 0 to 7, and 90
  in chain 8) with 0 errors. No control output is unknown after reset (189
  samples).
- Port traces: the sky130 reference netlist against the routed netlist, 4,244
  cycles and 1,065,244 bits, no mismatch. The file comparison shows the two
  builds differing only in the SRAM and clock gate wrappers.
- ``make check-views``: every port within tolerance. The worst is +8.6 ps
  optimistic (``presetn`` setup, shift, slow) and -14.0 ps pessimistic.
- ``make trial-top-flat``: the models are at most +9.2 ps optimistic against
  flat timing (``presetn``, shift, slow setup), against the tolerance of
  10 ps. The flat-check refused its three bad inputs.

Trial top
---------

The trial top's sign-off reads the block through the package's views. It
gave:

- setup slack +1.176 ns and hold slack +0.087 ns;
- power 50.16 mW;
- IR drop 0.022%;
- wire length 63,589 um;
- DRC 0 and LVS clean with the block as a black box;
- its gate-level simulation check passing, 24 of 24 items.

Its own bench caught 26 of 30 mutants (86.7%), and 18 of 20 in control logic
(90%). The four survivors are listed in the README.

Own checks after sign-off
-------------------------

- ``make grid-em`` passes on every layer and cut layer of both nets, at the
  workload and with every gate open. The worst is the VDD Metal1 cell pins at
  0.207 of the limit (0.573 with every gate open).
- ``make dynamic-drop`` gives its figures from the workload's busiest cycle:

  ::

      part                                     busiest cycle       peak case
                                                  mV   % VDD      mV   % VDD
      static, VDD drop plus VSS rise            2.48    0.21    4.26    0.36
      dynamic, on-die capacitance              57.69    4.81   99.33    8.28
      total, estimate                          60.17    5.01  103.59    8.63
      budget                                   60.00    5.00

  The step reports OPEN, because the miss stands in ``signoff/pending`` with
  its figure. ``make em-drop-check`` refused its three planted inputs.
- ``make fill-timing``: no fill square lies over the macros on Metal2 to
  Metal4, and density is 39.7%, 39.4%, 44.6% and 45.5% on Metal2 to Metal5,
  with no density or spacing marker. With grounded fill, setup slack goes from
  +0.386 to +0.261 ns at the slow corner, and hold slack from +0.101 to
  +0.095 ns at the fast corner. Its six planted cases were refused. The
  figures equal those of run 036.
- The stricter antenna deck found 0 markers on the block and 0 on the trial
  top. Its planted case gave 7.

Not run here: the release runs (run 038), the proof of the gated RTL
(undecided, run 027), and the per-gate proofs, which run in CI (run 032).
