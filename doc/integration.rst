Integration notes
=================

The block is handed to the chip top as one hard macro named ``cetu``. Every
view below is rebuilt by ``make finish views`` from a clean checkout, and
none is committed.

Views
-----

===============================  =============================================
file (under ``build/pnr``)       contents
===============================  =============================================
``final.gds``                    layout, merged with the standard cells and the
                                 eight SRAM macros
``views/cetu.lef``               abstract: outline, pins, obstructions on
                                 Metal1 to Metal5 and TopMetal1
``views/cetu_slow.lib``          timing model at slow_1p08V_125C
``views/cetu_fast.lib``          timing model at fast_1p32V_m40C
``views/cetu.v``                 routed netlist
``views/cetu_pg.v``              routed netlist with supply pins
``views/cetu.spef``              parasitics of the routed layout
``views/cetu.sdc``               functional constraints as the layout used them
``final.def``                    routed layout
===============================  =============================================

The timing models are written in one session per corner, from a copy of the
functional constraints without the driving-cell lines, so that the port
driver of the block's own budgets is not counted twice at the top. The
constraints by mode stand in ``constraints/func.sdc`` and
``constraints/shift.sdc``. Both time the ports from the mean clock arrival
at the port registers, so the top must give the block's pins the budgets of
the specification (link pins 3.2 ns in and out, FPGA pins 2.9 ns, APB pins
8.0 ns, all with a minimum of 0) at the block boundary.

Pins
----

The committed pin order is ``flow/pin_order.cfg``, one section per edge
(``#W``, ``#E``, ``#N``, ``#S``), each from its first to its last pin. The
link pins sit on the west face of the band between the north and south link
tiles, link 0 first from the north. The FPGA pins are on the east edge, the
APB pins with ``pclk`` and ``presetn`` on the north edge east of the macro
field, and ``clk_base``, ``rst_n``, ``test_mode`` and the scan pins on the
south edge east of the field. Side pins are on Metal3 and top and bottom pins
on Metal2.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, which
run north to south, 4 um wide, each net every 60 um and the two nets 30 um
apart.
Metal5 straps run east to west over the whole core, the SRAMs included, and
join the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` bars.
``VDDARRAY!`` is tied to ``VDD``. TopMetal2 is left to the chip, which joins
the TopMetal1 straps from its own TopMetal2 straps.

The static drop was analysed with the supplies fed where chip TopMetal2
straps, one for each net every 150 um, cross the block's TopMetal1 straps.
With that pitch the block's own drop is far inside its share of the 3%
rail budget (2% for the block, 1% for the chip grid down to the block's
pins). A chip grid at a coarser pitch must be analysed again with the
block's current map.

Clocks, resets and scan
-----------------------

``clk_base`` (7.14 ns) enters at the south edge and ``pclk`` (20 ns) at the
north edge. The two clocks are asynchronous, and every crossing between them
is inside the block. ``rst_n`` and ``presetn`` are asserted asynchronously
and released through the block's own synchronizers.

The nine scan chains run from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to
7 are in the ``clk_base`` domain and chain 8 in the ``pclk`` domain. Shift
needs ``test_mode`` and ``scan_en`` high and both clocks at 40 ns or slower.
In functional operation both pins must be held low.

sky130 reference
----------------

The reference netlist of the old part is synthesized from the same RTL with
the wrappers in ``rtl/sky130`` and the constraints in
``constraints/sky130_reference.sdc`` (80 MHz base clock) by
``make synth-sky130``. It is never placed. Only ``cetu_sram_2p`` and
``cetu_clock_gate`` differ between the two builds.
