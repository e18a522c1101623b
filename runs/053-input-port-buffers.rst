053 Input port buffers
======================

Run 052's layout left the package's models up to 11.4 ps optimistic in the
setup of inputs whose register stands in the band, 1 to 1.5 mm from the west
pins. The port buffer is a ``buf_1`` and stays at its pin, so the wire to the
register ran at slews near 1 ns, where the timing model reads the arc less
closely. This run gave every input port a ``buf_4`` as its port buffer
(``flow/detail_place.tcl``) in a copy of run 052's work tree and built the
stages from detailed placement on, then sign-off's timing checks, the package,
``make check-views``, the trial top and ``make trial-top-flat``.

::

    PASS  electrical   19 of 19 items passed, 127 s
    PASS  slack        39 of 39 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 268 s
    figures: period_ns=7.14 setup_slack_ns=0.51923 hold_slack_ns=0.093491
    every port check within tolerance
    worst optimism of the model +8.8 ps at scan_in[2] shift slow setup, tolerance 10 ps, margin 1.2 ps
    FLAT PASS

==============================  ==================  ==================
figure                          run 052             run 053
==============================  ==================  ==================
check-views, setup              +11.4 ps (fail)     +8.2 ps
check-views, hold               -12.2 ps            -9.7 ps
check-views, output late        -15.7 ps            -10.6 ps
trial-top-flat, worst           +8.7 ps             +8.8 ps
setup slack, func, slow         +0.236 ns           +0.519 ns
hold slack, func, fast          +0.100 ns           +0.093 ns
trial top setup, func slow      +0.858 ns           +1.272 ns (model)
==============================  ==================  ==================

Both model checks pass with this change, with 1.8 and 1.2 ps of margin. The
margin is small, and a layout that lands differently can cross it again.
Commit a4858aa took the change into the flow, and it was taken back with
release 1.5's RTL (run 054).
