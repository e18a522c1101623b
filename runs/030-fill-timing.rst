030 Timing with the chip's metal fill
=====================================

The integration notes leave metal fill to the chip top, and run 025 showed
that fill takes Metal2 to Metal5 from 12 to 20% density up to at least 35%
over the block. ``make fill-timing`` puts fill over a copy of the routed block,
extracts and times that copy at the sign-off corners, and compares it with the
same extraction and timing without fill.

Method
------

The fill is the project's own (``flow/fill_metal.py``), with the rules typed
from the kit's density and fill rules (``flow/fill_rules.json``): squares of 3,
2 and 1 um, 0.6 um apart and 0.42 um from any metal, on Metal2 to Metal5. The
kit's own generator, run inside a temporary seal-ring outline, reached only 23%
on Metal2 and 25% on Metal3, and OpenROAD's ``density_fill`` ran out of memory
over the whole die. The kit's density deck and its fill spacing rules then run
on the filled copy.

OpenROAD's extractor reads no fill shapes (its SPEF came out the same with and
without them), so every square enters the extraction as a wire of a grounded
net. A net has at least as much capacitance to grounded fill as to the same
fill left floating, so the filled figures bound the fill's effect from above.
The unfilled extraction of release 1.1's block gives the same SPEF as its
sign-off run, less the date line, and the same slack (0.4319, 0.2779 and
0.0977 ns), so the method times as sign-off does.

Results
-------

On the layout of release 1.2 (``build/pnr/final.def`` of the development
build, whose routed DEF equals that of run 028):

======  ========  =======  =======  ========  =======
layer   before %  squares  after %  kit %     markers
======  ========  =======  =======  ========  =======
Metal2  15.16     205,048  39.94    35 to 60  0
Metal3  19.66     199,423  39.71    35 to 60  0
Metal4  16.63     234,966  51.56    35 to 60  0
Metal5  11.95     254,797  45.47    35 to 60  0
======  ========  =======  =======  ========  =======

=================  =====  ===========  =========  =========  ==========
corner             check  unfilled ns  filled ns  change ns  filled TNS
=================  =====  ===========  =========  =========  ==========
slow 1.08 V 125 C  setup  0.3857       0.2661     -0.1196    0
slow 1.08 V 125 C  hold   0.2605       0.2543     -0.0062    0
fast 1.32 V -40 C  hold   0.1008       0.0935     -0.0073    0
fast 1.32 V -40 C  setup  2.9709       2.9389     -0.0320    0
=================  =====  ===========  =========  =========  ==========

The signal nets gain 9.1% capacitance (673.4 to 734.4 pF). At the slow
corner the stage delay rises by more than 10 ps on 11,879 of 58,503 nets, most
of all on long buffered nets through open areas (``net13078`` from 919 to
1,303 ps) and on the deframers' field registers' outputs. Slack holds at every
corner, so nothing in the block was changed. Release 1.1's block gave
-0.060 ns of setup slack and +0.015 and +0.003 ns of hold with the same method.

Not covered
-----------

Coupling between signal nets through floating fill, fill on Metal1, TopMetal1,
TopMetal2 and the base layers, the fill's effect inside the SRAMs (20% of the
Metal4 and 33% of the Metal5 squares land over them, and the extractor sees
the SRAMs as abstracts), the chip top's own fill pattern and its wires beyond
the block's edge, shift mode and the typical corner, and a full DRC of the
filled copy. Only density and fill spacing were checked. The run took 16
minutes at four threads. Stage delays in the net figures exclude the 5%
derate.
