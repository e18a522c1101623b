019 Antennas at the boundary, the package's virtual clocks and reset budgets
===========================================================================

These runs took the build of run 018 (release 1.0, same routed DEF) and
changed only the package's generators, the trial top and the project's own
checks. The block's layout was not rebuilt.

Stricter antenna deck
---------------------

The kit's antenna deck gives a net its diode when a diffusion joins it on any
layer, so a gate whose wire is charged on a lower metal before the higher
metal that joins its driver passes. A copy of the deck, written by
``scripts/strict_antenna_deck.py``, weighs each layer's ratio with the diode
that the net reaches up to that layer only. On the small layout of
``tests/cases/antenna_diode_on_metal2.py``, a 200 um Metal1 wire on one gate
whose only diffusion joins it on Metal2, the kit's deck finds nothing and the
copy finds the gate on every layer from Metal1 up (ratio 461.5 against 200).
The marker count script fails on ``tests/cases/antenna_one_marker.lyrdb``.

=====================  ===========  ========  ======================
layout                 markers      minutes   note
=====================  ===========  ========  ======================
block, run 018 GDS     0            16.4      cell ``cetu``
trial top, run 018     0            18.8      merged with the block
=====================  ===========  ========  ======================

Both runs used four threads, but the deck spends nearly all its time on one
core. ``make signoff`` starts the block's run before the block's sign-off and
the trial top's run once its GDS is merged, so neither adds to the length of
the run.

Package constraints
-------------------

The package's constraints bounded ``rst_n`` and ``presetn`` without clock
latency, as the project's do, and the models' recovery arcs hold the
insertion delay, so a top timed through the models read ``rst_n`` 2.4 ns
optimistic. The generator now gives each reset pin an input budget against the
reference register of the clock whose flops it clears. A first budget of the
period less the bound gave ``rst_n`` 0 ns in ``func``, which the trial top's
sign-off refuses (``sdc``: a port's maximum delay must be above 0), so the
budget is that difference or half the period, whichever is more. The port
comparison of ``make check-views`` no longer moves the reset pins by their
capture latency:

::

    shift   slow_1p08V_125C   998     -1.0     +7.5 presetn                -13.7 apb_paddr[3]          -7.0 apb_prdata[22]         +5.4 apb_prdata[22]
    budgets in place of the project's latency-free bounds, package less project slack in ps:
      func slow_1p08V_125C: rst_n max -4034.1
      func fast_1p32V_m40C: presetn max -224.3
      shift fast_1p32V_m40C: rst_n max -322.2
    every port check within tolerance

The package's budgets are stricter than the project's bounds at every mode and
corner, by 224 ps (``presetn``, fast) to 4.03 ns (``rst_n`` in ``func``, whose
budget is half the period). The models now agree with the block on ``rst_n``
within 0.4 ps and on ``presetn`` within 7.5 ps.

The virtual clocks that a top timed through the models needs are now files of
the package, ``sdc/model_MODE_CORNER.sdc``, written by ``flow/model_clocks.tcl``
from the routed netlist, the package's constraints and the sign-off parasitics.
The trial top's own derivation read the kit's cell Liberty, while sign-off and
the models read the flow platform's copy, and gave arrivals up to 25 ps
earlier:

==============  ======================  ======================
clock, corner   trial top's derivation  package (as sign-off)
==============  ======================  ======================
clk_base slow   2.394 / 2.695 ns        2.418 / 2.673 ns
pclk slow       0.497 / 0.564 ns        0.504 / 0.557 ns
clk_base fast   1.047 / 1.190 ns        1.064 / 1.176 ns
==============  ======================  ======================

Trial top
---------

The trial top sources the package's clock files and gives its reset ports the
package's budgets. Its sign-off first failed ``sdc`` twice: the reset delays had
no ``-min``, and the configuration gave the reset ports no ``input_ns``. Both
are mended. Flat timing across both levels now reads the trial top's sign-off
parasitics at the corner it times, and the cells' Liberty from the platform:

::

    mode   corner side      model     flat    diff  all flat  most optimistic ports                                most pessimistic port
    func   slow   setup     1.322    1.300  +0.022     0.608  +0.026 apb_pwdata[7], +0.026 apb_pwdata[6]           -0.188 link3_tx_data[30]
    func   fast   hold      0.143    0.172  -0.029     0.098  +0.003 apb_prdata[6], +0.003 apb_prdata[5]           -0.066 link3_tx_data[8]
    FLAT PASS

In run 018 the most optimistic ports were ``rst_n`` at +2.396 ns and
``presetn`` at +0.471 ns. The most pessimistic are outputs: a virtual clock
captures a setup check at its early arrival, while the block's constraints
capture at the reference register's late one.
