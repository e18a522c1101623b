Integration notes
=================

The block is handed to the chip top as one hard macro named ``cetu``, at R0,
2,535.84 x 1,281.42 um. ``make handoff`` builds the package in
``build/handoff/cetu`` after the block's whole sign-off run, and the trial chip
top in ``tests/trial_top`` is built from that package alone. Every release since
1.1 keeps the outline, macro placement, pins, pin order and pin layers, so a chip
top takes a new release in the same place. Release 1.5, like release 1.4,
changes every layer of the block within that outline. Figures below name the run
that measured them, and runs are recorded in ``runs/``.

Package
-------

====================  =======================================================
folder or file        contents
====================  =======================================================
``gds/cetu.gds``      layout, merged with the standard cells and the eight
                      SRAM macros
``lef/cetu.lef``      abstract: outline, signal pins on their edges and
                      layers, ``VDD`` and ``VSS`` as supply pins on the
                      TopMetal1 straps, obstructions on Metal1 to TopMetal1
``lib/``              ``cetu_MODE_CORNER.lib`` for ``func`` and ``shift`` at
                      ``slow``, ``typ`` and ``fast``, each written from that
                      corner's sign-off parasitics and that mode's constraints
``netlist/``          routed netlist, ``cetu.v`` without and ``cetu_pg.v`` with
                      supply pins (decap cells only in the second)
``spef/``             ``cetu_CORNER.spef`` as sign-off extracted it
``sdc/``              ``func.sdc`` and ``shift.sdc``, which read in plain
                      OpenSTA, and ``model_MODE_CORNER.sdc``, the virtual
                      clocks of the budgets for a top timed through the
                      models
``pin_order.cfg``     the pin order, one section per edge
``sky130/``           the sky130 reference: RTL with the sky130 wrappers, the
                      synthesis script, the reference constraints, the
                      reference cell count and a Makefile
``MANIFEST``          the commit and the sha256 of every file
====================  =======================================================

The corners are the kit's: slow is 1.08 V and 125 C with maximum RC, typ
1.20 V and 25 C, fast 1.32 V and -40 C with minimum RC and the SRAM's only
fast view, at -55 C. Each model is written with one corner loaded and without
the driving-cell lines, so the top's own drivers are counted once. The
setup, hold, pulse-width and period checks of each model hold the block's
derates, and its clock-to-output and clock tree arcs hold none (run 035). The
top applies its own ``set_timing_derate`` to the block's cell, as for any
other cell, since without it the clock-to-output comes out about 250 ps short
at the slow corner (run 014).

``make check-views`` compares every port of every model with the routed block
under the same parasitics. On release 1.5's layout the largest differences
are +8.2 ps (model optimistic, the early arrival of ``link0_tx_data[31]`` at
the slow corner) and -9.5 ps (model pessimistic, the late arrival of
``link2_rx_credit`` at the slow corner), against a tolerance of 10 ps
optimistic and 20 ps pessimistic or 2% of the arc (run 056). The block drives
the wire to the ``pclk`` tree from a buffer at the pin. Without it the models
read every APB port up to 13.2 ps optimistic and ``scan_en`` 151.3 ps
optimistic (run 049).

Constraints at the boundary
---------------------------

The package's constraints give the block's own budgets. Port delays count
from the mean clock arrival at the port registers, which the constraints name
as a reference register of the routed layout. The top must meet these budgets
at the block's pins, with a minimum of 0 on every input and output.

======================================  ==========  ==============  ===========
ports                                   clock       max in and out  mode
======================================  ==========  ==============  ===========
``link*``                               clk_base    3.2 ns          func
``fpga_*``                              clk_base    2.9 ns          func
``apb_*``                               pclk        8.0 ns          func
``scan_in[7:0]``, ``scan_out[7:0]``     clk_base    2.0 ns          func (idle)
``scan_in[8]``, ``scan_out[8]``         pclk        2.0 ns          func (idle)
scan ports                              own clock   10.0 ns         shift
======================================  ==========  ==============  ===========

