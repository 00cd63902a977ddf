=========================
fbrx_align release 1.4
=========================

Release 1.4 is release 1.2 with spare cells for a later metal-only fix, and it replaces release 1.3, which was not
signed off. The 108 clusters of spare gates and ties stand where release 1.3 put them, so that every functional
cell lies within 160 um of a spare gate. 102 clusters also hold a spare flop, clocked by a gated-clock leaf with a
free slot and held in reset, with its D, SCD, SCE and RESET_B on the cluster's tie-low and its Q open. No spare
flop is on a chain, so the chains, the scan ports and the scan logic are release 1.2's. No cell of release 1.2
moved, and its function is unchanged (*fbrx_align specification*, Release 1.4: spare flops held in reset, and
*fbrx_align integration notes*, Spare cells).

The RTL of ``rtl/`` stays frozen at commit ``d10be23``, ``eco/capture_length/`` and the scripts that build
releases 1.1 and 1.2 are unchanged, and the locked limits are the same. ``make`` rebuilds releases 1.1 and 1.2
exactly. Release 1.3 stays buildable from its own commit, ``b23cccd``, and ``make signoff`` no longer builds it.

Release 1.4 is built from commit ``a681f92``. A fresh clone of that commit, with ``build/`` linked to an empty
folder outside the checkout, ran ``make signoff SIGNOFF_FLAGS=--record`` in 2 hours 25 minutes and ended with exit
0. It rebuilt releases 1.1 and 1.2 and their sign-off as run 16 did, planned and made the spare stage on
release 1.2's final database, timed it on sign-off's extraction, and ran the whole sign-off of
``signoff/fbrx_align_spare_cells.toml``, the shift variants, the project's own checks on all three final layouts,
the equivalence checks and the three hand-offs (run 19d, recorded in ``runs/r19_release_1_4_mean_arrival.rst``).
The same build then ran ``signoff run signoff/fbrx_align_spare_cells.toml --release``.

**Release 1.4 is signed off.** Its sign-off gave ``SIGNOFF PASS fbrx_align_spare_cells: 30 passed``, with the
frozen check's eight items and all 15 goals, and with the release bars ``SIGNOFF PASS fbrx_align_spare_cells: 31
passed``, the record check finding the 21 recorded figures unchanged. ``signoff/pending`` holds no row.

The first build of release 1.4 (run 18f, ``runs/r18_release_1_4.rst``) passed every check but one goal: capture
setup at the slow corner was 1.2656 ns against 1.2664. No path had changed. The spare sinks moved the mean clock
arrival from which sign-off counts the port budgets, and with it the reference register (*Design review*, row 28).
This build differs from run 18f only in the order of leaves within an enable class: the plan now takes the leaf
whose extra sink adds least to the registers' summed clock arrival, where it took the nearest. The mean moves
1.51 ps instead of 1.84 ps, and capture setup is 1.268727 ns. The margin of 2.3 ps still rests on which register
sign-off takes as the reference (Open items).


What changed from 1.2
=====================

* 1,506 spare cells in 108 clusters: 102 ``sg13g2_sdfrbpq_1``, and in every cluster one ``sg13g2_mux2_1``, two
  ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, one ``sg13g2_xor2_1``,
  two ``sg13g2_inv_2``, one ``sg13g2_buf_4``, one ``sg13g2_tielo`` and one ``sg13g2_tiehi``, named
  ``spare_xNN_yNN_<cell>_<n>``. Gate inputs and the flops' D, SCD, SCE and RESET_B are on the cluster's tie-low.
  The tie-high is open, as a spare tie.
* Each spare flop is clocked by a leaf of at most eight flops and 30 fF whose flops keep 0.65 ns of setup and
  0.12 ns of hold, within 18 um of its gate. 64 flops take a leaf whose gate lies within 20 um of their cluster's
  centre and 38 a farther one, up to 79 um from the centre. 58 of the leaves are enabled by RUN. Among leaves of
  one enable class, each flop takes the one whose extra sink adds least to the mean clock arrival. Six clusters
  have no such leaf in reach and hold no flop.
* No hold pad, no antenna diode, and no change to the chains, ports, pins, outline, constraints or port budgets.
* ``make handoff`` writes release 1.4's views into ``build/handoff``. The spare list ``spare_cells.txt`` gives
  every spare with its place, and each flop with its leaf's clock gate, that gate's enable and its tie.
  ``make handoff-1.2`` and ``make handoff-1.1`` write the earlier releases' views.
* The equivalence checker proves release 1.4's final netlist, with the spare cells taken out after a structural
  check, equal to release 1.2's synthesized netlist.


Targets of the spare stage
==========================

