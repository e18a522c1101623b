020 Clean build of release 1.0.1 to sign-off
============================================

``make signoff THREADS=8`` ran on a clean checkout of commit 1478f9a, the
commit of release 1.0.1, in 87 minutes. Nothing was recorded: the block's
figures are those of run 018 and the trial top's those of run 019.

::

    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS trial_top: 30 passed; not applicable: frozen, rebuilt, goals, faults
    signoff: 13 passed, 0 failed

The routed DEF has the sha256 ``7fba3eee80f7...``, the same as run 018's, so
the block's layout is that of release 1.0. The package's ``MANIFEST`` names
commit 1478f9a and a clean work tree.

=============================  ==========  ==========  ============
figure                         run 018     run 020     trial top
=============================  ==========  ==========  ============
setup slack, func slow         +0.608 ns   +0.608 ns   +1.322 ns
hold slack, worst corner       +0.098 ns   +0.098 ns   +0.143 ns
setup slack, shift slow        +13.92 ns   +13.92 ns   (flat below)
port register skew             39 ps       39 ps
power, sustained workload      72.3 mW     72.3 mW     72.6 mW
static IR drop                 0.08%       0.08%       0.031%
DRC markers                    0           0           0
mutants, all / control         90/100%     90/100%     90/90%
strict antenna deck markers    not run     0           0
=============================  ==========  ==========  ============

The trial top's slack is through the block's models, timed against the
package's virtual clocks. The own checks all passed: scan shift through the
nine chains, no unknown control output after reset, the floorplan and
pin-order script, the port traces of the sky130 reference and the routed IHP
netlist (4,244 cycles, 1,065,244 bits, 0 mismatches), the file comparison,
``make check-views`` and flat timing across both levels:

::

    func    slow_1p08V_125C   998     -1.0     +5.4 scan_in[8]             -13.7 apb_paddr[3]          -7.0 apb_prdata[22]         +5.5 apb_prdata[22]
    shift   slow_1p08V_125C   998     -1.0     +7.5 presetn                -13.7 apb_paddr[3]          -7.0 apb_prdata[22]         +5.4 apb_prdata[22]
    every port check within tolerance

    mode   corner side      model     flat    diff  all flat  most optimistic ports                                most pessimistic port
    func   slow   setup     1.322    1.300  +0.022     0.608  +0.026 apb_pwdata[7], +0.026 apb_pwdata[6]           -0.188 link3_tx_data[30]
    func   fast   hold      0.143    0.172  -0.029     0.098  +0.003 apb_prdata[6], +0.003 apb_prdata[5]           -0.066 link3_tx_data[8]
    FLAT PASS

    antenna markers in cetu: 0
    antenna markers in trial_top: 0

The stricter antenna deck ran on the block's GDS from the start of the run and
on the trial top's once it was merged, beside the other steps, and was seen
to find the small case that the kit's deck passes. It found no marker in
either layout, so the trial top's flow needed no repair beyond its port
buffers and the router's diodes.

Not run here: the release run (run 021, on this build), the kit's density
deck, and dynamic drop.
