=========================
fbrx_align release 1.3
=========================

Release 1.3 was not signed off. Its frozen check's logic item failed on the chain splices at the spare flops, and
its final netlist had no equivalence proof, because the equivalence checker refuses the spare flops. Release 1.4
replaces it (*fbrx_align specification*, Release 1.4: spare flops held in reset). These notes are kept as the
record of release 1.3, which stays buildable from its own commit (``b23cccd``), and what they say of ``make`` and
the hand-off holds at that commit.

Release 1.3 is release 1.2 with spare cells for a later metal-only fix. 108 clusters of spare gates, 83 of them
with a spare scan flop, sit on free sites of release 1.2's final layout, so that every functional cell lies within
160 um of a spare gate. No cell of release 1.2 moved, and its function is unchanged. The clock
tree gained the 83 spare flops as sinks and the scan chains gained them as links (*fbrx_align specification*,
Release 1.3: spare cells, and *fbrx_align integration notes*, Spare cells).

The RTL of ``rtl/`` stays frozen at commit ``d10be23``, ``eco/capture_length/`` and the scripts that build releases
1.1 and 1.2 are unchanged, and the locked limits are the same. ``make`` rebuilds releases 1.1 and 1.2 exactly. The
spare stage is a plan script and three layout scripts that apply the plan to release 1.2's final database.

Release 1.3 is built from commit ``b23cccd``. A fresh clone of that commit, with ``build/`` linked to an empty
folder outside the checkout, ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt releases 1.1 and 1.2 and
their sign-off as run 16 did, then planned and made the spare stage on release 1.2's final database, and ran the
whole sign-off of ``signoff/fbrx_align_spare_cells.toml``, the shift variants, the project's own checks on all three
final layouts, the equivalence checks and the three hand-offs (run 17g, recorded in ``runs/r17_release_1_3.rst``).
The same build then ran ``signoff run signoff/fbrx_align_spare_cells.toml --release`` with the release bars.

Release 1.3's sign-off gave ``SIGNOFF OPEN fbrx_align_spare_cells: 29 passed; open: frozen``, with the goals of 15
among the passes, and with the release bars ``SIGNOFF FAIL fbrx_align_spare_cells: 30 passed; failed:
frozen``, since the release bars admit no open item. The one open item is the frozen check's logic item,
which counts the chain splices at the spare flops as changes (Open items). The project's own checks pass on the
spare layout, except that the equivalence checker gives no answer on its final netlist.


What changed from 1.2
=====================

* 1,487 spare cells in 108 clusters: 83 ``sg13g2_sdfrbpq_1``, and in every cluster one ``sg13g2_mux2_1``, two
  ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, one ``sg13g2_xor2_1``,
  two ``sg13g2_inv_2``, one ``sg13g2_buf_4``, one ``sg13g2_tielo`` and one ``sg13g2_tiehi``, named
  ``spare_xNN_yNN_<cell>_<n>``. Gate inputs and flop D are on the cluster's tie-low, flop RESET_B on its tie-high.
* Each spare flop is clocked by a gated-clock leaf with a free slot, whose gate lies within 17 um of it, and sits in
  a chain between two flops of its leaf's group. The chains hold 373 to 384 flops, and the block 4,547 scan flops.
* 10 hold pads on the new scan hops. No antenna diode was needed.
* Ports, pins, the outline, the constraints and the port budgets are those of release 1.2.
* ``make handoff`` writes release 1.3's views into ``build/handoff``, with the spare list ``spare_cells.txt``.
  ``make handoff-1.2`` and ``make handoff-1.1`` write the earlier releases' views into ``build/handoff-1.2`` and
  ``build/handoff-1.1``.
* The final netlists of releases 1.1 and 1.2 are now proved against their synthesized netlists by the
  equivalence checker, and the patched bench of release 1.2 runs in the four-state simulator as well
  (``make eco-sim``, every run passes).


Targets of the spare stage
==========================

=================================================  ======================  ===================
target                                             limit                   run 17g
=================================================  ======================  ===================
cells moved / removed                              0 / 0                   0 / 0
cells added                                        at most 1,653           1,472
nets rerouted                                      at most 1,500           818
func setup at slow / hold at fast (ns)             +0.532 / +0.077         +0.542 / +0.087
shift setup at slow / hold at fast (ns)            +5.438 / +0.093         +5.448 / +0.103
capture setup at slow / hold at fast (ns)          +1.266 / +0.093         +1.273 / +0.103
clock skew (ns)                                    at most 0.6             0.423
every functional cell to a spare gate (um)         at most 160             147.8
every spare flop to its clock gate (um)            at most 20              16.8
=================================================  ======================  ===================

