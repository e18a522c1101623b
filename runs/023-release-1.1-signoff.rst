023 Clean build of release 1.1 to sign-off
==========================================

``make signoff THREADS=8`` ran on a clean checkout of commit 4fd51ba, the
commit of release 1.1, in 127 minutes. It built the frozen block from its
sources, signed it off, applied the ``link_en`` interlock to its routed
database and signed that off, then built the package and the trial top from
the changed block and ran the own checks. Nothing was recorded: every figure
equals that of run 020 (frozen block) or run 022 (ECO and trial top).

::

    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cetu-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults
    signoff: 15 passed, 0 failed

Both routed DEFs equal those of the development build: the frozen block's has
the sha256 ``7fba3eee80f7...`` of runs 018 and 020, and the ECO's
``0c0b7f1d3c79...`` of run 022. The ECO's GDS differs from run 022's only in
the time stamps of its library and structure records (248 records, no other
byte). The package's ``MANIFEST`` names commit 4fd51ba and a clean work tree.

=============================  ==========  ==========  ============
figure                         cetu        cetu-eco    trial top
=============================  ==========  ==========  ============
setup slack, func slow         +0.608 ns   +0.432 ns   +1.321 ns
hold slack, worst corner       +0.098 ns   +0.098 ns   +0.143 ns
setup slack, shift slow        +13.92 ns   +13.92 ns   +13.23 ns
port register skew             39 ps       39 ps
power, sustained workload      72.29 mW    72.30 mW    72.65 mW
static IR drop                 0.08%       0.08%       0.031%
DRC markers                    0           0           0
coverage, lines / branches     99.0/98.0%  99.0/98.0%  99.0/98.0%
mutants, all / control         90/100%     90/100%     87/90%
cells added / removed / moved              33 / 0 / 0
nets rerouted                              92
strict antenna deck markers    0           0           0
=============================  ==========  ==========  ============

The trial top's slack is through the ECO block's models, timed against the
package's virtual clocks. The own checks ran on the ECO's netlist and the
patched sources, and all passed:

- scan shift through the nine chains, 0 errors;
- no unknown control output after reset (189 samples);
- the floorplan and pin-order script, 0 violations;
- the port traces of the sky130 reference of the patched RTL against the
  ECO's routed netlist (4,244 cycles, 1,065,244 bits, 0 mismatches) and the
  file comparison of the two builds;
- ``make check-views`` on the package, every port within tolerance (+7.5 ps,
  -13.7 ps), with the reset budgets stricter than the project's bounds by
  224 ps to 4.03 ns;
- flat timing across both levels::

      func   slow   setup     1.321    1.299  +0.022     0.431  +0.026 apb_pwdata[8], +0.026 apb_pwdata[7]           -0.188 link3_tx_data[30]
      func   fast   hold      0.143    0.172  -0.029     0.098  +0.004 apb_prdata[6], +0.004 apb_prdata[5]           -0.066 link3_tx_data[11]
      FLAT PASS

- the stricter antenna deck on the frozen block, the ECO block and the trial
  top (0 markers each), after it was seen to find the small case that the
  kit's deck passes.

Synthesis and layout of the frozen block and the ECO took 3 minutes, the
frozen block's sign-off run 53 (its DRC 53 beside the other checks), the
ECO's 44 (DRC 44), and the package, the trial top and the own checks 27.

Not run here: the release run (run 024, on this build), the kit's density
deck, and dynamic drop.
