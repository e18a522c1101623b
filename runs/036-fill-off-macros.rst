036 Metal fill kept off the SRAM macros
=======================================

Run 030 filled Metal2 to Metal5 over the whole block, and 38,217 of its Metal4
squares and 7,823 of its Metal2 and Metal3 squares lay over an SRAM macro or
within 0.42 um of one. The macro's abstract obstructs Metal1 and Metal3 over
its whole outline, and Metal2 and Metal4 over 99.9% and 94.1% of it with its
obstructions and pins. Those squares passed the fill spacing rule (MFil.c)
only because the merged GDS shows the macros' own metal. A chip top that fills
from the abstract would short into that metal, and the timing copy counted
capacitance to squares that cannot exist.

Fix
---

The macro's GDS draws Metal1 to Metal4 and Via1 to Via3, and no Metal5 or
Via4, so fill over a macro is barred on Metal1 to Metal4 only. The rule stands
in ``flow/fill_rules.json`` with its reason: no fill on those layers over a
macro's outline grown by 0.42 um (MFil.c). The generator takes the outlines
from the DEF's placement and orientation and stops when they differ from the
macro cells in the GDS. The comparison counts fill squares over each macro per
layer, takes the barred layers from the LEF's obstructions and pins, and fails
on any square there.

Results
-------

``make fill-timing`` on the routed DEF of release 1.2 (that of run 028), at
three threads, 18 minutes:

======  ===============  ===============  =========  =========  ========
layer   squares, 030     squares, now     density,   density,   kit %
        (over macros)    (over macros)    030 %      now %
======  ===============  ===============  =========  =========  ========
Metal2  205,048 (4,252)  201,487 (0)      39.94      39.72      35 to 60
Metal3  199,423 (3,571)  196,703 (0)      39.71      39.37      35 to 60
Metal4  234,966 (38,217) 198,110 (0)      51.56      44.62      35 to 60
Metal5  254,797 (68,654) 254,797 (68,654) 45.47      45.47      35 to 60
======  ===============  ===============  =========  =========  ========

The kit's density deck marks no density or window rule on Metal2 to Metal5
(only TM1.c and TM2.c, on layers that the run does not fill), and its fill
spacing deck marks nothing.

=================  =====  ===========  ============  ============
corner             check  unfilled ns  filled, 030   filled, now
=================  =====  ===========  ============  ============
slow 1.08 V 125 C  setup  0.3857       0.2661        0.2607
slow 1.08 V 125 C  hold   0.2605       0.2543        0.2549
fast 1.32 V -40 C  hold   0.1008       0.0935        0.0946
fast 1.32 V -40 C  setup  2.9709       2.9389        2.9388
=================  =====  ===========  ============  ============

Setup at the slow corner lost 5.4 ps against run 030, although fill left the
macros. Without the macro areas the passes of 3, 2 and 1 um squares land
differently across the whole block: 28,900 Metal4 squares outside the macros
moved, 17,400 of them more than 20 um from any macro, and the worst path
(``g_link[0].u_queue.read_ptr[4]`` to ``read_ptr[6]``) is 4.3 ps slower on its
data side. The fill is still extracted as grounded metal, so the filled
figures are upper bounds.

The planted cases are refused: rules that let Metal4 fill over the macros
("Metal4 has 38,217 fill squares over the ... macros"), and a DEF with one
macro moved by 10 um (the generator stops on the outlines).

Not covered
-----------

Metal5 fill over the macros, which the abstract allows, and its effect on the
macros' own timing; coupling through floating fill; a full DRC of the filled
copy (only density and fill spacing run); shift mode and the typical corner.
The layout timed is release 1.2's. Release 1.2.1 adds one buffer and its two
nets at the ``scan_en`` pin (run 031), and ``make signoff`` runs this target
on that layout (run 037).
