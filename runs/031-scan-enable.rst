031 scan_en timed in shift
==========================

Until release 1.2 both modes held ``scan_en`` by case analysis, at 0 in
``func`` and at 1 in ``shift``, so its net to 11,378 scan-enable pins of the
flops and the 149 gates' test enables was timed nowhere. The specification now
gives it a budget in ``shift`` against both shift clocks: up to 20 ns after the
clock at the registers, and no earlier than that clock edge. ``test_mode``
stays under case analysis, since the tester sets it once for the whole test.

Release 1.2's layout, ``scan_en`` timed
---------------------------------------

``signoff run --only timing`` with the new shift constraints on the routed
layout of release 1.2 (the DEF of run 028):

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        38 of 39 items passed
            fail hold/shift/fast_1p32V_m40C: -0.001376 ns (at least 0), scan_en to
            g_link[2].u_deframer.last_stamp[16]$_DFFE_PN0P_/SCE; 2 of 34666 endpoints miss

Design-rule repair in the placement stage had built the ``scan_en`` tree from
the pin itself: the pin's own net reached two scan flops and the first
inverter of the tree. Against a minimum input delay of 0, those two flops
missed hold at the fast corner by 1.4 and 1.1 ps, and the pin met logic with
no buffer between. Every other scan-enable pin lies behind at least one
buffer.

Fix
---

The ECO stage on the routed database (``flow/eco.tcl``) puts an
``sg13g2_buf_4`` in the first row above the pin, ahead of its setup and hold
repair. The buffer's two nets are routed again, and the rest of the ECO is as
in release 1.2: its final setup and hold reports are the same files, byte for
byte, as those of run 028. The routed DEF therefore differs
from release 1.2's by that buffer and its two nets (sha256 ``564413ed...``
against ``7232e5de...``), and it is signed off anew in run 037, whose clean
build gives the same DEF.

``make scan-enable-report`` walks the tree from the pin in the routed database
and times every scan-enable pin with the sign-off parasitics, one corner a
session:

======  =========  ======  =======  ==============  ==========  ======  =======
corner  layout     pins    buffers  delay from pin  worst slew  setup   hold
                                    (levels)                    slack   slack
======  =========  ======  =======  ==============  ==========  ======  =======
slow    1.2        11,527  2,050    0.08 - 5.70 ns  1.39 ns     13.33   +0.078
                                    (0 - 15)
fast    1.2        11,527  2,050    0.03 - 2.09 ns  0.50 ns     17.41   -0.001
slow    with ECO   11,527  2,051    0.21 - 5.84 ns  1.39 ns     13.19   +0.180
                                    (1 - 16)
fast    with ECO   11,527  2,051    0.09 - 2.14 ns  0.50 ns     17.35   +0.042
======  =========  ======  =======  ==============  ==========  ======  =======

With ``scan_en`` timed, it also sets the setup slack of ``shift`` (13.32 ns at
the slow corner, 13.95 ns in release 1.2 with ``scan_en`` held). The report
fails on a scan pin that the tree does not reach, on a cell in the tree other
than a buffer or inverter, on a pin reached through an odd number of
inverters, on a slew over the library's limit and on a missed budget. On the
database before the tree was built it refuses as expected ("scan_en misses its
budget ... hold slack -3.655798 ns"), which ``make
scan-enable-report-check`` shows in CI.

The package's shift constraints time ``scan_en`` as the block's do, and its
shift models carry setup and hold arcs for it against both clocks, which
``make check-views`` compares with the routed block (within -4.0 ps of setup
and -1.1 ps of hold at the slow corner on release 1.2's layout, run 035).

Not covered
-----------

The tree was built by design-rule repair, not as a balanced tree: its depth
runs from 1 to 16 levels and its slew reaches 1.39 ns at the slow corner,
within the library's 2.5 ns and the shift period, but far above what a planned
tree would give. A capture at speed is not part of the test plan, and nothing
here times one.
