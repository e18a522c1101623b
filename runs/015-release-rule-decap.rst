015 Release-rule change, fixed outline and decap cells
======================================================

The merge now leaves disabled links out of the release rule and discards
their records (commit 82e864c). The outline became a setting at the die of RTL
freeze (d3a4518), decap cells are placed before detailed routing in the routing
stage and the ECO (48ea5b2), and the layout was built from a new synthesis.
A whole sign-off run at e2d5f0f then judged the layout. A later fix moved
every port buffer to its pin (fc9dd99, see run 014), and that layout was timed
again with the slack groups only.

Synthesis and floorplan
-----------------------

The netlist has 45,817 cells (42,232 without buffers and ties) against 45,707
before. Against the fixed core of 2,512.80 x 1,258.74 um the starting
utilization is 52.04% (0.876 mm2 of cells and 0.770 mm2 of macros), and the
floorplan script checks the die against the settings.

Decap cells
-----------

Every gap of four sites or more takes ``sg13g2_decap_8`` or
``sg13g2_decap_4`` ahead of the router, which then routes around their
Metal1 supply tabs (run 013 shows the M1.b marker that placement after
routing gives). The layout holds 77,626 ``sg13g2_decap_8`` and 10,974
``sg13g2_decap_4`` cells. Sign-off's DRC with the main and extra rules found
no marker, in 2,494 s, and LVS passed with the decap cells in the netlist.
Dynamic drop is not analysed, so the decoupling these cells give is not
measured.

Whole sign-off at e2d5f0f
-------------------------

::

    PASS  drc          3 of 3 items passed, 2494 s
    PASS  lvs          10 of 10 items passed, 646 s
    PASS  slack        39 of 39 items passed, 153 s
    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 12118, recorded as 12110 (within 0.02)
            fail setup_slack_ns: 0.53439, recorded as 0.23933 (within 0.143)
    SIGNOFF FAIL cetu (not signed off): 29 passed; failed: record

Every check but ``record`` passed. The record fails because the figures
moved from run 011: setup slack rose from +0.239 to +0.534 ns and the new
member register adds eight excepted endpoints. The next whole run records the
new figures.

==============================  =========  ==========  =============
figure                          run 012    e2d5f0f     fc9dd99
==============================  =========  ==========  =============
setup slack, func slow          +0.239 ns  +0.534 ns   +0.608 ns
hold slack, func fast           +0.098 ns  +0.102 ns   +0.098 ns
setup slack, shift slow         +13.83 ns  +13.61 ns   +13.92 ns
port register skew              74 ps      75 ps       39 ps
power, sustained workload       71.2 mW    70.2 mW     not run
static IR drop                  0.06%      0.10%       not run
DRC markers                     0          0           not run
placed cells                    61,242     61,856      not run
==============================  =========  ==========  =============

Not run on the fc9dd99 layout: DRC, LVS, power, IR and the function checks.
The whole sign-off of the final commit covers them.

Floorplan check on a moved outline
----------------------------------

The floorplan script now holds the die to the fixed outline. Given the
settings copy ``tests/cases/settings_outline_moved.tcl``, whose core is
2,400.00 um wide, it fails on the placed layout of this run and exits 1::

    FAIL core 2512.80 x 1258.74 um, fixed outline 2400.00 x 1258.74 um