The limits of cells and nets come from the estimate (1,487 spares, up to 166 pads, about 750 nets), and the slack
limits are run 16's figures less 0.010 ns. Sign-off's goals check passes all 15. The frozen check counts 1,472
added cells, 25 fewer than the 1,487 spares and 10 pads that the stage placed: the tie-high cells of the 25 clusters
without a flop connect to no net, and the check counts only connected cells. The last two rows are the spare check
(``make final-spares``).


Figures
=======

Worst slack in ns, setup / hold, by the sign-off command. Release 1.2 is run 16, release 1.3 is run 17g. TNS is
zero in every column.

=========  =======  ==================  ==================
mode       corner   1.2 (run 16)        1.3 (run 17g)
=========  =======  ==================  ==================
func       slow     +0.542 / +0.207     +0.542 / +0.207
func       typical  +2.391 / +0.142     +2.395 / +0.142
func       fast     +2.992 / +0.087     +2.990 / +0.087
shift      slow     +5.448 / +0.324     +5.448 / +0.325
shift      typical  +7.160 / +0.193     +7.161 / +0.193
shift      fast     +8.134 / +0.103     +8.134 / +0.103
capture    slow     +1.276 / +0.324     +1.273 / +0.325
capture    typical  +4.464 / +0.193     +4.465 / +0.193
capture    fast     +6.217 / +0.103     +6.213 / +0.103
=========  =======  ==================  ==================

==========================================  ========================  ========================
figure                                      1.2 (run 16)              1.3 (run 17g)
==========================================  ========================  ========================
clk insertion / skew, slow (ns)             2.212 / 0.477             2.214 / 0.478
clk insertion / skew, typical (ns)          1.417 / 0.347             1.419 / 0.349
clk insertion / skew, fast (ns)             0.940 / 0.253             0.942 / 0.256
hold buffers, share of cell area            5.27%                     5.16%
functional workload: power, drop VDD / VSS  56.48 mW, 0.662 / 0.641%  56.77 mW, 0.665 / 0.644%
shift workload: power, drop VDD / VSS       35.95 mW, 0.411 / 0.402%  36.49 mW, 0.416 / 0.408%
cells placed                                49,644                    51,141
cell area (um2), utilization                737,626, 53.7%            756,367, 54.1%
scan flops, chain lengths                   4,464, 371 to 375         4,547, 373 to 384
scan shares G0 / G1 / G2                    34.1 / 33.7 / 32.2%       34.2 / 33.5 / 32.2%
==========================================  ========================  ========================

The hold buffer share fell because the spares add cell area and no hold repair of their own beyond 10 pads. The
shift workload's power rose by 1.5% and its drop by 1.3%, above the plan's budget of under 1% for each, because
the 83 spare flops shift with their chains. The functional workload rose by 0.5% in power and drop.


Open items
==========

* Sign-off's frozen check fails its logic item on release 1.3, because each spare flop's chain splice gives the flop
  after it another scan data source (80 flops). The item applies no functional-mode hold of ``scan_en``, and a
  spare flop on a chain is what the plan asks for. It stands in ``signoff/pending`` as a tool row, so release 1.3's
  sign-off ends OPEN and not PASS, and ``scripts/check_spare_splice.py`` stands in for the item: every cell of
  release 1.2 keeps its cell and the drivers of its inputs, apart from the 80 splices.
* The equivalence checker gives no answer on release 1.3's final netlist. The spare flops have no partner in release
  1.2's synthesized netlist, and its setting for unread registers refuses them because nothing resets them. Sign-off's
  equiv and rtl checks pass on it. The item stands in ``signoff/pending``, and ``make signoff`` fails on it.
* 25 clusters have no spare flop, because no leaf near them had a free slot with the slack to take one.
* Release 1.4's plan takes up the first three items. It holds the spare flops in reset and off the chains, runs
  the equivalence proof on the final netlist with the spare cells taken out, and lets a flop stand apart from its
  cluster to reach a leaf.
* The open items of release 1.2 stand: the cell count is over the plan's 31,000, the clock skew at the slow corner
  is 0.478 ns within its 0.6 ns target, the layout reads the layout flow platform's technology LEF, and a timing
  model may be up to 0.021 ns more optimistic than the block on an arc.
