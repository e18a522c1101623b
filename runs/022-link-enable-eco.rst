022 Link enable interlock as an ECO on the routed block
=======================================================

The change (the specification, Discard and re-enable) was made on the routed
database of release 1.0.1, which ``make`` rebuilds from the frozen sources.
These runs used the development build of the frozen block, whose routed DEF is
that of runs 018 and 020, at commit 3adb494 with the README and integration
notes being edited.
``eco/link_enable.patch`` changes three RTL files, the bench and its reference
model, ``eco/link_enable.tcl`` edits ``build/pnr/final.odb``, and
``signoff/cetu_eco.toml`` signs off the result against the resynthesized
patched RTL.

Gate-level change
-----------------

The patched RTL adds no register. In the netlist the change is:

* for each link, ``effective_en = link_en & (member | ~(head_valid |
  pending_q))``, all four inputs register outputs, as an ``or2``, a
  ``nor2b`` by the member register and a ``nor2b`` with a ``buf_8`` by the
  framer logic that takes the enable;
* every sink of ``CTRL.link_en`` but the register block's read mux and the
  scan inputs moved to that enable: the member register's D pin, the
  framer's gates, the horizon's clear term and one repeater whose sinks were
  of both kinds, which was repeated for the moved ones;
* ``LINK_STATUS.waiting``: ``link_en & (state == DISABLED)`` for each link, a
  ``mux4`` on address bits [4:3], the decode of a LINK_STATUS read and an
  ``or2`` ahead of the D pin of read data bit 5.

=======================  ========  ========
figure                   goal      result
=======================  ========  ========
cells added              36        33
cells removed            0         0
start cells moved        0         0
nets rerouted            140       92
decap cells given way    (listed)  41
=======================  ========  ========

The new cells take the sites of the abutting decap cells nearest each cell's
target, the rest of each freed run is filled again, and only the 74 nets that
the new cells join or that lost a sink are routed again (41 of them had
wires). The router's own changes to neighbours bring the count that sign-off
sees to 92. ``build/eco/pnr/reports/eco_link_enable_cells.txt`` names the
removed decap cells. The frozen check counts no decap or fill cell as a start
cell, and an exception that matches no change fails, so the configuration
lists none.

What failed on the way
----------------------

====  ==========================================  ==============================
try   symptom                                     cause and fix
====  ==========================================  ==============================
1     equivalence: 4,376 registers differ, four   the enable gate's own input on
      combinational loops through the enable      ``link_en`` was moved onto its
                                                  output. New gates are never
                                                  moved
2     setup -1.626 ns at the slow corner,         weak ``nor2b_1`` gates drove
      ``pending_q`` to ``tx_total[31]``, 100      160 fF across 500 um, slew
      endpoints                                   2.2 ns. ``nor2b_2`` and a
                                                  ``buf_8`` by the member
                                                  register
3     setup +0.183 ns, fanout 9 on                ``link_en`` then crossed to the
      ``g_link[3].u_framer.state[1]``             merge and back. The enable
                                                  gate and its buffer sit by the
                                                  framer logic, and a new load
                                                  on a net at the fanout limit
                                                  is taken from a buffer of it
4     setup +0.432 ns, hold +0.098 ns,            none
      electrical and frozen pass
====  ==========================================  ==============================

::

    try 2:  setup/func/slow_1p08V_125C: -1.6257 ns, u_merge.pending_q[0]$_DFF_PN0_/Q to u_regs.tx_total[31]$_DFF_PN0_/D
            4  169.2121    2.1560    1.9377    5.7212 ^ eco_enable_0/Y (sg13g2_nor2b_1)
    try 4:  PASS  slack   39 of 39 items passed, setup_slack_ns=0.43191 hold_slack_ns=0.097748

Sign-off
--------

``make eco-signoff SIGNOFF_FLAGS=--record`` ran the whole of
``signoff/cetu_eco.toml`` and recorded its figures::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed, 2965 s
    SIGNOFF PASS cetu-eco: 30 passed; not applicable: rebuilt, levels, faults, record

=============================  ==============  ==============
figure                         frozen (020)    ECO
=============================  ==============  ==============
setup slack, func slow         +0.608 ns       +0.432 ns
hold slack, worst corner       +0.098 ns       +0.098 ns
setup slack, shift slow        +13.921 ns      +13.920 ns
port register skew             39 ps           39 ps
power, sustained workload      72.29 mW        72.30 mW
static IR drop                 0.08%           0.08%
synthesized cells              45,817          45,911
coverage, lines / branches     99.0 / 98.0%    99.0 / 98.0%
mutants, all / control         90 / 100%       90 / 100%
DRC markers                    0               0
strict antenna deck markers    0               0
=============================  ==============  ==============

The worst setup path now runs from ``u_regs.link_en[2]`` through the new
enable gate and its buffer into link 2's framer. The bench of the ECO passes
all twelve runs, ``test=members,reenable`` among them, and its re-enable
cases fail on the frozen RTL (8,185 errors: INIT1 206 cycles early, stale
records released, a first grant of 254). The mutants were drawn over the
patched RTL.

The own checks passed on the changed block and the patched sources: scan
shift through the nine chains, no unknown control output after reset, the
port traces of the sky130 reference of the patched RTL against the ECO's
netlist (4,244 cycles, 1,065,244 bits, 0 mismatches), the file comparison
and the floorplan script. ``make check-views`` on the package built from the
ECO held every port within tolerance (+7.5 ps, -13.7 ps).

The package was built from the changed block with the ECO's sign-off
parasitics, and the trial top built from it alone gave SIGNOFF PASS with its
figures recorded (setup +1.321 ns and hold +0.143 ns through the models, power
72.65 mW). Its ``levels`` check took the ECO's run as the block's. Flat timing
across both levels passed, with the flat setup slack of the whole design at
+0.431 ns, the ECO's own figure::

    func   slow   setup     1.321    1.299  +0.022     0.431  +0.026 apb_pwdata[8], +0.026 apb_pwdata[7]           -0.188 link3_tx_data[30]
    FLAT PASS

The stricter antenna deck found no marker in the changed block, nor in the
trial top built from it.

Not run: ``make signoff`` of a clean checkout, and the release run on the ECO
configuration.

A metal-only version
--------------------

The block holds no spare cells, and the new cells sit in decap sites, which
changes the base layers. A metal-only version would have needed spare gates
placed at the freeze and tied off: near the merge four ``or2`` and four
``nor2b``, near each framer's enable logic a ``nor2b`` and a ``buf_8`` or
stronger inverter pair, and near the register block four ``nor2``, four
``and2``, a ``mux4`` (or three ``mux2``), a ``nor4``, a ``nor3``, two
``and4``, a ``nor2``, an ``and2`` and an ``or2``, 36 in all. The edit would
then only have rewired them on Metal1 to Metal5. With spares spread through the
rows, the two long crossings (merge to framer, register block to merge) would
still need the buffer that a spare pool may not hold where it is needed.