``rst_n`` and ``presetn`` get a budget like every other input, against the
clock of the flops they clear, with a minimum of 0. The block's own
constraints bound them without clock latency, by one base period in ``func``
and half a shift period in ``shift``. The package's budget is that clock's
period less the bound, or half the period where that is more, so the block is
held to its own bound at least, and keeps half a period for its reset tree.
The pins have no hold check.

======================================  ==========  ===========  ===========
ports                                   clock       max in       mode
======================================  ==========  ===========  ===========
``rst_n``                               clk_base    3.57 ns      func
``presetn``                             pclk        12.86 ns     func
``rst_n``                               clk_base    20.0 ns      shift
``presetn``                             pclk        20.0 ns      shift
======================================  ==========  ===========  ===========

The timing models hold the block's clock tree inside every arc, while the
budgets count from the reference registers that the package's constraints
name. A top timed through the models therefore times its port budgets against
virtual clocks that arrive as those registers' clock does, early and late with
OCV. ``sdc/model_MODE_CORNER.sdc`` creates them as ``clk_base_io`` and
``pclk_io``, written from the same netlist, constraints and sign-off parasitics
as the models. The top sources the file of the mode and corner that it times
and gives its ports' delays against these clocks, as the trial top does.

The virtual clocks count from the block's clock pins. Before it sources the
file, the top sets ``cetu_clock_pin(clk_base)`` and ``cetu_clock_pin(pclk)``
to its own early and late arrival at those pins, in ns, at the corner it
times, and the file stops with an error if either is missing. Left out, the
top's delay to the pins would make every input's setup and every output's hold
read optimistic by that delay. The latency inside the block, from its pin to
the reference register, is the same in both modes (run 056):

==========  =================  =================  =================
clock       slow               typ                fast
==========  =================  =================  =================
clk_base    1.742 / 1.925 ns   1.111 / 1.228 ns   0.753 / 0.833 ns
pclk        0.590 / 0.652 ns   0.379 / 0.419 ns   0.265 / 0.293 ns
==========  =================  =================  =================

The trial top extracts its routed layout as sign-off does and measures its
arrivals at the block's pins into the file that its constraints source, about
95 ps late at the slow corner and 35 ps at the fast one. Flat timing of both
levels then reads the models at most 8.7 ps optimistic on every port, the
most at ``link2_rx_data[24]`` in ``shift`` at the slow corner (run 056;
release 1.4: ``scan_en`` 20.0 ps optimistic, run 050). The block times the
input delay of ``scan_en`` that counts from ``clk_base`` into the ``pclk``
flops under the crossing bound ``set_max_delay -ignore_clock_latency``, which
sign-off asks of every crossing and which a model cannot carry (run 048). In
``shift`` the models read ``scan_en`` 121 ps pessimistic at the slow corner
and 148 ps at the fast one, and the block leaves it 15.6 ns of setup slack
(run 056).

A virtual clock takes its early arrival for every setup check it captures, so
an output timed against it reads up to the spread between the two arrivals
pessimistic (183 ps at the slow corner). ``make check-views`` holds every pin
of every model, the reset pins included, within 10 ps optimistic and 20 ps
pessimistic of the routed block under the package's constraints, and the
package's constraints within 1.0 ps of the project's (run 056).

In ``func`` the constraints hold ``test_mode`` and ``scan_en`` at 0. In
``shift`` they hold ``test_mode`` at 1 and time ``scan_en`` as an input of
both clocks, with both clocks at 40 ns. The clock domain crossings are all
inside the block, and in ``shift`` hold between the two clocks is not checked,
in the package's constraints as at a top.

Clocks
------

``clk_base`` enters on the south edge and ``pclk`` on the north edge. The top
balances its own registers against the mean arrival of the block's registers
below (run 056, ``make clock-report``; the skew is over the registers).

