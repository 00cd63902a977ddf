Run 17: release 1.3, spare cells on release 1.2
==============================================

Release 1.3 adds spare cells to the final layout of release 1.2. ``scripts/spare_plan.py`` plans the clusters
from release 1.2's final DEF, a survey of its clock leaves on sign-off's extraction (``flow/spare_leaves.tcl``)
and its chain file. ``flow/spare_cells.tcl`` applies the plan and routes it, and ``flow/spare_cells_repair.tcl``
pads hold on sign-off's extraction of that and writes the final design. Runs 17a to 17e are the equivalence
attempts on the final netlists (``runs.csv``), run 17f is the development of the stage on run 16's build, and run
17g is the release run from a fresh clone.

Estimate
--------

The estimate was counted by the plan script from release 1.2's final layout before the release run, and the
goals of ``signoff/fbrx_align_spare_cells.toml`` are set from it:

======================  ===================================================================  ==========
figure                  how it is counted                                                    estimate
======================  ===================================================================  ==========
clusters                98 squares whose logic covers 5% of their rows, 10 more for cells     108
                        out of reach (channels between the capture SRAMs, the strips west
                        of and above the capture stack)
spare flops             clusters with a qualifying leaf gate within 18 um of the anchor,      83
                        after a shift of up to 30 um
cells                   108 x 13 + 83                                                         1,487
cell area               108 x 123.4 + 83 x 63.5 um2, 2.5% of release 1.2's 737,626 um2        18,596 um2
utilization             core rows                                                             54.1%
nets                    108 tie-low, 83 tie-high, 83 new and 83 cut scan hops, 83 clock       523
                        leaves, 83 scan-enable nets
hold pads               one for each new scan hop that starts under 0.11 ns, at most          166
neighbours              nets of release 1.2 that the router moves, about                      50
======================  ===================================================================  ==========

So at most 1,653 cells are added (1,487 spares and 166 pads) and about 750 nets are routed again (523, the 50
neighbours and two for each pad), and the goals allow 1,653 cells and 1,500 nets. Fill is not counted by the
frozen check.

Run 17f: development
--------------------

The stage was developed on run 16's build, which holds release 1.2's final database. What failed on the way:

* The first stage stopped where it set each cell's orientation, since the database takes ``R0`` and ``MX`` and the
  plan gave the DEF's ``N`` and ``FS``. The stage now maps them.
* Its check that only fillers under the new cells had gone then failed on the counts: 5,475 fillers were taken
  out, and 5,168 names of release 1.2 were missing afterwards, because the refill gave 307 new fillers names
  that had been taken out. The stage now fails only on a missing cell that it did not take out itself.
* Sign-off's frozen check of the routed first stage then failed its logic item: ``80 changes:
  u_capture.cap_data[1] (its cell or an input differs), ...``. These are the flops behind the 83 spare flops in
  their chains (three spare flops follow another spare flop). A spare flop put at a chain's end instead, ahead of
  the ``scan_out`` gate, was tried on a copy of release 1.2's DEF and failed the same item on ``scan_out[0] (its
  logic differs from spare_x00_y00_sdfrbpq_1_0.Q on)``. The item has no functional-mode hold of ``scan_en`` and no
  exception for one item alone, and the plan puts every spare flop on a chain, so it stays open as a tool row of
  ``signoff/pending``, and ``scripts/check_spare_splice.py`` stands in for it.

The whole sign-off of the stage's final layout then passed every check but that item and the record, which did
not exist yet (37 min on ten threads). The first stage took 40 s with 10 s of detailed routing, and the repair
stage 50 s:

.. code-block:: text

   Spare cells: 108 clusters, 1487 cells, 83 flops
   Spare cells: 515 nets routed again
   Spare cells on the router's extraction: setup 0.577 ns, hold 0.061 ns
   Spare repair: 83 spare flops, 712 endpoints
   Spare repair before: endpoints of the change at worst setup 0.860599 ns, hold 0.064607 ns
   Spare repair round 1: 10 hold pads
   Spare repair: no antenna violation left after 0 rounds of repair
   Spare repair after, on the router's extraction: endpoints of the change at worst setup 0.871546 ns, hold 0.113647 ns

Run 17g: the release run
------------------------

