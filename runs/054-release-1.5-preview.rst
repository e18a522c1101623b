054 Release 1.5 preview sign-off
================================

Release 1.5's RTL, with the flow of runs 052 and 053, was signed off in a
copy of the work tree ahead of its bench (``make signoff THREADS=8`` on the
layout of run 053, which was built at four threads). The bench and every step
that runs it failed, since that copy still held release 1.4's bench, which
reads the old ``ID``. The layout checks passed: DRC 0 markers, LVS clean,
antenna, routing, grid, equivalence of the routed netlist, crossings, setup
+0.519 ns and hold +0.093 ns.

Two own checks failed on the layout.

* ``check-revision``: the net of revision bit 1 climbed to Metal3 and Via2 for
  1.4 um, just above the Metal3 blockage of the pair. The two pins stand 1.9
  um apart in one row, and the tie cell's other Metal1 shapes lie between its
  output and the sink, so the router found no path on Metal1. A 20 um
  blockage margin in place of 6 um left 236 router violations. With the cell
  that drives each bit mirrored to face its sink (commit 8078418), both nets
  run on Metal1, Via1 and Metal2 (setup +0.622 ns, hold +0.100 ns,
  ``check-views`` +8.7 ps, flat timing +8.8 ps). The rehearsal's move of each
  bit to the other cell of its pair then leaves 3 router markers (Metal2
  spacing) beside the pair, with both cells mirrored as well.
* ``equiv-gating``: the miter's front end refused the framer, which read
  ``frame_state`` ahead of its declaration. Commit f115bbe declares it
  earlier, and synthesis gives the same netlist.

::

    FAIL u_regs.u_metal_revision_1: net u_regs.u_metal_revision_1.value uses Metal3, Via2_YX, only Metal1, Via1 and Metal2 allowed
    ok   u_regs.u_metal_revision_1: u_tie_low drives u_regs.u_metal_revision_1.value to 1 loads in the register unit, 2.9 um away, on Metal1, Metal2 and Via1_XY
    revision-rehearsal: metal revision 3, router FAIL, splice pass, masks pass, equiv pass, revision pass

The bench for the clean-start rule was not finished. On the changed reference
model three runs still fail (``crc``, ``realign`` and ``regs``). The
``realign`` failure, a record expected after a re-initialization that the
design never sent, points to a cost of the rule that the specification did
not weigh, which is reasoned here and not yet confirmed: after every
re-initialization the first record waits for the whole grant of 256 credits,
about 260 cycles, and at ``CAPTURE_DEPTH`` 1 the edges captured in that time
fill the framer buffer and then the capture queues, which drop them with
``OVERFLOW`` set. Release 1.5 therefore was not built from a clean checkout,
and main keeps release 1.4's RTL, benches and flow. The rule needs a form
that does not wait after a re-initialization whose previous stay lost no
frame, before its bench is completed.
