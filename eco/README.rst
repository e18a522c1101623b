Functional ECOs
===============

A change that is asked for as an ECO after the freeze leaves the RTL, the
bench and the flow scripts as they are, so that ``make`` still rebuilds the
frozen database. The RTL and bench change stands here as a patch that the
Makefile applies to a copy of the sources, the edit of the routed database is
a script of its own, and the ECO has a sign-off configuration of its own with
the same limits, a ``[frozen]`` table naming the routed start database, and
its own targets.

The timing ECO that ends every layout run (``flow/eco.tcl``) is a stage of
the flow, not a change of function, and lives with the other stages.

Link enable interlock
---------------------

A ``CTRL.link_en`` bit set while its link's discard still runs takes effect
only once the discard has emptied the queue (the specification, Discard and
re-enable). The change adds no register.

======================  =======================================================
file                    contents
======================  =======================================================
``link_enable.patch``   the RTL, bench and reference model change, against the
                        frozen sources
``link_enable.tcl``     the edit of the routed block
``eco.mk``              the patched copy in ``build/eco/src``, its synthesis,
                        the edit, the final database, views and GDS, and the
                        sign-off run
======================  =======================================================

The edit starts from the frozen ``build/pnr/final.odb``. Each link gets three
gates that form its effective enable from the registers ``CTRL.link_en``,
``member``, ``head_valid`` and the merge's ``pending_q``, and every sink of
``CTRL.link_en`` but the register block's read mux and the scan inputs moves
to it. A repeater whose sinks are all moved moves whole, and one with sinks of
both kinds is repeated for the moved ones. Sixteen more gates put
``LINK_STATUS.waiting`` into bit 5 of the read data register, alongside its
old logic. Each new cell takes the sites of the run of decap cells nearest the
mean of the cells it joins, and the rest of those sites is filled again. Only
the nets that the new cells join, or that lost a sink, lose their wires and
are routed again.

``make eco-layout`` builds the changed block in ``build/eco/pnr`` and ``make
eco-signoff`` runs ``signoff/cetu_eco.toml``, whose synthesized netlist is the
patched RTL, so that equivalence proves the edit against it.
