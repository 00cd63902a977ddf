Run 20: release 1.5, the adaptation hold, and the flop choice that stops its layout
=====================================================================================

Release 1.5 adds CTRL[5] ADAPT_HOLD, which freezes the delay, gain and tap loops for a capture armed while it is
set, as a metal-only change of release 1.4's final layout (*fbrx_align specification*, Release 1.5: adaptation
hold for captures). The function is complete in the patched RTL, the model and the bench. The layout stage stopped
at its first step: release 1.4 has no spare flop on a leaf that opens on every CTRL write, and the plan forbids
moving a spare flop's CLK. No cell or wire of release 1.4 was touched, and release 1.5 has no layout.

Run 20a is the flop query on run 19d's final layout. Run 20b is the patched tree's own checks and the release 1.5
configuration's sign-off without a layout, on the same build. Run 20c is ``make signoff`` from a fresh clone, and run
20d release 1.5's part of it on the final commit.

Estimate
--------

Written before the stage ran, from the plan's logic and release 1.4's clusters around ``lite_slave``:

=============================  ==========================================================  ===========
figure                         how it is counted                                           estimate
=============================  ==========================================================  ===========
spare flop                     one, on a leaf of the CTRL, core response or core           1
                               handshake gate
spare gates                    ``hold`` about 5, ``arm_hold`` 2, hold-off load 1 or 2,     about 30
                               three enable branches 6, read-back of bit 5 about 10,
                               the ``mux2_1`` where the leaf is not the CTRL gate's
hold pads                      both new scan hops, a ``buf_4`` or an ``inv_2`` pair each   up to 4
setup buffers                  a cluster's ``buf_4`` on each touched path under 0.65 ns    up to 4
touched nets                   about 35 new nets of spare outputs and pads, about 30       about 65
                               design and tie nets that gain or lose a pin
nets rerouted                  touched nets and up to 15 neighbours                        about 80
=============================  ==========================================================  ===========

The configuration's goal for nets rerouted is twice the estimate, 160.

Flop choice (run 20a)
---------------------

``make hold-flop`` ran ``scripts/hold_flop.py`` on run 19d's final DEF and release 1.4's spare list, which it builds
from that DEF and the chain file. The query traces each spare flop's CLK to its clock gate and that gate's enable,
and checks them against the list. The list and the layout agree for all 102 flops. The two flops in ``lite_slave``
and the verdict:

.. code-block:: text

   spare_x07_y08_sdfrbpq_1_0  u_lite.u_command_gate.u_cell_leaf14  _35819_  327.12  no, enable accept is 0 in the cycle that performs the write
   spare_x08_y08_sdfrbpq_1_0  u_lite.u_command_gate.u_cell_leaf5   _35819_  256.68  no, enable accept is 0 in the cycle that performs the write
   STOP no spare flop sits on a qualifying leaf: 102 spare flops, 58 on RUN-enabled leaves, 44 on other gates,
        none of u_lite.u_core_control_gate, u_lite.u_core_response_gate, u_lite.u_ctrl_gate

The 42 other flops on gates without RUN sit on leaves of ``u_capture``, ``u_lms``, ``u_delay_loop`` and
``u_ref_delay_line``, 131 to 2,085 um from the CTRL register. None of their gates opens on a CTRL write. The
nearest qualifying leaves lie 24 um (``u_core_response_gate``), 47 um (``u_core_control_gate``) and 272 um
(``u_ctrl_gate``) from ``spare_x08_y08_sdfrbpq_1_0``, but reaching any of them would move that flop's CLK, which
changes the clock tree and is not allowed. The stage therefore stopped, as the plan requires, and ``make signoff``
fails at ``hold-layout``.

The cause lies in release 1.4's plan, which gave each cluster's flop a leaf by slack, load and clock arrival,
preferred RUN-enabled leaves, and kept no leaf for a register that loads on bus writes. The leaf survey of run 19d
shows why each qualifying gate was passed over:

