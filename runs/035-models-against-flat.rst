035 The pclk tree, and the models against flat timing
=====================================================

Run 028's flat timing of the trial top read the block's models up to 26.8 ps
optimistic at the slow corner (12.8 ps at the fast one), on the setup of the
APB inputs, against the specification's tolerance of 10 ps. ``make
trial-top-flat`` failed only on negative slack, so it passed. The clock report
covered ``clk_base`` alone.

The pclk tree
-------------

The clock report now has a section per clock. On the layout of release 1.2,
with its sign-off parasitics:

======  ==========================  ================  ==================
corner  insertion min / mean / max  skew, 90 sinks    skew, 79 APB port
                                                      registers
======  ==========================  ================  ==================
slow    0.471 / 0.477 / 0.481 ns    9.8 ps            9.5 ps
fast    0.200 / 0.207 / 0.210 ns    9.8 ps            9.5 ps
======  ==========================  ================  ==================

The tree has 3 levels of 17 ``buf_16`` buffers, no clock gate and 2.6 mm of
wire. A constraints file without ``pclk`` and a table without its section are
refused (``make clock-report-check``).

Cause of the optimism
---------------------

``apb_pwdata[29]`` at the slow corner, both ways, from
``report_checks -format full_clock_expanded``:

==========================================  ===========  =========
step                                        models (ns)  flat (ns)
==========================================  ===========  =========
launch clock at the reference register      0.5011       0.5238
input delay and the top's port buffer       8.1407       8.1409
data inside the block                       in the arc   0.3478
capture clock                               20.0641      20.4744
setup                                       0.2837       0.3499
slack                                       10.9387      10.9119
==========================================  ===========  =========

The virtual clock's latency (0.5011 ns) was measured on the block alone, with
the package constraints' ``sg13g2_buf_4`` driving the block's clock pin. In the
top the pin is reached through the top's own port and wire, 17.6 ps later, and
the slower edge there adds 5.1 ps in the block's first clock buffer. The
capture side follows the real clock both ways, so only the launch misses it.
The other 4.1 ps are the model's own setup arc, as ``make check-views`` also
shows (+6.1 ps on this pin). Every input read the same offset for its clock,
and every output's hold read pessimistic by it.

The models themselves were right. A model written without derates differs
from the package's in all 476 setup and 476 hold tables, by up to 193 ps, and
in none of its 520 delay and transition tables, so the writer folds the
derates into the checks and leaves the delay arcs for the top to derate.

Fix
---

``flow/model_clocks.tcl`` now writes each virtual clock's latency from the
block's clock pin, plus ``cetu_clock_pin(CLOCK)``, the top's own early and
late arrival at that pin, which the top must set before it sources the file
(the file stops with an error otherwise). The trial top extracts its routed
layout as sign-off does (nominal at typ, capacitance times 1.12 at slow and
0.88 at fast) and measures the arrivals into the file its constraints source.
The router's own extraction reads about 4% more capacitance than sign-off's,
so this step runs in OpenROAD. ``flat_compare.py`` now fails when a port's
model slack lies more than 10 ps above flat timing, and a result 15 ps
optimistic is refused (``make trial-top-flat-check``).

======  ===================  ===================
corner  ``clk_base`` at pin  ``pclk`` at pin
        (early / late, ns)   (early / late, ns)
======  ===================  ===================
slow    0.0689 / 0.0761      0.0641 / 0.0709
typ     0.0424 / 0.0469      0.0397 / 0.0439
fast    0.0271 / 0.0300      0.0255 / 0.0282
======  ===================  ===================

Worst model slack above flat, in ps:

===========  ===============  ===============  ===========================
mode         before, setup /  after, setup /   after, trial top with the
corner       hold             hold             ``scan_en`` buffer
===========  ===============  ===============  ===========================
func slow    +26.8 / +3.8     +9.1 / -8.2      +9.2 / -8.2
func fast    +12.8 / +3.7     +3.2 / -3.3      +3.2 / -3.3
shift slow   +26.8 / +3.8     +9.1 / -4.9      +9.2 / -4.8
shift fast   +12.8 / +3.7     +3.2 / -0.8      +3.2 / -0.8
===========  ===============  ===============  ===========================

The last column is a trial top placed again with its ``scan_en`` buffer and
timed with this extraction, not a sign-off run. In shift, hold between the two
shift clocks is not checked at the trial top, as in the block's own
constraints, and ``scan_en`` then reads +0.101 ns of hold by the models and
+0.105 ns flat at the slow corner (-1.252 ns by the models before).

What stays open
---------------

The margin is 0.9 ps. The slower edge at the block's first clock buffer
(about 5 ps) and the model's setup arc (about 4 ps) cannot be corrected from
the package, and a top with a longer clock wire to the block's pins would read
more. The place, route and finish stages of the trial top see zero arrivals,
since the layout they build is what the arrivals are measured on, so their
output hold reads optimistic by up to 77 ps. Sign-off and flat timing use the
measured arrivals. The typical corner is not compared flat.