=================================================  ======================  ===================  ===================
target                                             limit                   run 18f              run 19d
=================================================  ======================  ===================  ===================
cells moved / removed                              0 / 0                   0 / 0                0 / 0
cells added                                        at most 1,506           1,398                1,398
nets rerouted                                      at most 1,000           507                  509
func setup at slow / hold at fast (ns)             +0.5319 / +0.0767       +0.5419 / +0.0866    +0.5418 / +0.0866
shift setup at slow / hold at fast (ns)            +5.4376 / +0.0925       +5.4475 / +0.1025    +5.4475 / +0.1026
capture setup at slow / hold at fast (ns)          +1.2664 / +0.0925       **+1.2656** / +0.1025  +1.2687 / +0.1026
clock skew (ns)                                    at most 0.6             0.426                0.425
every functional cell to a spare gate (um)         at most 160             147.8                147.8
every spare flop to its clock gate (um)            at most 20              16.8                 18.0
every spare flop to its cluster's centre (um)      at most 80              78.0                 78.5
=================================================  ======================  ===================  ===================

The limits of cells and nets come from the estimate (1,506 spares, about 500 nets), and the slack limits are run
16's figures less 0.010 ns, as the goals check prints them. The frozen check counts only connected cells, so the 108 open tie-high cells are not
among its 1,398. The last three rows are the spare check (``make final-spares``).


Figures
=======

Worst slack in ns, setup / hold, by the sign-off command. Release 1.2 is run 16; release 1.4's first build is run
18f and its release build run 19d. TNS is zero in every column.

=========  =======  ==================  ==================  ==================
mode       corner   1.2 (run 16)        1.4 (run 18f)       1.4 (run 19d)
=========  =======  ==================  ==================  ==================
func       slow     +0.542 / +0.207     +0.542 / +0.207     +0.542 / +0.207
func       typical  +2.391 / +0.142     +2.396 / +0.142     +2.396 / +0.142
func       fast     +2.992 / +0.087     +2.995 / +0.087     +2.990 / +0.087
shift      slow     +5.448 / +0.324     +5.447 / +0.324     +5.447 / +0.324
shift      typical  +7.160 / +0.193     +7.160 / +0.193     +7.160 / +0.193
shift      fast     +8.134 / +0.103     +8.134 / +0.103     +8.134 / +0.103
capture    slow     +1.276 / +0.324     +1.266 / +0.324     +1.269 / +0.324
capture    typical  +4.464 / +0.193     +4.460 / +0.193     +4.465 / +0.193
capture    fast     +6.217 / +0.103     +6.213 / +0.103     +6.220 / +0.103
=========  =======  ==================  ==================  ==================

==========================================  ========================  ========================  ========================
figure                                      1.2 (run 16)              1.4 (run 18f)             1.4 (run 19d)
==========================================  ========================  ========================  ========================
clk insertion / skew, slow (ns)             2.212 / 0.477             2.217 / 0.482             2.217 / 0.482
clk insertion / skew, typical (ns)          1.417 / 0.347             1.422 / 0.352             1.422 / 0.352
clk insertion / skew, fast (ns)             0.940 / 0.253             0.944 / 0.258             0.944 / 0.258
hold buffers, share of cell area            5.27%                     5.14%                     5.14%
functional workload: power, drop VDD / VSS  56.48 mW, 0.662 / 0.641%  56.85 mW, 0.666 / 0.645%  56.86 mW, 0.666 / 0.645%
shift workload: power, drop VDD / VSS       35.95 mW, 0.411 / 0.402%  36.18 mW, 0.414 / 0.404%  36.19 mW, 0.414 / 0.404%
cells placed                                49,644                    51,150                    51,150
cell area (um2), utilization                737,626, 53.7%            757,429, 54.2%            757,429, 54.2%
design scan flops, chain lengths            4,464, 371 to 375         4,464, 371 to 375         4,464, 371 to 375
scan shares G0 / G1 / G2                    34.1 / 33.7 / 32.2%       34.1 / 33.7 / 32.2%       34.1 / 33.7 / 32.2%
mean clock arrival, capture, slow (ns)      1.888189                  1.890024                  1.889697
==========================================  ========================  ========================  ========================

The mean clock arrival is the project's own timing session (``flow/spare_arrivals.tcl``), an estimate of the mean
that sign-off's constraints measure.

Each workload rose by under 0.7% in power and drop, within the plan's budget of 1%, because the spare flops add
only their clock pins. Release 1.3's shift workload had risen by 1.5%, with shift data through 83 spare flops.


Open items
==========

* Capture setup at the slow corner meets its goal by 2.3 ps only. No path changed, but sign-off references the
  port budgets to the register whose clock arrives nearest the mean, and takes that register's late arrival. The
  spare flops and the later edge of their leaves still move the mean, by 1.51 ps, and the register nearest it is
  ``u_lms.product_qi[17]``, so every scan-input path loses 7.7 ps against run 16 (*Design review*, row 28).
  Registers a hundredth of a picosecond apart take turns as that reference, so any later change of the clock
  sinks, a metal-only fix among them, can move it again by several picoseconds either way.
* A spare flop is on no chain and is not tested by scan until a fix uses it. The steps of such a fix are in the
  integration notes, and no run has exercised them.
* Release 1.2's open items remain: the cell count above the plan, the clock skew at the slow corner, the platform's
  technology LEF and the timing models' tolerance (README).
