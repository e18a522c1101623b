052 Release 1.5's first layout and the pclk branch of scan_en
==============================================================

Release 1.5 changes the transmit framer (clean start, the ``dropped`` flag of
a frame cut before its tail, ``LINK_TX_RECORDS`` at the last cycle in RUN) and
the ID's base revision. This run built the changed RTL in a copy of the work
tree at commit 41e7c65, from synthesis to the routed layout with release
1.4's flow, then ``signoff --only parasitics,slack,clocks,electrical``. A
second pass sized the ``pclk`` branch of the ``scan_en`` tree to a slew aim
of 0.15 ns (``flow/scan_enable_tree.tcl``) and built the stages from the
``scan_en`` tree on, then the package, ``make check-views``, the trial top
and ``make trial-top-flat``.

On release 1.4's layout (rebuilt here from f263307, 0.350 ns setup as in run
050) the worst ``scan_en`` paths in ``shift`` were both crossings under the
latency-free bound: the ``clk_base`` budget into the ``pclk`` bridge flops
(15.530 ns) and the ``pclk`` budget into link 2's write pointer (15.621 ns).
The trial top read the port 20.0 ps optimistic through the model (15.312
against 15.292 ns flat). A faster ``pclk`` branch moves the port's worst
setup onto a ``clk_base`` path that the model carries.

::

    first pass   figures: period_ns=7.14 setup_slack_ns=0.38205 hold_slack_ns=0.10427
    second pass  figures: period_ns=7.14 setup_slack_ns=0.23597 hold_slack_ns=0.10018
                 sizing the pclk branch: 34 drivers up a size
                 pclk slow: setup slack 17.945 ns, hold slack 1.402 ns on ideal clocks (aim 1.00 ns)
                 pclk fast: setup slack 18.869 ns, hold slack 0.683 ns on ideal clocks (aim 0.60 ns)
                 worst optimism of the model +8.7 ps at link2_rx_data[25] shift slow setup, tolerance 10 ps
                 FLAT PASS
                 FAIL func slow_1p08V_125C: setup of link0_rx_data[10]: the model is optimistic by 11.2 ps
                 168 port checks out of tolerance

==============================  ==================  ==================
figure                          release 1.4 layout  second pass
==============================  ==================  ==================
``pclk`` branch setup, slow     16.942 ns           17.945 ns
``scan_en`` flat, shift slow    15.292 ns           15.700 ns
``scan_en`` model, shift slow   15.312 ns           15.544 ns
trial-top-flat, worst           +20.0 ps            +8.7 ps
check-views, setup              +8.0 ps             +11.4 ps (fail)
setup slack, func, slow         +0.350 ns           +0.236 ns
==============================  ==================  ==================

Flat timing of both levels passed, but ``check-views`` failed on 168 checks of
link, scan and fpga inputs, all between 10.1 and 11.4 ps optimistic in setup.
The worst, ``link1_rx_data[6]``, crossed 1.33 mm from its pin to the
deframer's input register through the port's ``buf_1`` and a ``buf_1`` that
design-rule repair added, with a slew of 1.04 ns at the register. Run 053
takes that up. The setup slack moved by 0.15 ns between the passes with no
change to the function's logic, which is the spread between layouts of this
flow.
