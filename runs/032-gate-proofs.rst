032 A proof for each clock gate
===============================

The proof of the gated RTL against the RTL before the gates (f947f7c) ended
undecided after 1,800 s with 3,281 registers unknown (run 027), and the port
traces of twelve bench runs stood in. ``make gate-proofs`` now proves each of
the 149 gates on its own unit.

Method
------

Each unit is elaborated alone (the four framers once for each ``LINK``), with
a stand-in for ``cetu_clock_gate`` that passes the clock and keeps the enable
visible, and a stand-in SRAM that returns free data. One model per gate then
runs in sby with Yices, three at a time, by k-induction to a depth of 12 from
reset. The gates are of two kinds:

======  =====  =================================================================
kind    gates  what is proved
======  =====  =================================================================
hold    53     the registers' own next-state logic keeps a hold path: with this
               gate passed through and every other gate of the unit clocking
               its group only while its enable is high, each register of the
               group keeps its value in every cycle whose enable is low
load    92     the registers take their data on every edge (``entry_q <= rec``)
               and the gate is their only load condition: the enable equals the
               load condition of the RTL before the gates, as the property file
               states it
both    4      the deframers' header groups, whose ``init_offset`` is of the
               first kind and ``start_field`` of the second
======  =====  =================================================================

79 of the load gates (capture queue and framer entries, register banks and the
link queue read registers) have been in the RTL since its first version, and
release 1.2 added the other 70.

Two assumptions are made on unit inputs. A pop comes only with ``may_pop``,
which the link queue assumes and the merge proves as an assertion. ``scan_en``
is low, which comes from the block's pin and holds in functional mode. Reset
is low in the first cycle and free after it. A cover run per unit shows that
every enable can go low after reset (by step 8 in the link queue, step 7 in
the framer, step 1 elsewhere), so that no assumption makes a proof hold
trivially. No strengthening invariant was needed.

Results
-------

``make gate-proofs`` at three threads, from an empty folder: 149 of 149 gates
proved, 62 to 66 s of wall time, each proof at most 1 s of solver time. The
summary lists every gate instance with its kind and depth, and fails on a gate
that is not proved unless ``signoff/pending`` names it, and on a status that
it cannot read.

``make gate-proofs-check`` plants two enables that miss a load, and each fails
its proof with a trace from reset:

===============================  =============================  ======  ======
case                             gate                           kind    step
===============================  =============================  ======  ======
head enable without its refill   ``g_link[0..3].u_queue.``      hold    2
                                 ``u_gate_head``
horizon enable without the       ``u_horizon.g_peer[0].u_gate`` load    1
commit term
===============================  =============================  ======  ======

At a depth of 4, a fault that needs a full queue showed only as undecided.
With the depth at 12, dropping the pop assumption or passing the framer entry
gates through each gives a counterexample at step 8.

Both targets run in continuous integration (about a minute).

Not covered
-----------

The hold proofs check the gated RTL's own next-state logic, which matches the
RTL before the gates only by reading: the one rewritten condition,
``bound_sent``, now loads on ``run && bound_start``, and ``bound_start``
already requires the idle state. The load conditions of the earlier RTL are
typed into the property files, and the load check holds the enable to them in
one cycle. Removing the gates one at a time is proved to change nothing, and
the step from there to equivalence of the whole design is argued, not proved,
so ``make equiv-gating`` stays undecided and in ``signoff/pending``, and the
port traces still run. The RTL's own assertions are not read by the
elaborator, the SRAM stand-in returns free data, and the asynchronous resets
are modelled at clock granularity.
