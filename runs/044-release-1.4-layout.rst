044 Release 1.4 layout, revision cells and worst-cycle drop
==========================================================

Release 1.4 builds its layout from its own tree again, with the stages of release
1.2.1 and four changes: the planned ``scan_en`` tree after detailed placement,
the new spare pools with their read pools, the metal revision pairs, and decap
first in the bins that draw most. These runs were made on copies of the work
tree between commits e2ecfe4 and 26c4f2b, with the whole layout in about a
minute at four threads, ``signoff --only slack,electrical`` between layouts,
and the drop estimate on release 1.3's clean build (run 042). Run 045 signs off
the release commit.

Layout on release 1.3's RTL
---------------------------

The flow of release 1.4 on the RTL of release 1.3 passed ``slack`` and
``electrical`` (setup +0.152 ns, hold +0.092 ns). The worst setup path runs from
link 0's queue read pointer through a hold buffer and a 105 fF wire to the
merge's ``pending_q[0]``, as in release 1.2.1 but 0.23 ns tighter, since the
pools and the tree take sites in the band. The floorplan check counted 13 pools
and found the read-data registers within 209 um and the flags within 58 um of
the two read pools then placed.

::

    PASS  electrical   19 of 19 items passed, 123 s
    PASS  slack        39 of 39 items passed, 124 s
    figures: period_ns=7.14 setup_slack_ns=0.15222 hold_slack_ns=0.092256

Scan enable tree
----------------

On release 1.2.1's placed database the stage took out the 2,018 buffers that
timing-driven placement had put on ``scan_en`` and built 1,656 cells. The table
gives the scan enable report, on ideal clocks and estimated wires for the
placed rows and with propagated clocks after the ECO stage.

============  ======  =======  ======  ==============  ==========  ======  ======
layout        corner  buffers  levels  delay from pin  worst slew  setup   hold
============  ======  =======  ======  ==============  ==========  ======  ======
1.2.1 placed  slow    2,018    0 - 15  0.10 - 5.68 ns  1.315 ns    13.715  +0.302
1.2.1 placed  fast    2,018    0 - 15  0.05 - 2.50 ns  0.628 ns    17.152  +0.092
tree, placed  slow    1,656    12      2.68 - 3.65 ns  0.382 ns    15.739  +2.529
tree, placed  fast    1,656    12      1.26 - 1.87 ns  0.244 ns    17.776  +1.143
tree, ECO     slow    1,656    12      2.50 - 3.05 ns  0.499 ns    14.639  +2.152
tree, ECO     fast    1,656    12      0.97 - 1.19 ns  0.203 ns    17.897  +0.790
============  ======  =======  ======  ==============  ==========  ======  ======

The 12 levels are the pin's buffer, six delay buffers and five levels of
drivers. On the netlist of release 1.4 a ``buf_16`` on the spine drove its
loads at 0.418 ns on estimated wires, over the 0.4 ns to which the drivers are
sized, and no larger cell exists. The stage now fails only above 0.54 ns,
which routing's 10% takes to the 0.6 ns target.

Revision cells
--------------

====  =============================================  ===============================================
try   symptom                                        cause and fix
====  =============================================  ===============================================
1     both bits' nets climbed to Metal3 for a        Metal2 runs north to south, so the router took
      4.8 um hop from the pair to the sink           Metal3 for the hop. A Metal3 blockage covers the
                                                     pair and the sink during routing
2     bit 0 on Metal3 just above the blockage        the box stopped at the row edge. It now reaches
                                                     6 um beyond the cells
3     the rehearsal could not route bit 0 to the     the sink's pin lay at its far end, and the
      open cell (1 marker)                           sink's own output wire crossed the used cell
                                                     on Metal2. The pair stands on the side of the
                                                     sink's input pin
4     the nearest load 10.0 um from the pair, and    legalization moved the sinks, which were not
      bit 1 back on Metal3                           yet legal, up to a row away. The sink is placed
                                                     and fixed with its pair as one group
====  =============================================  ===============================================

After try 4 both nets lie on Metal1, Via1 and Metal2, 2.9 um from their sink,
and the rehearsal raised the revision to 3 in 3 min 35 s:

::

    rehearsal-equiv: equivalent to the patched rtl, and not to the rtl without the patches as expected, the designs differ at apb_prdata[4] in frame 211
    revision-rehearsal: metal revision 3, router pass, splice pass, masks pass, equiv pass, revision pass

Worst-cycle drop
----------------

The method was corrected in three steps on release 1.3's build, each figure
read after the step was stated in the specification's draft.

==================================  ==========  ==========  ==============
step                                workload    busiest     shift
==================================  ==========  ==========  ==============
release 1.2.1's method (run 037)    60.2 mV     none        103.6 mV,
                                                            against 60 mV
held cells, gated clock, charge     36.1 mV     41.7 mV     205.7 mV
drawn as cells switch
alternating pattern, inverting      43.9 mV     48.0 mV     492.2 mV
boundary, carry, macro accesses
shift charge from a netlist dump    43.9 mV     48.0 mV     329.0 mV
budget                              60 mV       60 mV       411 mV
==================================  ==========  ==========  ==============

The third row counted every register toggling in shift, and the data charge of
every other cell scaled from the workload by the toggle ratio (24.7), which
overstated the registers' data charge 2.3 times. The netlist dump charges each
output toggle with its arc's energy from the typical library and its net's
switching charge: 1,521 pC a cycle, of which 632 pC is the clock. Decap placed
by charge adds no capacitance on its own, since the filler already put decap
in the same sites, and the sites that the tree frees give about 10 pF.

Gate miters
-----------

``make equiv-gating`` on the work tree proved 49 of 149 gates in 912 s at four
threads, failed none, and left 100 undecided: 99 gates whose registers hold
only through the gate, so that the copy with free-running clocks is not the
unit before the gates, and the order store, whose proof gave no answer in
900 s. The planted short head enable failed its proof with a trace in 6 s.

Not checked here
----------------

The drop estimate keeps one voltage for the block, so a drop that differs
between regions, and what it does to hold in shift, is not analysed. The trial
top runs ``reinit_clear`` but not the ``unsent`` cases, whose group carries the
trial top's own ``backpressure`` case.
