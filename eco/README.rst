Metal-only changes
==================

Release 1.5 is built from the RTL and scripts in this tree, and no step of the
build reads the project's history. A later change of release 1.5 in the metal
layers alone keeps that RTL and those scripts as they are and carries its RTL
change as a patch in this folder, made with ``diff -u`` from the project's root
(``a/rtl/...`` and ``b/rtl/...``). Make applies every patch, in the order of
their names, to a copy of the RTL in its build folder, and a patch that does not
apply stops it. The copy is what equivalence and the port traces of the changed
layout are checked against, as the ECO of release 1.1 was.

Release 1.5 holds no patch here. ``make revision-rehearsal`` shows the way with
the smallest such change: ``tests/rehearsal/metal_revision_3.patch`` raises
``METAL_REVISION`` from 0 to 3 (``ID`` reads ``0xCE70_01F1``). The rehearsal
applies the patches of this folder and that one to a copy of the RTL, reads
``METAL_REVISION`` of the patched package, and joins each revision bit's loads
to the tie cell of its new value in a copy of the routed database. The changed
nets are routed on Metal1 and Metal2 with every other wire held, and the result
is checked five ways:

==========  ===========================================================
check       passes when
==========  ===========================================================
router      the router finds no marker on the changed nets or on the
            whole spliced layout
splice      new wiring on Metal1 and Metal2 is accepted, and a splice
            allowed Metal1 alone is refused
masks       ``[frozen]`` in ``signoff/rehearsal.toml`` keeps every cell,
            pin and mask from Via2 up, and fails a copy with a Via2 on a
            revision net
equiv       the rehearsed netlist is equivalent to the patched RTL and
            not to the RTL without the patches
revision    each revision pair drives its net from the cell that the
            patched package names, and an unrouted copy is refused
==========  ===========================================================
