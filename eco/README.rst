Functional ECOs
===============

No functional ECO is open. A change that is asked for as an ECO after the
freeze leaves the RTL and the flow scripts as they are, so that ``make``
still rebuilds the frozen database. The RTL or test change then stands here
as a patch that the Makefile applies to a copy of the sources, the edit of
the routed database is a script of its own, and the ECO gets a sign-off
configuration of its own with the same limits, a ``[frozen]`` table naming
the routed start database, and its own targets.

The timing ECO that ends every layout run (``flow/eco.tcl``) is a stage of
the flow, not a change of function, and lives with the other stages.
