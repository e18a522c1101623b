016 Clean build to sign-off, with the package and the trial top
================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record TRIAL_SIGNOFF_ARGS=--record``
ran on a clean checkout of commit 98ba2c6 in 70 minutes. It built the block
from the sources, ran its whole sign-off, built the package and the trial chip
top from it, ran the top's sign-off and the project's own checks. The routed
DEF equals, byte for byte, the one of the working build of run 015 after
fc9dd99, so the layout repeats at a fixed thread count.

::

    SIGNOFF PASS cetu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL trial_top (not signed off): 27 passed; failed: mutants, gatesim; not applicable: frozen, rebuilt, goals, faults, record
    signoff: 10 passed, 1 failed

The one failed step is the trial top's sign-off. Its gatesim failed from one
random start (seed 2) in every run, on the APB bridge's assertion at the
first ``pclk`` edge: at the top the block runs as RTL from random start
states, and the bench held the resets low from time 0 without an edge, so the
reset synchronizers kept their random state until the first edge. The bench
now lets both resets fall 1 ps after time 0 (f351c50), and the top's gatesim
then passed 24 of 24. Its mutants drew 30 others than the block's and caught
24 (80%, bar 85%). Run 018 repeats the whole build with better tests.

Block timing
------------

Worst path of each mode and corner from sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), with the three largest
stage delays:

=====  ======  =====  ========  =====================================================
mode   corner  check  slack     path and largest stages
=====  ======  =====  ========  =====================================================
func   slow    setup  +0.608    ``g_link[1].u_framer.buffer_count[3]`` to
                                ``credits[8]``: nand3b_1 1.283 ns (109 fF), nor2_1
                                0.730 ns, clock-to-output 0.517 ns
func   slow    hold   +0.278    ``g_link[0].u_queue.write_edge_q[15]`` to the edge
                                SRAM: dlygate4sd3_1 0.600 ns, clock-to-output
                                0.407 ns, dlygate4sd2_1 0.306 ns
func   typ     setup  +2.398    ``link1_rx_data[12]`` to ``u_deframer.flit[12]``:
                                port buffer 0.685 ns
func   typ     hold   +0.162    ``g_link[1].u_queue.write_addr_q[4]`` to the
                                boundary SRAM: dlygate4sd3_1 0.376 ns
func   fast    setup  +2.914    ``link1_rx_data[12]`` to ``u_deframer.flit[12]``:
                                port buffer 0.370 ns
func   fast    hold   +0.098    ``g_link[1].u_queue.write_addr_q[4]`` to the
                                boundary SRAM: dlygate4sd3_1 0.253 ns,
                                clock-to-output 0.154 ns
shift  slow    setup  +13.921   ``rst_n`` to ``g_link[2].u_framer.snapshot_head[29]``
                                (reset through the scan bypass): buf_4 0.213 ns,
                                mux2_1 0.192 ns
shift  slow    hold   +0.278    as func slow
shift  typ     setup  +16.221   as shift slow
shift  typ     hold   +0.162    as func typ
shift  fast    setup  +17.497   as shift slow
shift  fast    hold   +0.098    as func fast
=====  ======  =====  ========  =====================================================

Hold binds at the SRAM write pins at every corner, as the specification
expects. The worst setup path at the slow corner has a weak nand3b_1 driving
109 fF with a 1.5 ns slew, which repair left because the path meets timing.

Clock trees
-----------

Insertion and skew from sign-off's sink arrivals (``timing/func/CORNER/
sta.tsv``), levels and buffers from a trace of the routed DEF:

=========  ======  =========  ========  ======  ==================  ======
clock      corner  insertion  skew      sinks   buffers and gates   levels
=========  ======  =========  ========  ======  ==================  ======
clk_base   slow    2.544 ns   109 ps    11,284  3,060 and 79 gates  21
clk_base   typ     1.622 ns   94 ps
clk_base   fast    1.120 ns   83 ps
pclk       slow    0.530 ns   10 ps     90      24                  4
pclk       typ     0.340 ns   8 ps
pclk       fast    0.236 ns   6 ps
=========  ======  =========  ========  ======  ==================  ======

Port register skew is 39 ps at the slow corner (limit 500 ps).

Routing and repair
------------------

Global routing (``10_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          286711         87762           30.61%             0 /  1 /  1
    Metal3          525401        152315           28.99%             1 /  0 /  1
    Metal4          520682        134291           25.79%             0 /  1 /  4
    Metal5          801213        220351           27.50%             1 /  0 /  4
    Total          2134007        594719           27.87%             2 /  2 / 10
    Tightest area (1886.4, 504.0) (1915.2, 532.8) um: 110% of what detailed routing can fill; 0.3% of the die is above 100%.

Detailed routing ended with 0 violations. The layout holds 2,651 hold cells,
75,269 ``sg13g2_decap_8`` and 11,825 ``sg13g2_decap_4``. DRC with the main
and extra rules took 2,826 s and found no marker.

Package and trial top
---------------------

``make check-views`` passed: the largest model errors are +5.5 ps and
-13.7 ps, and the package constraints are within 1.0 ps of the project's.
The trial top (die 2,736.48 x 1,485.54 um, block at R0 in the middle, 502 port
buffers, TopMetal2 straps one per net every 150 um) passed DRC, LVS, levels,
timing (setup +1.299 ns, hold +0.129 ns through the models) and static IR
drop, 0.031% (0.38 mV) against the chip grid's 1% share, with the block's
72.7 mW drawn through the straps. Flat timing across both levels passed (``make trial-top-flat``):

=====  ======  =====  =======  =======  ======
mode   corner  check  model    flat     diff
=====  ======  =====  =======  =======  ======
func   slow    setup  1.303    1.254    +0.049
func   slow    hold   0.436    0.484    -0.048
func   fast    setup  2.840    2.815    +0.025
func   fast    hold   0.131    0.149    -0.018
shift  slow    setup  16.071   13.643   +2.427
shift  fast    setup  18.456   17.384   +1.072
=====  ======  =====  =======  =======  ======

Slack in ns over the paths through the top's ports. The model is optimistic
only on the reset pins (``rst_n`` by up to 2.43 ns, ``presetn`` by 0.48 ns),
whose bound of one base period is set without clock latency while the model's
recovery arcs carry the insertion delay. Flat timing therefore judges the reset
pins, and passes.

Own checks
----------

Scan shift through all nine chains, no unknown control output after reset,
the floorplan and pin-order script, the port traces of the sky130 reference and
the routed IHP netlist (the traces match) and the file comparison of the two
builds (only the wrapper modules differ) passed.