==========  ======  ==========  ===========  =======  ==========
clock       corner  insertion   skew         levels   buffers
                    (mean)      (max - min)
==========  ======  ==========  ===========  =======  ==========
clk_base    slow    1.908 ns    194 ps       11       2,416
clk_base    typ     1.212 ns
clk_base    fast    0.817 ns    90 ps
pclk        slow    0.642 ns    11.9 ps      5        19
pclk        typ     0.413 ns
pclk        fast    0.289 ns    10.0 ps
==========  ======  ==========  ===========  =======  ==========

``clk_base`` reaches 11,472 register clock pins and the sixteen SRAM clock
pins through a two-stage trunk from the south pin to the middle of the band,
149 clock gates and balanced leaves, and ``pclk`` 90. 9,063 of the registers
sit behind a clock gate. The skew at the port registers is 143 ps at the slow
corner and 70 ps at the fast one, against a window of 300 ps about the mean.
The ``pclk`` tree starts with a ``buf_16`` in the first row at the pin, which
drives the wire to the tree's root among the APB registers, and has 6
``buf_16``, 12 ``buf_8`` and a ``buf_4`` in 5 levels. Its 90 sinks lie within
11.9 ps of each other at the slow corner and 10.0 ps at the fast one (run
056).

Resets
------

``rst_n`` (base domain) and ``presetn`` (APB domain) are active low, asserted
asynchronously and released through two-flop synchronizers in the block. The
chip top can release them in either order. What a reset of one
domain alone does is given in the specification, section "Resets of one
domain".

Scan
----

Nine chains run from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to 7 are in
the ``clk_base`` domain, 1,433 to 1,437 flops each, and chain 8 holds the 90 flops
of the ``pclk`` domain. Shift needs ``test_mode`` and ``scan_en`` at 1 and both
clocks at 40 ns (25 MHz) or slower. In functional operation both pins are held
at 0. ``test_mode`` takes the reset pins straight to the flops while scan
shifts, and ``scan_en`` opens every clock gate. ``test_mode`` is a static mode
pin that the top sets before the first pattern and holds, and no model times
it. The ``shift`` models time ``scan_in``, ``scan_out`` and ``scan_en``
against their clocks.

Every flop of the function is on a chain, the ``LINK_STATUS.rx_lost`` and
``OVERFLOW.unsent`` flags included, so patterns must be generated again for
release 1.5. Only the spare flops, which sit in reset and are never clocked,
are left off the chains.

``scan_en`` has a budget against each shift clock: it may arrive up to 20 ns
after the clock at the block's registers, and no earlier than that clock edge
(a minimum of 0). The ``shift`` models carry its setup and hold arcs against
``clk_base`` and ``pclk``, so a top times the path from its test controller to
the pin like any other input. The pin has its own buffer, and behind it the
tree reaches every scan flop and clock gate:

======  ======  =======  ======  ==============  ==========  ======  ======
corner  pins    buffers  levels  delay from pin  worst slew  setup   hold
                                                             slack   slack
======  ======  =======  ======  ==============  ==========  ======  ======
slow    11,711  1,687    6 - 13  1.20 - 3.24 ns  0.477 ns    15.56   1.110
fast    11,711  1,687    6 - 13  0.52 - 1.34 ns  0.197 ns    18.08   0.447
======  ======  =======  ======  ==============  ==========  ======  ======

The table is ``make scan-enable-report`` on the routed layout with sign-off's
parasitics (run 056). Release 1.4's tree had 1,664 buffers in 6 to 12 levels,
a slew of 0.592 ns and 1.713 ns of hold slack at the slow corner (run 050).

The tree is planned: the pin's buffer, a delay chain and five levels of
drivers of at most eight loads, so every scan pin lies behind the same number
of buffers, and its earliest arrival follows the latest clock arrival at the
fast corner (specification, Scan enable).

Pins
----

