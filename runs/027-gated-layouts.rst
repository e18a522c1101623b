027 Layouts of the power revision
=================================

The gated RTL and the planned tree went through four layouts of the
development build before the release build (run 028). Each was judged by
sign-off's power, equivalence, gate-level, electrical and slack checks, run
with ``--only`` on the layout. Power is the sustained workload at the typical
corner, an estimate like every power figure here.

=========================  ============  ========  =========  ===============
layout                     power         setup     hold       result
=========================  ============  ========  =========  ===============
release 1.1 (run 023)      72.30 mW      +0.432    +0.098     signed off
1, first gates, new tree   not measured                       workload fails
                                                              on the netlist
2, SRAM clocks on free     54.06 mW                           power only
   leaves
3, all gates, spares at    50.11 mW      +0.478    +0.108     17 B_DOUT pins
   the floorplan                                              over 64 fF
4, read registers held,    49.80 mW      +0.386    +0.101     electrical,
   spares after placement                                     slack, clocks,
                                                              gatesim pass
=========================  ============  ========  =========  ===============

Macro clocks behind a gate
--------------------------

The first gated layout failed the workload on the routed netlist while the
RTL passed it::

    BENCH FAIL 1824000 release on link 0 of stamp 00000000b8 domain 3 pol 1
      bnd 00000000, expected stamp 00000000b8 domain 3 pol 1 bnd f8334cdb

Equivalence of that netlist with the RTL failed on the macros' clock pins::

    golden g_link[1].u_queue.u_bnd_ram.u_macro.A_CLK  leaves clk_base: 1
    candidate                                         g_link[1].u_queue.u_gate_write.u_cell:q: 0

The tree script hangs each SRAM clock pin on the nearest leaf with room. The
new gate of each link queue's write register drives leaves right at the macro
pins, so the write ports were clocked only when a record came in, one cycle
before the macro write. The script now offers a macro pin only leaves whose
registers all hang on the root before the tree is built (review row C3). The
next layout passed equivalence and the gate-level runs.

Tree
----

The tree builder was run on the placed database of layout 1 with one setting
changed at a time, judged by its own report on placement parasitics:

=======================================  ======  =======  ===========  ======
settings                                 levels  buffers  latency, ns  skew
=======================================  ======  =======  ===========  ======
release 1.1: trunk every 300 um, leaves  22      3,432    2.75-2.88    130 ps
of 6 in 120 um, repeaters 250 um
trunk every 700 um, leaves of 8 in       21      2,901    2.80-2.90    101 ps
150 um
and slew aim 0.75 (116 ps)               20      2,748    2.64-2.74    97 ps
and repeaters 450 um                     13      2,540    1.94-2.03    96 ps
and repeaters 650 um                     10      2,417    1.78-1.86    85 ps
and leaves within 200 um                 11      2,220    1.75-1.86    112 ps
=======================================  ======  =======  ===========  ======

The repeater distance sets the depth: the builder places a repeater on every
span longer than it, and each becomes a level. Repeaters 650 um apart with
leaves of eight in 150 um became the plan. Leaves within 200 um saved another
200 buffers but raised the skew to 112 ps and the slew at the registers, and
were not taken.

Read registers off their pins
-----------------------------

Layout 3 failed the electrical check::

    capacitance/func/slow_1p08V_125C: 17 pins over; worst
      g_link[0].u_queue.u_edge_ram.u_macro/B_DOUT[18] 78.25 fF (at most 64)

The read register of that bit stood at (662.4, 914.8) um, below the macro,
while its pin is in the channel above it, where layout 2 had put it at
(546.7, 1073.5) um. Global placement packs the read registers at their pins,
and the placed stage then swaps them to the stronger ``sdfrbpq_2`` and
legalizes. The gated netlist brings more cells into the channels, and
legalizing the wider registers there pushed some of them 100 to 300 um away.
The same happened in a trial without the spare pool, 88 fF at worst. The read
registers now take the stronger size before they are packed, are legalized
once onto the rows, and are held (FIRM) while the repair buffers are
legalized around them. In layout 4 all 256 stand at their pins and the check
passes.

Spares
------

In layout 3 the spare pools stood at the floorplan's places for the units:
each framer's pool at the west edge and each queue's in its channel. Global
placement put most of each framer and queue near the merge, so a framer's
state registers stood 1.4 to 1.5 mm from its pool and only 6 to 9% of each
queue's cells in its channel. The spare stage now runs after global placement
and sets each pool at the cell of its unit nearest the unit's mean position
(the specification, Spare cells).

Power by unit
-------------

========================  ============  ========
unit                      release 1.1   layout 4
========================  ============  ========
clock tree buffers        19.89         10.95
link queues               12.25         7.10
framers                   9.04          7.40
deframers                 9.00          6.48
hold, repair and port     5.34          4.50
buffers
SRAMs                     2.93          2.93
capture                   2.84          2.84
registers                 2.39          0.86
order select              2.38          0.98
replay stages             1.76          1.74
transport stages          1.51          1.52
merge                     1.44          1.47
horizon                   1.25          0.71
bridge, resets, rest      0.28          0.30
total                     72.30         49.80
========================  ============  ========

Flops drop from 40.0 to 26.7 mW and the clock buffers from 19.9 to 11.0 mW.
The analysis (run 026) expected 11.8 mW from the flops and 4 to 6 mW from the
leaves. The 149 gates draw 0.58 mW. The units without new gates (capture,
replay, transport, merge) are unchanged.

The clock report on layout 4 with sign-off's parasitics gives 11 levels (21
before), 2,328 buffers (3,192), 149 gates driving 8,907 of the 11,288 register
sinks, 405.7 mm of clock wire (388.0), and a mean insertion of 1.884 ns at the
slow corner (2.545) and 0.807 ns at the fast one (1.121). The skew over all
sinks is 203 ps at the slow corner (109 before), and 104 ps over the port
registers (73), which the clocks check allows.

Gated against ungated RTL
-------------------------

``make gating-traces`` runs all twelve bench runs on the RTL before the gates
(commit f947f7c) and on the gated RTL, and compares the port traces cycle by
cycle. All twelve match (the workload: 4,244 cycles, 1,065,244 bits, no
mismatch), and both sides pass the bench. With the head gate's refill term
taken out (``make gating-traces-check``) the workload's traces differ and its
bench fails with 10 errors.

``make equiv-gating`` is meant to prove the same from reset: the RTL before the
gates against the synthesized gated netlist. With registers free it found no
relation between the registers and ended undecided. Started from the reset of
both domains with the clock gates read as enables, it again ended undecided
when its 1,800 s were spent, with 3,281 registers of the reference unknown.
The proof stays open and is listed in ``signoff/pending``.
