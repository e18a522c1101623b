048 The scan_en crossing bound against the models
=================================================

``check-views`` and ``trial-top-flat`` stay open on ``scan_en`` in ``shift``
(runs 045 and 046). Its worst path in the block runs from the input delay that
counts from ``clk_base`` into the scan-enable pins of the ``pclk`` flops, which
the crossing bound ``set_max_delay 40.0 -ignore_clock_latency -from [get_clocks
clk_base] -to [get_clocks pclk]`` of ``constraints/shift.sdc`` times. A timing
model counts each arc from the clock pin with the insertion folded in, so it
cannot carry a bound that ignores the clock latency, and its worst ``scan_en``
arc is the ``clk_base`` one, 151.3 ps more slack at the slow corner.

The budget of ``scan_en`` is given against each shift clock, and the two shift
clocks have no phase relation, so the bound from one clock's edge to the other
clock's flops says nothing of the test controller. This run tried to take the
two cross pairs out of the bound, on run 045's build with the shift constraints
changed on a copy::

    set_false_path -from [get_clocks clk_base] -through [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_base]

``signoff run signoff/cetu.toml -j 4 --only
constrained,exceptions,sdc,slack`` refused it::

    FAIL  constrained  18 of 19 items passed, 290 s
            fail crossings/shift: clk_base to pclk: no bound on the paths to u_bridge.apb_prdata[0]$_DFFE_PN0P_/SCE,
            u_bridge.apb_prdata[10]$_DFFE_PN0P_/SCE and 88 more; pclk to clk_base: no bound on the ...
            note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without
            -allow_paths override it

Sign-off asks a latency-free bound of every crossing, the paths from an input
port included, so the constraints keep it, and the difference lies between
what sign-off asks of the block and what a model can hold. The false paths also
widened the excepted endpoints from 35,470 to 47,017. Nothing of this change
was committed. The rows of ``check-views`` and ``trial-top-flat`` in
``signoff/pending`` stay, and the integration notes tell a top how far to
trust the ``scan_en`` arcs.
