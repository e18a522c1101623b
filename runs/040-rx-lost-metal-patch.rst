040 The rx_lost flag and the ID revision as a metal-only patch
==============================================================

Release 1.3 takes release 1.2.1's routed layout as made and changes it with
spare and tie cells and Metal1 to Metal3 alone. ``make finish`` builds the base
in a tree of commit 6f4ebfb with that commit's Makefile (routed DEF sha256
``564413ed...``, as in run 037, checked by the stage), then runs the patch:
``scripts/patch_nets.py`` finds the base nets that carry the signals the
patch taps by their Boolean function, ``flow/patch_connect.tcl`` joins the
spare cells to them, ``flow/patch_route.tcl`` routes the changed nets in a
scratch copy in which every other wire is a fixed special wire, and
``scripts/splice_routes.py`` splices the new wiring into the patched layout.
These runs were made on the development build of commits c187588 to 7c16d6e
with ``signoff --only`` and ``make equiv``, ``make finish`` and the router's
final check. Run 041 signs off the release commit.

Cells and nets
--------------

No cell is added, removed, moved or resized. 36 spare cells are used, each
losing its tie connections, and four tie cells also feed a multiplexer input
that the logic holds at 0.

=======  =====================================================  ==========
pool     cells used                                             function
=======  =====================================================  ==========
regs     nor2 x3, inv_2 x2, and2 x3, and4 x2, mux4, or2,        write clear, read and
         mux2, nand2, dfrbpq                                    ID decode, link 0 flag
queue0   nand2 x2, buf_8                                        set of links 0 and 3
queue1   nand2 x2, mux2, inv_2 x2, nor2, dfrbpq                 link 1 flag, bit 6 OR
queue3   nand2 x2, mux2, inv_2, buf_8, dfrbpq                   link 2 flag
capture  mux2, inv_2, nand2, dfrbpq                             link 3 flag
merge    buf_8                                                  link 2 clear line
=======  =====================================================  ==========

56 nets are routed whole: the 36 new ones, 19 tie nets that lost pins and the
old D net of ``bus_rdata[6]``, all of whose base wiring lay on Metal1 to
Metal3. 28 base nets gain a branch to 29 new pins and keep every wire they had:
the flag's set inputs (``disabled_N``, ``flit_valid_N``), the bus decode nets,
four clock leaves and four reset nets.

Masks: Metal1, Via1, Metal2, Via2 and Metal3 change. Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 1.2.1's, which
``[frozen]`` checks.

What failed on the way
----------------------

====  ==============================================  ===============================================
try   symptom                                         cause and fix
====  ==============================================  ===============================================
1     the router reported cut shorts and shorts of    the branch was a net of its own on a base pin
      each branch with its own base net at the pin    that the base wiring covers. The base net keeps
                                                      its wires as fixed shapes of its own and is
                                                      routed from its new pins to a pin of the
                                                      scratch copy on one of its own vias
2     Metal2 short of ``net3431`` with the link 1     the spare flop's output pin lies under a base
      flag                                            Metal2 wire; its pair in the pool serves
3     frozen: Via3 and Metal4 of                      that tie net reaches Metal4, so rerouting it
      ``spare_merge_low_5`` gone                      removed a via. A spare whose tie net leaves
                                                      Metal1 to Metal3 is not taken
4     setup -0.541 ns at the slow corner, 71          the access decode of the registers took a
      endpoints, ``sync_request`` to the framers      500 um branch. Each tap takes the copy of its
                                                      signal nearest the new gate, and the ID decode
                                                      reuses the access term of the new gates
5     slew 2.77 ns on link 2's set line               1,520 um from queue3 to the capture pool. Link
                                                      2's flag moved into queue3, with buffers on its
                                                      clear and flag lines
6     setup -0.088 and -0.051 ns, read data bits 6    the OR into each D ran 400 um from the read
      and 4 on the ``pclk`` to ``clk_base`` path      data register to the register pool and back.
                                                      Bit 6's OR moved into queue1, between them
7     setup +0.025 ns on bit 4, the ID revision       bit 4's register lies 410 um from the nearest
                                                      pool. The revision field moved to ID[7:6], so
                                                      the ID term joins bit 6's OR (0xCE70_0141)
8     the router's check: opens and dead ends on      branches that joined a patch shape; they now
      three branches, 72 markers in all               join a via between routing layers (review K2)
====  ==============================================  ===============================================

::

    try 4: fail setup/func/slow_1p08V_125C: -0.54143 ns, u_regs.u_sync_request.sync_q$_DFF_PN0_/Q to g_link[1].u_framer.tx_data[26]$_DFF_PN0_/D
                4  113.0917  1.4450  1.1499  3.6960 ^ u_regs._1987_/Y (sg13g2_nor2_1)
    try 7: figures: period_ns=7.14 setup_slack_ns=0.024845 hold_slack_ns=0.041988
    try 8: PASS  slack 39 of 39 items passed; setup_slack_ns=0.38563 hold_slack_ns=0.041987

Result on the development build
-------------------------------

=============================  ===============  ===============
figure                         release 1.2.1    patched
=============================  ===============  ===============
setup slack, func slow         +0.386 ns        +0.386 ns
hold slack, worst corner       +0.042 ns        +0.042 ns
read data bit 6, ``pclk``      not read         +0.424 ns
path budget (7.14 ns)
router's final check           0 markers        2 overlaps
=============================  ===============  ===============

The two markers of the router's check are overlaps of a branch with a
collinear wire of its own base net, which sign-off's routing check and LVS
accept. ``signoff --only frozen,slack,electrical`` passed with 13 of 13 frozen
items, ``--only routing,antenna,lvs,drc`` passed on the layout of try 7 (DRC
1,920 s), and ``make equiv`` found the patched routed netlist equivalent to the
synthesized revised RTL (3,162 compare points, 21 s)::

    PASS  frozen       13 of 13 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 129 s
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0

``make patch-check`` refuses a base netlist in which the only copy of
``disabled_1`` became a NAND and a splice that may not use Metal3 (79 nets).
