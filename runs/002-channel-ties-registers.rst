002 Ties and registers in the channels
======================================

Global placement now starts with the cells that belong at the SRAM pins
already in the channels, and the keep-outs stop steering once the cells are
spread.

Fix
---

- Every cluster of tie pins within 12 um (eight pins at most) gets a tie
  cell of its own in the channel row next to the pins: 584 cells in place of
  the eight synthesis ties, which are removed once they drive nothing.
- The 512 data registers (``A_DIN`` drivers, ``B_DOUT`` loads) are packed
  into the three rows nearest their macro's pins, each within 20 um of its pin
  where there is room, and the 64 address registers into the middle rows.
  They stay FIRM through global placement, so the logic is drawn to them.
- After global placement the eight keep-outs turn soft. The legalizer then
  leaves the channel cells where they stand (largest move 79 um, was 254 um).

::

    tie cells at sram pins: 584
    registers at sram pins: 576
    Metal3  383148  151976  39.67%  5 /  0 / 478
    Total  1870870  577085  30.85%  7 /  4 / 715

The remaining overflow sat at the east mouths of the two inner channels, where
the read buses turn towards the merge, with about 6 tracks too few for 26 in
each gcell row of the channel.

==============================  ===========  ==========
figure                          001          002
==============================  ===========  ==========
setup WNS, placed, ideal        -0.279 ns    +0.572 ns
hold WNS, placed, ideal         -0.552 ns    -0.640 ns
global route overflow           37,747       715
SRAM tie pins outside channel   about 1,900  0
==============================  ===========  ==========

Not checked: the tree and routing. The keep-outs were now soft and partial at
once, which a DEF reader refuses (found in 003).
