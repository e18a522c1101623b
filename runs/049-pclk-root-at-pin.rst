049 The pclk root at its pin
============================

Runs 045 and 046 left ``check-views`` open on every APB port and on
``scan_en`` in ``shift``: the models read the APB inputs up to 13.2 ps
optimistic in setup and 23.7 ps pessimistic in hold, the outputs up to 10.4 ps
optimistic in their early arrival, and ``scan_en`` 151.3 ps optimistic. The
offset was the same on every APB port. The builder had put the root of the
``pclk`` tree at the middle of its 90 registers, 620 um from the pin with 918
um of routed wire between them, so the driver that the package's constraints
give the pin (``sg13g2_buf_4``) drove that wire in the block's timing, while a
model takes the clock at one input pin and the top's driver sees only its pin
capacitance. The ``clk_base`` ports, whose pin drives a buffer beside it, were
within the tolerance.

This run put a ``buf_16`` in the first row at the ``pclk`` pin ahead of the
clock tree builder, on run 045's placed database in a copy of the work tree
(``flow/cts.tcl``), and built the stages from the clock tree on, then
``signoff --only parasitics,slack,clocks,electrical``, the package's
constraints and models, ``make check-views``, the trial top and ``make
trial-top-flat``.

::

    PASS  electrical   19 of 19 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  slack        39 of 39 items passed, 95 s
    PASS  clocks       16 of 16 items passed, 251 s
    figures: period_ns=7.14 setup_slack_ns=0.35016 hold_slack_ns=0.10218
    every port check within tolerance

=========================  ======================  ======================
figure                     run 045                 run 049
=========================  ======================  ======================
``pclk`` insertion, slow   0.588 ns                0.667 ns
check-views, setup         +151.3 ps ``scan_en``,  +8.0 ps
                           +13.2 ps APB            ``link0_rx_data[17]``
check-views, hold          -23.7 ps                -8.9 ps
                           ``apb_paddr[2]``        ``apb_paddr[11]``
package constraints        2.1 ps (typ)            1.0 ps (slow)
flat timing, worst         +173.4 ps ``scan_en``   +20.0 ps ``scan_en``
                                                   (shift, slow)
setup slack, func, slow    +0.435 ns               +0.350 ns
hold slack, func, fast     +0.101 ns               +0.102 ns
=========================  ======================  ======================

The insertion grew by the second buffer, and the differences fell within the
tolerance at every port, ``scan_en`` included, so the long wire ahead of the
root, not the insertion, had set them. Flat timing of both levels still reads
``scan_en`` 20.0 ps optimistic in ``shift`` at the slow corner, against 10 ps,
with every other port within 9 ps. The worst setup path is now from the base
reset synchronizer to link 3's read pointer (+0.350 ns), 85 ps less than run
045's, within the record's 2% of the period.

Commit f263307 takes the buffer into the flow and removes the
``check-views`` row from ``signoff/pending``. Run 050 builds that commit
from a clean checkout.
