003 Wider channels, kept read registers, tree without early legalization
=========================================================================

Run 002 left overflow at the inner channels' east mouths and showed two
things that undo the placement of the SRAM registers after the tree.

Causes and fixes
----------------

- The read buses of an inner tile leave its channel eastwards, about 200 nets
  through a mouth that gave 19 global-route tracks a gcell row. The channel
  went from 50 to 62 um (overflow 715 to 206) and then to 70 um (59.59 um
  between the macros as built, 165), which takes 40 um off a band that had no
  overflow.
- Routability-driven global placement spreads the merge logic in the east
  region, whose vertical overflow was local (165 to 66).
- Setup repair after the tree moved read registers hundreds of microns towards
  their loads and buffered ``B_DOUT``, so 70 pins went over their 0.06 pF
  limit (up to 0.09 pF). The ``B_DOUT`` nets and their registers are now
  dont_touch from the repair stage on, and the registers are sized up to
  ``sg13g2_sdfrbpq_2`` beforehand, because their outputs leave the channel.
- The legalization right after the clock trunk buffers were put in moved 3,295
  cells, most of them from the link 0 channel to the west ports (largest move
  478 um). The trunk buffers land on legal sites, so that legalization was
  removed. The tree's own legalization then moves nothing.

::

    hold cells: 1355, within 60 um of a macro: 911, within 60 um of the west or east edge: 95
    slow west: 272 registers, arrival 2.423 to 2.499 ns, mean of all 2.465 ns, worst off mean 0.042 ns
    slow setup 0.289 hold 0.216
    fast setup 2.739 hold 0.100
    Total  1867696  602460  32.26%  4 /  2 / 84

Detailed routing finished with no violation and no antenna fault. The first
sign-off run could not read the final DEF, whose blockages were soft and
partial at once (DEFPARS-6543).

==============================  ==========  ==========
figure                          002         003
==============================  ==========  ==========
setup WNS, placed, ideal        +0.572 ns   +0.441 ns
setup WNS after the tree, slow  not run     +0.289 ns
hold WNS after the tree         not run     +0.216 / +0.100 ns
B_DOUT load violations          not run     0
global route overflow           715         84
router DRC                      not run     0
==============================  ==========  ==========

Not checked: sign-off, which stopped at the DEF.
