025 Kit's density deck on the ECO block
=======================================

The kit's density deck ran once on the ECO block's GDS of run 023 (commit
4fd51ba), outside ``make signoff``, with the kit's own driver in density-only
mode on four threads, in 11 minutes::

    run_drc.py --path=build/eco/pnr/final.gds --topcell=cetu --density_only --density_thr=4

The block carries no metal fill, and the deck failed as expected on the
layers that only the routing and the grid cover:

=========  =========  ==========  =====================================
layer      density    minimum     markers
=========  =========  ==========  =====================================
Activ      39.46%     35%         none
GatPoly    23.65%     15%         none
Metal1     39.32%     35%         none
Metal2     15.50%     35%         M2.j, 18 windows of M2Fil.h
Metal3     19.66%     35%         M3.j, 18 windows of M3Fil.h
Metal4     16.50%     35%         M4.j, 18 windows of M4Fil.h
Metal5     11.73%     35%         M5.j, 18 windows of M5Fil.h
TopMetal1  13.02%     25%         TM1.c
TopMetal2  0.00%      25%         TM2.c
=========  =========  ==========  =====================================

The ``Fil.h`` rules ask for 25% of each 800 x 800 um window. No maximum was
exceeded. The integration notes (Fill) now tell the chip top to fill Metal2 to
TopMetal2 over the block and to run the deck on the merged GDS. The frozen
block was not run, since the ECO changes no metal beyond 92 nets. Fill was not
added here, so its effect on the block's timing and on the spacing rules is
not known.