.. code-block:: text

   gate                                 loads  load_fF  setup_ns  hold_ns
   u_lite.u_ctrl_gate.u_cell                5    23.72    1.232    0.106   under the plan's hold floor of 0.12 ns
   u_lite.u_core_control_gate.u_cell        5    28.28    2.057    0.159   above the floors, not taken
   u_lite.u_core_response_gate (11 leaves)  1-5   3-26    2.11-2.83 0.118-0.198  10 above the floors, none taken

The two clusters near ``lite_slave`` gave their flops to the command gate's leaves, which came first in the plan's
order. A later base-layer revision that wants this fix has to place a spare flop on one of the three gates' leaves
first.

The query's own faults (``make hold-flop-fault``): a flop whose CLK is moved onto the CTRL gate's leaf in a copy
of the DEF and list is chosen with ``mux no``, one moved onto the core response gate's leaf with ``mux yes``, and a
list that disagrees with the layout or is cut short is refused with exit 2.

What ran on the patched tree (run 20b)
--------------------------------------

Run 20b built the patched tree of ``a1ce4f0`` in a build folder whose layouts are run 19d's, and ran every step of
release 1.5 that needs no layout:

=================================================  ==================================================================
step                                               result
=================================================  ==================================================================
synthesis of the patched copy (``hold-synth``)     38,717 cells, 4,465 registers (release 1.2: 4,464), 14 s
synthesized netlist against the patched RTL        proved in 27 s
four-state bench (``hold-sim``)                    14 of 14 runs pass, ``adapt_hold`` 1.0 s, ``hold_resets`` 0.7 s
model self-test and every case rewritten           pass, the six earlier cases unchanged
(``hold-model``)
planted faults (``hold-sim-fault``,                ``adapt_hold`` fails on the RTL without the ``capture_done``
``hold-model-fault``)                              pulse in the hold (first error at cycle 1250, a DELAY read of
                                                   0x13f71f for 0x13f71c), and the model stops (``cycle 1136: W
                                                   changed in the capture held since cycle 600``)
four-state reset check (``hold-xcheck``)           XCHECK PASS
=================================================  ==================================================================

The whole sign-off of ``signoff/fbrx_align_adapt_hold.toml`` on the same build, with ``signoff/pending`` as
committed:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 355 s
   PASS  mutants      2 of 2 items passed, 481 s
   OPEN  gatesim      12 of 13 items passed, 374 s
   OPEN  frozen       0 of 1 items passed, 0 s
   SIGNOFF OPEN fbrx_align_adapt_hold (not signed off): 6 passed; open: gatesim, equiv, rtl, structure, ...

Coverage is 99.72% of lines and 99.65% of branches, and the mutants check caught 30 of 30 and 20 of 20 drawn
mutants. An earlier draw of the same check, before the bench had its strobe test, left one control mutant alive:
``'ctrl_write & cmd_wstrb[0]' stuck at 1, in the logic of u_lite.adapt_hold_next``. It differs only for a
CAPTURE_START written with strobes 0010, whose bit 5 then decides the hold in place of ADAPT_HOLD. ``hold_resets``
now arms that way with and without ADAPT_HOLD set, and that draw is caught. The gate-level runs of the synthesized
netlist pass, and only the final netlist's item is open. Every check that needs the layout is open under
``signoff/pending``.

The whole build (runs 20c and 20d)
----------------------------------

