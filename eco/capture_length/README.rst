Release 1.2: capture length
===========================

These patches turn release 1.1's tree into release 1.2's design: ``rtl.patch`` adds CAPTURE_LENGTH to
``lite_slave`` and the length copy, the last-pair compare and the index restart to ``capture_ctrl``;
``tb.patch``, ``model.patch``, ``tests.patch`` and ``design.patch`` add the ``capture_length`` bench run, the
model's capture length and the ``short_captures`` vector case. ``make eco-tree`` applies them with ``patch -p1``
to a copy of ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and ``design.json`` below the build folder, and
``scripts/eco_design.py`` writes the copy's description for synthesis, simulation and sign-off. The tree itself
keeps release 1.1 as it was frozen. The layout change is ``flow/eco_capture_length.tcl`` and
``flow/eco_capture_length_repair.tcl``, on release 1.1's final design (*fbrx_align specification*, Release 1.2:
capture length).
