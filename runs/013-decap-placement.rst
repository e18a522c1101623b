013 Decap cells before and after detailed routing
=================================================

The routing stage now places the kit's decap cells (sg13g2_decap_8 and
sg13g2_decap_4) with the fill cells ahead of the detailed router, in place of
the plain fill that runs 011 and 012 signed off. The kit's DRC deck is known
to flag rule M1.b (Metal1 space 0.18 um) next to decap cells, and the stock
flow places them only after detailed routing. This run asks which of the two
placements breaks the rule, and why, on a small case that takes minutes
rather than the block's hour of DRC.

Setup
-----

The flow's example design (gcd) was taken through the OpenROAD flow scripts
on the ihp-sg13g2 platform, with the flow's own OpenROAD and two threads,
outside the repository. It has 278 synthesized cells and 399 placed
instances in a die of 186.2 x 186.2 um at 20% core utilization, with metal
fill on. Three placements were compared on the same placed and globally
routed database:

=====  ===================================================================
case   fill and decap cells
=====  ===================================================================
a      stock flow, all four cells placed after detailed routing
b      decap cells before detailed routing, plain fill after
c      all four cells before detailed routing, as the block's routing stage
=====  ===================================================================

Case b ran a pre-detailed-routing hook that placed all four cells and then
removed the plain fill again, because filler_placement stops with DPL-0002
on any gap that decap cells alone cannot fill. The remaining sites took
plain fill after routing. All three cases end with the same 1,222
sg13g2_decap_8, 77 sg13g2_decap_4, 94 sg13g2_fill_2 and 116 sg13g2_fill_1
at the same positions. Each GDS was checked with the kit's run_drc.py,
with the main rules, the extra rules and the density rules (about
1.5 minutes each, 56 s of it the extra rules). The flow's GDS carries its
pins on IHP's pin datatype, so nothing had to be copied before the deck.

Results
-------

The detailed router ended with 0 violations in every case.

==================================  ===========  ===========  ===========
rule                                a            b            c
==================================  ===========  ===========  ===========
M1.b, Metal1 space 0.18 um          1            0            0
AFil.g, M1.j to M5.j (density)      6            6            6
extra rules                         0            0            0
==================================  ===========  ===========  ===========

The one M1.b marker sits between an sg13g2_decap_4 at (100.80, 64.26) and
the Via1 that lands on pin A of the sg13g2_and2_1 abutting it on the right::

    M1.b (102.755,64.695;102.755,64.905)|(102.59,64.977;102.59,64.623) distance 0.165
      VIA_Via1_XY at (102.9, 64.8), sg13g2_and2_1 at (102.72, 64.26), sg13g2_decap_4 at (100.8, 64.26)

No marker touches a decap_8 or a plain fill cell. The density markers are
the whole-die minimum of 35% on Activ and Metal1 to Metal5, identical in the
three cases. They come from the example design's low utilization and have
nothing to do with the decap cells. The block's sign-off does not run the
density rules.

Two router seeds more (OR_SEED 2 and 3) on cases a and b gave the same
single marker in a and none in b. The via comes from pin access, which gave
the same result with every seed, so these are not independent samples. A
pair at 45% core utilization (552 filler cells, 257 decap_8 and 68 decap_4)
gave no M1.b marker in either placement, only the density markers plus
GFil.g.

Cause
-----

The decap cells' supply pins include Metal1 tabs inside the cell, not only
the rails. Those of sg13g2_decap_4 come to 0.13 um from both cell edges
and those of sg13g2_decap_8 to 0.155 um. In case a the router saw an empty
gap left of the and2 cell and landed a Via1_XY on its pin, whose Metal1
pad reaches to 0.035 um from the shared edge. Once the decap_4 was placed
after routing, the pad and the tab were 0.165 um apart. In cases b and c the
router saw the tab through the cell's LEF and chose a Via1_YY at the same
pin, 0.205 um from the tab. The same pad would clear a decap_8 by 0.19 um,
so decap_4 is the master at risk unless a pad comes nearer the edge.

Conclusion for the block
------------------------

Placing the decap cells before detailed routing, as the routing stage and
the ECO now do, is the placement that stays clean on M1.b. Placing them
after routing breaks the rule even where the router reports no violation,
so the block must not go back to the stock order. The block itself has not
been checked with decap cells yet, because runs 011 and 012 used plain fill.
Its next whole sign-off run must show DRC clean with the new fill. The ECO
takes the fill out and places it again before its own detailed route,
while the wires of untouched nets stay. A decap_4 that lands beside an
untouched via after a cell has moved was not tested here, and only that
DRC run will show it.
