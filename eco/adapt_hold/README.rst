Release 1.5: adaptation hold
============================

These patches turn release 1.2's tree into release 1.5's design. ``rtl.patch`` adds ADAPT_HOLD (CTRL[5]) and the
hold to ``lite_slave``, which gates the three adapt enables on their way to the loops only, and the held arm to the
hold-off load of ``delay_loop``. ``tb.patch``, ``model.patch``, ``tests.patch`` and ``design.patch`` add the
``adapt_hold`` and ``hold_resets`` bench runs, the model's hold and mid-run bus accesses, and the ``hold_capture``
and ``hold_series`` vector cases with their ``events.txt``. The ``registers`` run expects CTRL to read 0x3E after
the all-ones write, since bit 5 is now written as well.

``make hold-tree`` applies ``eco/capture_length/`` and then these patches with ``patch -p1`` to a copy of ``rtl/``,
``tb/``, ``model/``, ``tests/cases/`` and ``design.json`` below the build folder, and ``scripts/eco_design.py``
writes the copy's description. The layout change would be a metal-only stage on release 1.4's final design
(*fbrx_align specification*, Release 1.5: adaptation hold for captures). Its first step, ``make hold-flop``,
finds no spare flop that can hold the bit, so release 1.5 has no layout.
