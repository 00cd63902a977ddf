=========================
fbrx_align release 1.5
=========================

Release 1.5 adds CTRL[5] ADAPT_HOLD, which freezes the delay, gain and tap loops for a capture armed while it is
set, so that every pair of that capture is formed with one alignment state and software can read that state back
after CAPTURE_DONE (*fbrx_align specification*, Release 1.5: adaptation hold for captures, and *fbrx_align
interface*, Adaptation hold). It was planned as a metal-only change of release 1.4's final layout, made with
release 1.4's spare cells.

**Release 1.5 is not signed off, and it has no layout.** The function is complete in the patched RTL, the model,
the vector cases and the bench. The layout stage stopped at its first step, the flop choice. The new bit must load
on every CTRL write, so its flop must sit on a leaf of the CTRL gate, the core response gate or the core handshake
gate of ``lite_slave``. None of release 1.4's 102 spare flops does, and the plan forbids moving a spare flop's CLK,
since that changes the clock tree (*Design review*, row 35, and ``runs/r20_release_1_5_flop_choice.rst``). No cell
or wire of release 1.4 was touched.

Releases 1.1, 1.2 and 1.4 are unchanged: ``rtl/``, ``eco/capture_length/``, their scripts, configurations and
records stay as they were, and ``make`` builds them as before. Release 1.4 stays the newest signed-off release.


What changed from 1.4
=====================

* ``eco/adapt_hold/`` patches a further copy of the tree after ``eco/capture_length/``. In ``lite_slave`` the bit is
  one more flop of the CTRL register. The hold gates the three adapt enables only on their way to the loops, so a
  CTRL read returns the written bits at all times. ``delay_loop`` takes the held arm as a fifth hold-off load of
  20 + TAPS.
* The model takes mid-run register writes and reads from a case's ``events.txt`` and checks every held capture's
  state from the arm to the acknowledge. Two vector cases, ``hold_capture`` and ``hold_series``, cover a held arm
  with ADAPT_HOLD set before and in the arming write, a continuous series, the hold set while armed and cleared
  mid-capture, writes of DELAY, GAIN and EQ_COEF_1 during a hold, and a RUN pause.
* The bench replays both cases with every access in its exact core cycle, and checks the resets and the CTRL read
  during a hold. It also arms by a write with strobes 0010 with and without ADAPT_HOLD set. The bench accepts a
  list in ``+test``, so release 1.2's run and the two new tests share one run and the configuration keeps its 12
  bench runs.
* ``signoff/fbrx_align_adapt_hold.toml``: frozen from release 1.4's final layout with ports, pins, pin order,
  outline, placement, base layers and clock tree kept and no exceptions, and the goals of a metal-only change.
* ``scripts/hold_flop.py`` (the flop choice) and ``scripts/check_clock_wiring.py`` (every clock net's wiring
  against release 1.4's), each with planted faults.
* ``make handoff`` is kept for release 1.5, and ``make handoff-1.4`` writes release 1.4's views into
  ``build/handoff-1.4``.


Results
=======

Run 20a is the flop query on release 1.4's final layout (run 19d), and run 20b is every step of release 1.5 that
needs no layout, on the same build (``runs/r20_release_1_5_flop_choice.rst``). Run 20c, ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of ``e71a396``, rebuilt releases 1.1, 1.2 and 1.4 with ``SIGNOFF PASS``
(29, 30 and 30 passed), their records unchanged and release 1.4's final DEF byte for byte run 19d's, and stopped at
release 1.5's flop choice. Run 20d ran release 1.5's part of ``make signoff`` on the final commit ``e6ba1de`` in the
same build: ``SIGNOFF OPEN fbrx_align_adapt_hold: 6 passed``, every own check and planted fault passing, and exit 2
from the flop choice alone.

=================================================  ==================================  ==================================
item                                               target                              result
=================================================  ==================================  ==================================
spare flop on a leaf open in every CTRL write      one                                 none of 102: the stage stops
bench through the sign-off command                 every run passes                    16 of 16 items pass, 12 runs
four-state bench of the patched copy               every run passes                    14 of 14 runs pass
coverage                                           as the locked limits                99.72% of lines, 99.65% of
                                                                                       branches
mutants                                            as the locked limits                30 of 30 and 20 of 20 caught
synthesized netlist against the patched RTL        proved                              proved in 27 s
synthesis of the patched copy                      about release 1.2's                 38,717 cells, 4,465 registers
model's held-state assertion, planted fault        the model stops                     stops at cycle 1136
bench without the ``capture_done`` pulse in the    ``adapt_hold`` fails                fails, first at cycle 1250
hold
sign-off of ``fbrx_align_adapt_hold``              SIGNOFF PASS                        SIGNOFF OPEN: 6 passed, every
                                                                                       layout check open
frozen, goals, slack, power and drop, scan         as the configuration and plan       not measured, no layout
=================================================  ==================================  ==================================

The equivalence checker proved the synthesized netlist of the patched copy equal to the patched RTL. The model's
two new cases take 95 register accesses in exact core cycles, and the bench matches every read, every pair of the
stream and the final registers.


Open items
==========

* Release 1.5 has no layout. A spare flop on a leaf of the CTRL, core response or core handshake gate needs a new
  base-layer revision, and the next spare plan should keep such a leaf for registers that load on bus writes.
* The metal-only stage is written only up to the flop choice. The connection, routing, splice, repair and GDS steps
  of the plan are not written, since no release has a flop that they could use, and neither is the equivalence job
  with the used flop paired to ADAPT_HOLD.
* Every layout check of the release 1.5 configuration, its goals and its record stand in ``signoff/pending`` with
  that cause.
* Release 1.4's open items remain (release 1.4 notes, Open items).