Run 20c is ``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` on a fresh clone of ``e71a396``, whose release
1.5 tree still lacked the bench patch. It rebuilt releases 1.1, 1.2 and 1.4 and ended after 8,465 s with exit 2:

.. code-block:: text

   SIGNOFF PASS fbrx_align: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbrx_align_capture_length: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fbrx_align_spare_cells: 30 passed; not applicable: rebuilt, levels, faults, record
   STOP no spare flop sits on a qualifying leaf: 102 spare flops, 58 on RUN-enabled leaves, 44 on other gates, ...
   signoff: the metal-only stage of release 1.5 stopped
   SIGNOFF FAIL fbrx_align_adapt_hold (not signed off): 3 passed; failed: bench, coverage, mutants, gatesim, record; ...

Release 1.4's final DEF and netlist are byte for byte run 19d's, its mean clock arrival reads 1.888189 and
1.889697 ns as before, and the records of releases 1.1, 1.2 and 1.4 are unchanged. Release 1.5's sign-off failed
its bench because that commit's patched tree still had release 1.2's bench (``registers`` expected CTRL 0x1E), and
its record check because ``--record`` wrote the configuration's first figures under a pending row. Both were
mended (``a1ce4f0``, ``e6ba1de``).

Run 20d pulled that clone to ``e6ba1de`` and ran ``make signoff-hold SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` on the
same build, which is release 1.5's part of ``make signoff``. It ended after 576 s with exit 2, from the flop choice
alone:

.. code-block:: text

   STOP no spare flop sits on a qualifying leaf: ...
   N/A   record       7 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fbrx_align_adapt_hold (not signed off): 6 passed; open: gatesim, equiv, rtl, structure, ...
   equivalence: proved in 30 s

Its four-state bench passed all 14 runs, the model's self-test and all eight cases passed, both planted hold faults
were caught, the reset check passed, and the flop query's (6), used spare's (9) and clock wiring's (5) fault runs
passed. The seven figures are committed in ``runs/signoff.csv``.

Run 20e, ``signoff run signoff/fbrx_align_spare_cells.toml --release`` on run 20c's build at ``3223a29``, gave
``SIGNOFF PASS fbrx_align_spare_cells: 31 passed`` with exit 0 in 2,281 s, so release 1.4 stays signed off with
release 1.5's commits in place.

Leaf delay constant of the spare plan
-------------------------------------

``LEAF_DELAY`` was fitted on the 102 leaves that took a spare flop in run 18f. For each leaf we take the added load
as the plan's ``leaf_fF`` after the spare minus the survey's ``load_fF`` before it (3.44 to 7.31 fF), and the shift
as the spare flop's clock arrival in run 18f minus the mean arrival of the leaf's flops on release 1.2's final
layout, both in capture mode at the slow corner. A least-squares line through the origin gives k = 4.35 ps/fF, the
value in the plan script. The residuals have a mean of +0.2 ps and a standard deviation of 3.4 ps (worst -9.7 ps),
and the added load accounts for only a third of the spread in the shift (r² 0.33 about the mean), so one leaf's
delay is known to a few picoseconds at best. With an intercept the best line is 3.21 ps/fF + 5.0 ps. The mean
shift of the leaves' own flops gives 4.37 ps/fF. The data are in ``runs/r18f_leaf_shifts.txt``, and
``scripts/fit_leaf_delay.py`` prints the fit and regenerates the table from the two arrival files, the leaf survey,
the plan and release 1.2's DEF. The arrival files came from a timing session outside the project's flow, so only
the table is kept, and the table alone redoes the fit.

What stays open
---------------

* Release 1.5 has no layout and is not signed off. Every layout check of its configuration stands in
  ``signoff/pending`` with that cause, and so do its goals and its record.
* The metal-only stage is written only up to the flop choice. Its connection, routing, splice, repair and GDS steps
  are specified in the plan but not written, since no release has a flop that they could use.
* The clock wiring check and the re-timing of the mean clock arrival have no release 1.5 layout to judge. The check
  passes release 1.4 against itself and fails on its planted faults.
* The equivalence job on a final netlist of release 1.5, with the used flop paired with ADAPT_HOLD by a written
  correspondence, cannot run.
* The bench's check of an arm without ADAPT_HOLD expects no hold-off at the arm. A step of ``D`` due in the arm
  cycle would load one and fail it. The bench's streams are fixed, and no step falls there.
* Release 1.5's layout picture, with the used spares and the patch nets, cannot be drawn, since no spare was
  used. The committed pictures stay release 1.4's (run 19d).
