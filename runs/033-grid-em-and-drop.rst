033 Grid electromigration and worst-cycle drop
===============================================

Sign-off's grid check gives the static drop (0.07%, run 028) and nothing on
current density or on the cycle in which many clock gates open together.
``make grid-em`` and ``make dynamic-drop`` read the sign-off run's grid
currents, power table and static analysis, and the routed DEF. This run used
the sign-off build of release 1.2 (run 028) and the register dump of the
workload bench that ``make`` builds from the RTL. A first estimate with an
older dump found a busiest cycle of 1.55 times the mean and 57.7 mV; the
figures below are those of the current dump, and the layout of release 1.2.1
gives the same (run 037).

Grid electromigration
---------------------

Each current of sign-off's grid analysis is matched to a special wire of the
DEF, a via array, or a cell or macro supply pin, and its density is compared
with the DC average limit of its layer: the technology LEF's DCCURRENTDENSITY,
which gives the values of the "SG13G2 Process Specification", section 2.15
(Maximum Current Densities), for 11 years at 105 C. Wires are held in mA per
um of width and cuts in mA per cut. The kit gives no RMS or peak limit, so the
DC average limit also holds the peak case. A current that matches no shape
fails the check.

The peak case opens every clock gate in the workload's busiest cycle. The
clock tree below each gate takes its root's toggle rate, each gated register
at least the power of the same cell on a free clock, and every other cell the
busiest cycle's factor of 1.61 (1,944 register bit toggles against a mean of
1,207.9 in the RTL dump). That gives 137.85 mW against the workload's 49.80 mW
at the typical corner (an estimate), and every grid current is scaled by 2.77.

==========================  ===============  ===============
layer (worst shape)         VDD, workload /  VSS, workload /
                            peak             peak
==========================  ===============  ===============
Metal1 rails (0.44 um)      0.122 / 0.338    0.132 / 0.365
Metal1 cell pins            0.207 / 0.573    0.196 / 0.541
Metal4 (macro supply bars)  0.001 / 0.004    0.001 / 0.003
Metal5                      0.002 / 0.006    0.002 / 0.004
TopMetal1                   0.003 / 0.010    0.004 / 0.010
Via1 to Via4 (10 cuts)      0.011 / 0.029    0.014 / 0.038
TopVia1 (4 cuts)            0.008 / 0.021    0.010 / 0.027
==========================  ===============  ===============

Ratios are density over limit. Every layer and cut layer of both nets passes
at both cases. The LEF format defines a cut's limit per square micron of cut,
but the kit's figures equal the process specification's per-via limits, so
they are read per cut. Read per square micron, Via1 of VSS would stand at
0.381 at the workload and 1.06 at the peak case.

Worst-cycle drop
----------------

The estimate assumes the supply delivers each cycle's mean current and the
block's on-die capacitance delivers the rest. The cycle's charge is drawn as a
triangle over 4.68 ns (the period less the setup slack at the typical
corner). The on-die capacitance is the decap cells' gate oxide, from their
gate area in the kit's netlist and the oxide thickness of the process
specification, section 2.16, plus the wire capacitance of the nets that hold
still. The static drop, scaled to the case, is added.

=============================  ====================  ====================
item                           busiest cycle         peak case
=============================  ====================  ====================
charge per cycle               476 pC (x 1.61)       819.7 pC
decap cells                    78,237 decap_8 (39.1 fF), 11,480 decap_4
                               (19.6 fF): 3.286 nF
still nets' wire capacitance   444.2 pF
static, VDD plus VSS           2.48 mV               4.26 mV
dynamic                        57.69 mV              99.33 mV
total, estimate                60.17 mV (5.01%)      103.59 mV (8.63%)
budget                         60 mV (5%)            60 mV (5%)
=============================  ====================  ====================

The busiest cycle of the workload, with its gates as they opened, misses the
specification's budget by 0.2 mV. The peak case, which the check judges,
misses it by 44 mV. Every gate open at once happens only in shift, where the
setup slack is 13.95 ns, and the budget protects the functional slow corner,
so the peak case bounds the functional worst cycle from above. Closing it
would need about 2.9 nF more on-die capacitance, and the core's free sites
already hold decap. The miss stands in ``signoff/pending`` with its figure.

The three planted inputs are refused (``make em-drop-check``): a strap of
0.2 um carrying 1 mA ("FAIL VDD Metal5: ratio"), a current between two points
off every shape ("lies in no shape"), and the DEF with its decap cells turned
into fill cells ("Decap cells: 0 x", "FAIL worst-cycle").

Not covered
-----------

The package and the chip grid (the block's pins are ideal), local hot spots
(one lumped capacitance and one resistance), the pin and junction capacitance
of cells that hold still, signal-wire EM, and a re-run of the grid solver with
the peak case's own distribution of currents (every current is scaled
alike). The busiest cycle comes from register toggles of the RTL, not of the
netlist. The layout is release 1.2's, and ``make signoff`` runs both checks on
release 1.2.1's (run 037).