The pin order is ``pin_order.cfg``, one section per edge (``#W``, ``#E``,
``#N``, ``#S``), each from its first to its last pin. The link pins sit on the
west face of the band between the north and south link tiles, link 0 first
from the north. The FPGA pins are on the east edge, the APB pins with ``pclk``
and ``presetn`` on the north edge east of the macro field, and ``clk_base``,
``rst_n``, ``test_mode`` and the scan pins on the south edge east of the field.
Side pins are on Metal3 and top and bottom pins on Metal2, each with a port
buffer within 100 um of the pin.

Antennas
--------

The LEF gives each input pin the gate area behind it, each output pin the
diffusion area of its driver, and every pin the partial metal area of the
block's own wire, so the top's router can repair antennas across the edge. The
abstract does not show which metal joins the block's driver to a top wire, and
the kit's antenna deck and the router's check both count a diffusion that only
a higher metal joins as the net's diode. Within one layer's ratio such a diode
gives no protection while the lower layers are being processed.

The block and the trial top were therefore run through a stricter copy of the
kit's deck (``make antenna-block`` and ``make trial-top-antenna``), which
counts a diode for a layer only where the net reaches it on that layer or
below. Neither has a marker (runs 019 and 028). The trial top places a buffer at each
of its ports next to the block's pin and lets the router add diodes on the
nets it finds long, and a chip top should do the same: keep the first gate or
diode of every net that enters the block close to the pin, on Metal3 or below,
and run the stricter deck on the merged GDS.

Spare cells
-----------

The block holds spare cells for later changes in the metal layers alone, in
pools beside the logic of the merge, each framer, the register block, the
capture unit and each link queue, and in read pools beside the read-data
registers and status flags. They are named ``spare_SITE_CELL_N`` and
``spare_SITE_tielo_N``. Every input is tied low and every output is open, and
the flops are held in reset and never clocked. They stand in both netlists and
in the GDS like any other cell, fixed at their places, and the chip top needs
nothing for them. The specification lists the kinds and counts and how a change
uses them.

Metal revision
--------------

``ID[5:4]`` is the metal revision, 0 in release 1.5. Each bit is driven by a
pair of tie cells (``u_regs.u_metal_revision_N.u_tie_low`` and ``u_tie_high``)
fixed beside the read gate that takes it, and a change of Metal1, Via1 and
Metal2 alone moves the bit to the other cell. A later metal-only change of the
block therefore changes at least those three masks, and its RTL change is a
patch in ``eco/`` that the build applies to a copy of the RTL (``make
revision-rehearsal`` raises the revision to 3 on a copy of the routed layout
and checks it). Routing blockages keep Metal3 off each bit's net and Metal2
off the open cell and off the used cell up to its output pin, so the change
finds a free path across the pair.

Links between releases
----------------------

Release 1.5 changes the credit grant at RUN entry: a link whose queue still
holds records of an earlier stay grants no credit until they are released,
and a sender relies on this for the first record of a stay. A release 1.5
block joined to a release 1.4 block initializes and carries records, but the
fault of release 1.4 stays on that link. The release 1.4 end grants its free
entries at RUN entry, so the first record of a stay that it receives can lie
2^27 cycles or more after a record it still holds, and it sends a record 2^27
cycles or more after its last one without waiting for an empty queue. Either
record meets the gap rule while release is held at the receiving end. Boards
that need the mend must carry release 1.5 at both ends of every link.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, which
run north to south, 4 um wide, each net every 60 um and the two nets 30 um
apart. Metal5 straps run east to west over the whole core, the SRAMs included.
TopMetal2 is left to the chip, which joins the TopMetal1 straps from its own
TopMetal2 straps.

The sustained workload draws 49.62 mW at the typical corner (run 056), about
41 mA on each rail at 1.2 V (estimate from the typical corner). The block's
static drop was analysed with each rail fed where chip TopMetal2 straps, one
for each net every 150 um, cross the block's TopMetal1 straps, and is 0.070%
(0.83 mV) against the block's 2% share of the 3% rail budget (run 056). The
trial top builds exactly that grid, and its own drop was 0.022% (0.26 mV)
against the chip grid's 1% share (run 028). A chip grid at a coarser pitch
must be analysed again with the block's current map. The layout holds decap
first in the 100 um bins that draw the most charge for what they hold, 35,115
cells and 1.13 nF, and decap in every other free gap of four sites or more,
2.91 nF of decap gate oxide in all (estimate from the kit's netlist, run 056).

Grid current density stays within the kit's DC limits on every layer and cut:
the worst shape, a Metal1 cell pin of VDD, carries 21% of its limit at the
workload and 35% in the peak case, the busiest bench's worst cycle (run 056,
estimate). The worst-cycle drop, estimated as the charge that the on-die
capacitance, held cells included, must supply above the cycle's mean current
(specification, Power grid), is 42.2 mV in the workload's worst cycle and
48.3 mV in the busiest bench's, against the block's budget of 60 mV, and
340.9 mV in ``shift`` with every clock gate open, against the shift budget of
410 mV that the slack of ``shift`` leaves (run 056). The estimate counts no
charge from the package or from the chip's own decap within a cycle, and
keeps one capacitance and one resistance for the block, so a drop that differs
between regions is not analysed.

Fill
----

The block holds no metal fill. The kit's density deck on the GDS of release
1.1's block (run 025) passes Activ, GatPoly and Metal1, and the layout of
release 1.2 reads alike (run 030). The other metals are below
their minimum density over the whole block, and Metal2 to Metal5 also below
the 25% that any 800 x 800 um window needs:

=========  =========  ==========
layer      density    minimum
=========  =========  ==========
Activ      39.5%      35%
GatPoly    23.7%      15%
Metal1     39.3%      35%
Metal2     15.5%      35%
Metal3     19.7%      35%
Metal4     16.5%      35%
Metal5     11.7%      35%
TopMetal1  13.0%      25%
TopMetal2  0.0%       25%
=========  =========  ==========

The chip top must fill Metal2 to TopMetal2 over the block's area and run the
density deck on the merged GDS. The fill must keep the spacing rules to the
block's wires, and must leave the eight SRAM macros alone on the layers that
their abstract obstructs:

=========  ======================================  ====================
layer      macro abstract over its outline         fill over the macro
=========  ======================================  ====================
Metal1     obstruction, whole outline              none
Metal2     obstructions and signal pins, 99.9%     none
Metal3     obstruction, whole outline              none
Metal4     obstructions and supply pins, 94.1%     none
Metal5     nothing                                 allowed
=========  ======================================  ====================

On Metal1 to Metal4 no fill may lie over a macro's outline or within 0.42 um
of it (MFil.c). The macro's layout draws no Metal5 or Via4, and over the
macros the block leaves its own Metal5 straps and signal wires (12.8% of the
macro area), which Metal5 fill keeps its usual spacing from. A fill of squares
of 3, 2 and 1 um, 0.6 um apart, 0.42 um from any metal and kept off the macros
as above, brings Metal2 to Metal5 to 39.4 to 45.5% and passes the density and
fill spacing rules. Timed with every square grounded, which bounds the effect
from above, the block keeps +0.261 ns of setup slack at the slow corner
(+0.386 ns without fill) and +0.095 ns of hold at the fast one (+0.101 ns),
run 036. Coupling through floating fill and the effect of Metal5 fill on the
macros' own timing are not analysed.

sky130 reference
----------------

The reference netlist of the old part is synthesized from the same RTL with
the wrappers in ``rtl/sky130`` and the constraints in
``constraints/sky130_reference.sdc`` (80 MHz base clock). In the package,
``make`` in ``sky130/`` repeats that synthesis and compares the cell count by
unit with ``cells_by_unit.reference`` (33,480 cells at ``CAPTURE_DEPTH`` 1,
run 028). Only ``cetu_sram_2p`` and ``cetu_clock_gate`` differ between the two
builds.
