001 Baseline at CAPTURE_DEPTH 1
===============================

The flow as committed was run from synthesis at ``CAPTURE_DEPTH`` 1 (45,717
cells, 874,936 um2 of cells, core 2,513.28 x 1,258.74 um at 52.00%). Placement
met setup within 0.28 ns on ideal clocks, and a global route of the placed
database, with the adjustments of the route stage, overflowed as the earlier
depth-2 run had.

Cause
-----

Two things put about 1,700 nets across each band-side SRAM, where only the
Metal4 gaps between the macro's supply bars are free for vertical wires:

- Synthesis gives each link queue one ``sg13g2_tiehi`` (511 pins) and one
  ``sg13g2_tielo`` (189 pins) for the bit mask, the BIST inputs, ``B_DIN`` and
  the delay pins. Both stood in the band, so every tie pin of the upper SRAM
  and of the lower one was wired through the macro.
- The step that moves the read and write registers to the SRAM pins found
  102 of 576, because timing-driven global placement had already buffered the
  other nets. Those it did move were legalized back out, since the detailed
  placer treats a partial blockage as a hard one (the 516 um moves of the
  depth-2 run).

Counted on the placed database, nets from an SRAM pin to a cell outside its
channel: ``A_BM`` 251 of 256, ``B_DIN`` 235, ``A_BIST_DIN`` 239, ``B_DOUT``
189, ``A_DIN`` 227.

::

    Metal2  200882  108979  54.25%  0 / 11 / 18085
    Metal4  570730  210365  36.86%  0 /  4 / 10506
    Total  1956221  804022  41.10% 16 / 15 / 37747

Vertical overflow lay in one stripe over each band-side SRAM row, the full
width of the macro field, which matches the tie and data nets above and not
the bus count through the channel mouths.

============================  ==========
figure                        value
============================  ==========
setup WNS, placed, ideal      -0.279 ns
setup TNS, placed, ideal      -1.361 ns
global route overflow         37,747
registers found at the pins   102 of 576
============================  ==========

Not checked: the clock tree and routing stages, which would not have routed.
