007 Setup ECO on the routed database
====================================

Run 006 missed setup at one endpoint by 54 ps at the slow corner. The miss
was mended on the routed database by the ECO stage, which now sits between
routing and finish, instead of by another run from placement.

Stage
-----

``make eco-parasitics`` copies the SPEF files of a sign-off run to
``build/pnr/eco/parasitics``, and ``flow/eco.tcl`` reads them, repairs setup
(50 ps margin), then hold (50 ps margin) at both corners without moving a
cell, legalizes the new cells around locked ones, takes the wires off the
changed nets and routes them again. The copy keeps the ECO tied to the run it
was made against, so a later sign-off run does not restart it.

::

        0 |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.201 | -0.9 | 10 | g_link\[2\].u_framer.tx_data\[5\]$_DFF_PN0_/D
    final |  0 |  1 | 0 | 0 | 0 | +0.0% |  0.090 |  0.0 |  0 | g_link\[2\].u_framer.tx_data\[5\]$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 1608 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

One ``sg13g2_nand2_1`` was sized up, which met setup. The hold repair padded
the ends under 50 ps (worst 54 ps in the ECO's view) with 1,608 buffers, 0.6%
of the cell area. Detailed routing and the antenna check came back clean.

All eleven layout checks of sign-off passed.

==============================  ==========  ==========
figure                          006         007
==============================  ==========  ==========
setup WNS, sign-off, slow       -0.054 ns   +0.241 ns
setup TNS, sign-off, slow       -0.054 ns   0
hold WNS, sign-off, fast        +0.075 ns   +0.096 ns
hold WNS, sign-off, slow        +0.133 ns   +0.231 ns
global route overflow           0           0
router DRC                      0           0
cell area                       1,181,200   1,192,832 um2
utilization                     61.7%       62.1%
port skew                       0.074 ns    0.073 ns
==============================  ==========  ==========

A second sign-off run on the same layout, ``--only power,ir``, passed both
with the workload's activity: 71.2 mW, and 0.75 mV (0.06%) of static drop on
either rail, fed at 336 points a net where the chip's TopMetal2 straps are
assumed to cross the TopMetal1 straps (150 um apart for each net, now listed
under ``[power]`` in ``signoff/cetu.toml``). The largest ``B_DOUT`` load is
26 fF against 64 fF at the typical corner.

Not checked: the decks (drc, lvs) and the rest of sign-off. A run from a
clean tree without the copied SPEF files makes the ECO extract its own
parasitics, and has not been tried.
