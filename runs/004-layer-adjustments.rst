004 Global-route adjustments and a readable DEF
===============================================

Run 003 routed without a router violation, but global routing ended with 84
tracks of overflow in the inner channels' east mouths and over the merge. Its
detailed routing took 9 s of wall time, so the reason for cutting Metal2 to
35% and Metal3 to 50% of their tracks (detailed-routing run time) no longer
holds.

Fix
---

- Metal2 keeps 50% and Metal3 70% of their tracks in global routing (0.5 and
  0.3, were 0.65 and 0.5). Metal4 and Metal5 stay at 0.15.
- The keep-outs are written as soft blockages without a density after global
  placement, since DEF allows one of the two and sign-off's reader refused
  both. ``scripts/check_floorplan.py`` counts partial and soft keep-outs.
- ``make picture-routed`` draws ``doc/layout_routed.png`` from the final DEF.

::

    Total  2096592  599960  28.62%  1 / 1 / 7
    worst slack max 0.56
    worst slack min 0.10
    [INFO DRT-0199]   Number of violations = 0.

Sign-off on this layout (``--only`` the layout checks) passed placement,
macros, grid, routing, antenna, slack (setup +0.335 ns, hold +0.035 ns),
clocks, constrained and exceptions. It failed two:

- electrical ``port_buffers``: 184 ports reached logic with no buffer between.
- sdc: no ``[[timing.port]]`` entry for the scan ports in func, for the
  drivers of the clock, reset and test pins, or for any port in shift.

==============================  ==========  ==========
figure                          003         004
==============================  ==========  ==========
global route overflow           84          7
router DRC                      0           0
setup WNS, sign-off, slow       not run     +0.335 ns
hold WNS, sign-off              not run     +0.035 ns
==============================  ==========  ==========

Not checked: IR drop, power and the decks, which the ``--only`` list leaves
out.