A fresh clone of commit ``b23cccd``, with ``build/`` linked to an empty folder outside the checkout, ran
``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` (3 h 5 min, exit 2 from the equivalence step only). It built releases 1.1 and 1.2 as run 16
did, with the same figures, so their records stand:

.. code-block:: text

   SIGNOFF PASS fbrx_align: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbrx_align_capture_length: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check had nothing to compare in those two runs, since the locked files were not yet in place for the
clone. On the same build afterwards, ``signoff run --only lock`` passed on both configurations (2 of 2 and 1 of 1
items).

The spare stage made the same plan and the same final DEF as run 17f, byte for byte, and its whole sign-off gave:

.. code-block:: text

   OPEN  frozen       7 of 8 items passed, 832 s
           fail logic: 80 changes: u_capture.cap_data[1] (its cell or an input differs), ...
   PASS  goals        15 of 15 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fbrx_align_spare_cells (not signed off): 29 passed; open: frozen; not applicable: rebuilt,
   levels, faults, record

Every other check passed, DRC and LVS among them (46 min on ten threads). With the release bars on the same build:

.. code-block:: text

   signoff run signoff/fbrx_align_spare_cells.toml --release
   FAIL  frozen       7 of 8 items passed, 843 s
           fail logic: 80 changes: u_capture.cap_data[1] (its cell or an input differs), ...
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL fbrx_align_spare_cells (not signed off): 30 passed; failed: frozen; not applicable: rebuilt,
   levels, faults

The release bars admit no open item, so the logic item fails there, and release 1.3 is not signed off.

Frozen check and estimate
-------------------------

==========================  =============  ===========  ======================================================
figure                      estimate       run 17g      note
==========================  =============  ===========  ======================================================
clusters                    108            108          98 squares, 10 for cells out of reach
spare flops                 83             83           each on a leaf at 29 fF or less
cells added                 at most 1,653  1,472        1,487 spares and 10 pads placed; the 25 unconnected
                                                        tie-high cells are not counted by the check
cells moved / removed       0 / 0          0 / 0
nets rerouted               about 750      818          515 by the first stage, 20 by the repair, the rest
                                                        neighbours that the router moved
hold pads                   up to 166      10           on the new scan hops under 0.11 ns
antenna diodes              not estimated  0
ports, pins, pin order,     no change      0 changes    83 new clock sinks excepted
outline, placement, clock
tree
logic                       no change      80 changes   the chain splices, open as a tool row
==========================  =============  ===========  ======================================================

Before and after
----------------

========================================  ========================  ========================
figure                                    release 1.2 (run 16)      release 1.3 (run 17g)
========================================  ========================  ========================
func setup slow / hold fast (ns)          +0.542 / +0.087           +0.542 / +0.087
shift setup slow / hold fast (ns)         +5.448 / +0.103           +5.448 / +0.103
capture setup slow / hold fast (ns)       +1.276 / +0.103           +1.273 / +0.103
clk insertion / skew slow (ns)            2.212 / 0.477             2.214 / 0.478
hold buffers                              5.27%                     5.16%
func power, drop VDD / VSS                56.48 mW, 0.662 / 0.641%  56.77 mW, 0.665 / 0.644%
shift power, drop VDD / VSS               35.95 mW, 0.411 / 0.402%  36.49 mW, 0.416 / 0.408%
cells placed, cell area                   49,644, 737,626 um2       51,141, 756,367 um2
scan flops, chains, shares                4,464, 371-375            4,547, 373-384, 34.2/33.5/32.2%
========================================  ========================  ========================

Own checks on release 1.3's layout (``make spare-finish``): the shift variant (power and drop), the scan check
(373 to 384 flops, shares 34.2/33.5/32.2%), the shift-hold proof, the scan shift simulation through every chain,
clock insertion and skew at every corner (2.214/0.478 ns at slow), hold buffers (5.16%), outline (54.1%), supply
taps, the four-state reset check of the patched copy, the spare check (worst cell 147.78 um from a spare gate,
worst flop 16.80 um from its clock gate) and its two planted faults, and the splice check and its planted fault all
pass. The equivalence checker ends without an answer on the final netlist (exit 2, the 83 spare flops without
partner), so ``make spare-equiv`` and ``make signoff`` fail. Release 1.2's part (``make eco-finish``) proves its
final netlist in 5 s and finds the planted gate, and runs the patched bench in the four-state simulator, every
run passing; release 1.1's proves its final netlist in 3 s.

::

   PASS spares 108 clusters, 1487 cells, worst cell 147.78 um, worst flop 16.80 um, reach 160 um to a gate and 20 um to a clock gate
   PASS check_spares caught: cluster x04_y02.0 (13 cells) taken out, leaving 219 functional cells such as _65999_ out of reach
   PASS spare_splice: every cell of the start keeps its cell and its drivers, apart from 80 chain splices
   PASS check_spare_splice caught: FAIL spare_splice: 1 differences that are no spare, pad or chain splice

What went unchecked
-------------------

* The frozen check's logic item is open; the splice check stands in for it and compares drivers through the new
  hold pads only, so a buffer inserted elsewhere would count as a change there.
* Release 1.3's final netlist is not proved by the equivalence checker (``signoff/pending``).
* The spare check does not check that a cluster's cells sit in the square that their names give, nor the chain
  splice itself, which the scan check and the shift simulation cover.
* No metal-only fix was tried on the spare cells. The patch-wire delay of 0.12 ns for 160 um is the plan's
  estimate.
* ``signoff run --release`` was run on release 1.3's configuration only. Releases 1.1 and 1.2 were signed off with
  their records, as in run 16.
