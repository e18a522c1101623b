006 Port buffers ahead of the kept registers, Metal4 in global routing
======================================================================

Run 005 left three scan ports without a buffer and global routing with 3
tracks of overflow over the merge.

Fixes
-----

- ``buffer_ports`` now runs before the read registers become dont_touch. The
  three ports (``scan_in[0]``, ``scan_out[2]``, ``scan_out[3]``) are stitched
  onto read registers, and a buffer cannot be put on a pin of a dont_touch
  instance.
- The last overflow sat in one gcell column at (1944, 475) um, under the rail
  stacks of a TopMetal1 strap, where Metal2 and Metal4 give 8 tracks. Metal4
  keeps 90% of its tracks in global routing (0.1, was 0.15).
- The route stage deletes its old congestion reports first, since the router
  writes them only when there is congestion and a stale one was read once.

::

    Total  2134007  585986  27.46%  0 / 0 / 0
    PASS  electrical   19 of 19 items passed
    fail setup/func/slow_1p08V_125C: -0.053642 ns (at least 0),
      g_link[2].u_framer.state[0]$_DFF_PN0_/Q to g_link[2].u_framer.tx_data[5]$_DFF_PN0_/D;
      1 of 23233 endpoints miss

Global routing and the route after repair have no overflow, and detailed
routing no violation. Setup after the tree read +0.089 ns and +0.28 ns on
global routes, but sign-off's extraction put 129 fF on one ``sg13g2_nand2_1``
in the framer's state decode (1.19 ns slew) and missed one endpoint by 54 ps.

==============================  ==========  ==========
figure                          005         006
==============================  ==========  ==========
global route overflow           3           0
ports without a buffer          3           0
setup WNS, sign-off, slow       +0.173 ns   -0.054 ns
setup TNS, sign-off, slow       0           -0.054 ns
hold WNS, sign-off, fast        +0.017 ns   +0.075 ns
router DRC                      0           0
==============================  ==========  ==========

Not checked: IR drop, power and the decks.
