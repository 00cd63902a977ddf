Run 18: release 1.4, spare flops held in reset and off the chains
=================================================================

Release 1.4 keeps release 1.3's spare clusters, their gates, ties and places, and changes only the flops. Each
spare flop is clocked by a gated-clock leaf with a free slot, its D, SCD, SCE and RESET_B are on its cluster's
tie-low, its Q is open, and it is on no chain. The stage adds no hold pad, and its second step only checks the
leaves on sign-off's extraction. Run 18a made the stage on a copy of run 17g's build and ran the whole sign-off of
the spare configuration. Run 18b, a fresh clone, was stopped during release 1.1's sign-off to take one change of
the plan. Run 18c made the changed stage and timed it, and run 18e was an experiment that was not adopted. Run 18d, the
first release run from a fresh clone of ``2a4c86d``, was cut off by a shutdown of the machine during its
hand-offs, with its build lost. Run 18f is the release run, from a fresh clone of ``dd73c89``, whose inputs to
every stage equal those of ``2a4c86d`` (the commits between them change documents only).

Estimate
--------

The estimate was counted by the plan script from release 1.2's final layout and written down before run 18a. It
sets the goals of ``signoff/fbrx_align_spare_cells.toml``.

=============================  ==========================================================  =========  ===========
figure                         how it is counted                                           estimate   run 18f
=============================  ==========================================================  =========  ===========
clusters                       release 1.3's: 98 squares, 10 more for cells out of reach  108        108
spare flops                    a leaf with a free slot whose gate is within 20 um of the   102        102
                               cluster's centre (64), else the nearest within reach (38)
clusters without a flop        no leaf with a free slot in reach                           6          6
cells                          108 x 13 + 102                                              1,506      1,398 counted
cell area                      2.7% of release 1.2's 737,626 um2                           19,802 um2 19,802 um2
utilization                    core rows                                                   54.2%      54.2%
nets                           108 tie-low nets, 102 leaf nets                             210        210
neighbours                     nets of release 1.2 that the router moves, from run 17g    about 290  297
nets rerouted                  new nets and neighbours                                     about 500  507
=============================  ==========================================================  =========  ===========

The frozen check counts only connected cells, and all 108 tie-high cells of release 1.4 are open, so it counts
1,398 added cells for the 1,506 that the stage placed. The goals allow 1,506 cells and 1,000 nets. The plan's
leaf table (run 18f):

.. code-block:: text

   # clusters 108 (square 98, reach 10), flops 102 (near 64, far 38, on RUN 58), clusters without a flop 6
   # cells 1506, area 19802.4 um2, new nets 210 (108 tie-low, 102 leaf loads)
   # leaves 1267, with a free slot 1034 (on RUN 608), taken 102

Of the 1,267 leaves, 1,034 keep eight flops and 29 fF with a spare flop and have 0.65 ns of setup and 0.12 ns of
hold on their worst path. The six clusters without a flop have none of them within reach.

Run 18a: the stage and its whole sign-off
-----------------------------------------

The stage ran in 7 min on run 17g's build. The first step placed 1,506 cells on the fillers of release 1.2 and
routed 210 nets, and the second found the flops of the 102 leaves at worst 0.860 ns of setup and 0.108 ns of
hold on sign-off's extraction, above the floors of 0.55 and 0.093 ns, and no antenna to repair:

.. code-block:: text

   Spare cells: 108 clusters, 1506 cells, 102 flops
   Spare cells: 210 nets routed again
   Spare check on sign-off's extraction: endpoints of the change at worst setup 0.860209 ns, hold 0.107884 ns

The whole sign-off passed the frozen check with all eight items, so the chain file and scan logic of release 1.2
are kept, and the goals check failed one goal:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 811 s
   FAIL  goals        14 of 15 items passed, 0 s
           fail setup_slack_capture_slow_1p08V_125C_ns: 1.2656 (at least 1.2664)
   SIGNOFF FAIL fbrx_align_spare_cells (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

No path of release 1.2 changed. The worst capture path runs from ``scan_in[9]`` through twelve hold delay cells to
the scan data pin of ``u_equalizer.product_qi[1][10]``, with its input delay referenced, as sign-off sets the
port budgets, to the register whose clock arrives nearest the mean. The spare flops and the later edge of the
351 flops on their leaves (one more sink adds 10 to 34 ps at the slow corner, 18.5 ps on average) move the capture
mean by 1.9 ps, and the register nearest the new mean is ``u_gain.product_qq[26]``, whose late arrival is 10.5 ps
after that of release 1.2's reference ``u_capture.g_bank[6].wdata_q[55]`` (2.0334 against 2.0229 ns). Every
scan-input path loses those 10.7 ps, and the worst ends 0.7 ps under its goal. A separate timing session of the
layout found a standard deviation of 4.6 ps in the late arrival of the 200 registers nearest the mean, and
registers a hundredth of a picosecond from it take turns as the reference. So the capture goal, 10 ps under run
16, is partly decided by which register the mean falls next to (design review, row 28).

Runs 18c and 18e: the leaf choice
---------------------------------

Run 18c gave far flops the RUN preference that near flops have, so that a later fix finds more flops whose gate
is open whenever the engine runs. One flop moved (58 on RUN leaves). The reference became ``u_gain.product_qq[27]``
on the same leaf, and capture setup stayed at 1.265649 ns.

Run 18e tried a slack filter split by direction: one more sink takes setup only from the paths that start at its
leaf's flops and hold only from those that end there, so the filter could look at those two alone. It freed 101
more leaves and moved five flops, but no cluster centre lies within 80 um of the three leaves that end the
design's worst setup paths, so none took a flop there. The reference moved to ``u_capture.g_bank[6].dout[36]``,
8.6 ps earlier, and capture setup rose to 1.2742 ns. The figure met the goal by the choice of reference alone,
and the plan states the filter over all of a leaf's pins, so the change was not taken.

Runs 18d and 18f: the release runs
----------------------------------

Run 18d, a fresh clone of ``2a4c86d`` with ``build/`` linked to an empty folder, ran ``make signoff
SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``. It had signed off releases 1.1 and 1.2 as before, made the spare stage
with run 18c's plan, given ``SIGNOFF OPEN fbrx_align_spare_cells: 29 passed; open: goals`` with the same figures
as run 18f below, and passed release 1.4's own checks and equivalence, when a shutdown of the machine stopped it
during the hand-offs. ``make signoff`` had not ended, its ``--release`` run had not ended either, and the build was
lost. None of its figures is used here beyond that.

Run 18f is the release run. A fresh clone of ``dd73c89``, whose stage inputs equal those of ``2a4c86d``, with
``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` in 2 hours 16
minutes (8,159 s) and ended with exit 0. Releases 1.1 and 1.2 were rebuilt with run 16's layouts and their
records are unchanged. The spare plan and its leaf table equal run 18c's and run 18d's, and the layout pictures equal run
18d's byte for byte.

.. code-block:: text

   SIGNOFF PASS fbrx_align: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbrx_align_capture_length: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 470 s
           note: clock_tree: frozen.except allows 102 changes
           note: logic: frozen.except allows 102 changes
   OPEN  goals        14 of 15 items passed, 0 s
           fail setup_slack_capture_slow_1p08V_125C_ns: 1.2656 (at least 1.2664) [open: ...]
   SIGNOFF OPEN fbrx_align_spare_cells (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Then ``signoff run signoff/fbrx_align_spare_cells.toml -D build=build --release -j 10`` on the same build:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 481 s
   FAIL  goals        14 of 15 items passed, 0 s
           fail setup_slack_capture_slow_1p08V_125C_ns: 1.2656 (at least 1.2664) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL fbrx_align_spare_cells (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

It took 32 minutes and ended with exit 1: the release bars admit no open item, so the open goal fails. The record
check found the 21 figures equal to those that ``make signoff`` had recorded.

The frozen check's items and figures:

========================  ==============================================================
item or figure            run 18f
========================  ==============================================================
ports, pins, pin_order    0 changes
outline, placement        0 changes
clock_tree, logic         0 changes ("frozen.except allows 102 changes", the spare flops)
listed                    0 names under except that match no change
cells added               1,398 (goal 1,506)
cells moved / removed     0 / 0 (goal 0 / 0)
cells resized             0
nets rerouted             507 (goal 1,000)
========================  ==============================================================

Before and after
----------------

Sign-off's worst slack in ns, setup at slow / hold at fast, TNS zero everywhere:

=========  ==================  ==================  ==================  ==================
mode       1.2 (run 16)        1.3 (run 17g)       1.4 (run 18f)       goal
=========  ==================  ==================  ==================  ==================
func       +0.542 / +0.087     +0.542 / +0.087     +0.542 / +0.087     +0.532 / +0.077
shift      +5.448 / +0.103     +5.448 / +0.103     +5.447 / +0.103     +5.438 / +0.093
capture    +1.276 / +0.103     +1.273 / +0.103     +1.266 / +0.103     +1.266 / +0.093
=========  ==================  ==================  ==================  ==================

Capture setup is 1.265649 ns against 1.266367, the one miss (above). The other figures:

==========================================  ========================  ========================  ========================
figure                                      1.2 (run 16)              1.3 (run 17g)             1.4 (run 18f)
==========================================  ========================  ========================  ========================
clk insertion / skew, slow (ns)             2.212 / 0.477             2.214 / 0.478             2.217 / 0.482
clk insertion / skew, typical (ns)          1.417 / 0.347             1.419 / 0.349             1.422 / 0.352
clk insertion / skew, fast (ns)             0.940 / 0.253             0.942 / 0.256             0.944 / 0.258
clock skew, sign-off (ns)                   0.422                     0.423                     0.426
hold buffers, share of cell area            5.27%                     5.16%                     5.14%
functional workload: power, drop VDD / VSS  56.48 mW, 0.662 / 0.641%  56.77 mW, 0.665 / 0.644%  56.85 mW, 0.666 / 0.645%
shift workload: power, drop VDD / VSS       35.95 mW, 0.411 / 0.402%  36.49 mW, 0.416 / 0.408%  36.18 mW, 0.414 / 0.404%
cells placed                                49,644                    51,141                    51,150
cell area (um2), utilization                737,626, 53.7%            756,367, 54.1%            757,429, 54.2%
design scan flops, chain lengths            4,464, 371 to 375         4,547, 373 to 384         4,464, 371 to 375
scan shares G0 / G1 / G2                    34.1 / 33.7 / 32.2%       34.2 / 33.5 / 32.2%       34.1 / 33.7 / 32.2%
==========================================  ========================  ========================  ========================

The functional workload rose by 0.65% in power and 0.59% and 0.61% in drop, within the plan's budget of under 1%,
since the spare flops add only their clock pins, 58 of them on leaves that run whenever the engine runs.
The shift workload rose by 0.66% in power and 0.63% and 0.56% in drop, where release 1.3 rose by 1.5%,
because no spare flop shifts. The chains, their lengths and the shares are release 1.2's.

Own checks and equivalence
--------------------------

On release 1.4's final layout (``make spare-finish`` in run 18f) the shift variant, the scan check, the scan shift
simulation through all 12 chains, the shift-hold proof, clock insertion and skew at three corners, hold buffers,
outline, supply taps and the four-state reset check pass. The spare check passes and fails on its four planted
faults:

.. code-block:: text

   PASS spares 108 clusters (102 with a flop, 58 apart), 1506 cells, worst cell 147.78 um, worst flop 16.80 um to
   its clock gate and 77.96 um to its centre, reach 160 um to a gate, 20 um to a clock gate and 80 um to the centre

The scan check, the shift simulation's reader and the hand-off's chain file set aside the 102 spare flops and fail
on each of four planted faults (a spare flop with SCE on scan_en's net, one with RESET_B on its tie-high, one whose
Q drives a pin, a design flop taken off its chain), 15 cases in all. The structural step ahead of the equivalence
job passes on the final netlist and fails on a spare gate's output wired to a functional pin and on a spare
buffer driving ``scan_out[0]``. The paired job then proves the stripped netlist equal to release 1.2's
synthesized netlist, and finds a planted wrong gate in it:

.. code-block:: text

   PASS strip_spares 1506 spare instances removed of 51160, 108 nets left only on spare cells, 49654 instances kept
   equivalence: proved in 3 s against build/capture_length/synth/fbrx_align.v

The planted wrong gate in a copy of the stripped netlist is refuted (exit 1), with the changed cell named as the
suspect. The checker's own lines are in the tools notes.

What failed on the way and what went unchecked
----------------------------------------------

* Run 18a missed the capture goal by 0.7 ps, as above, and so did runs 18c, 18d and 18f. The item stands open in
  ``signoff/pending``, so release 1.4 was not signed off in run 18. Run 19 changed the leaf order within an
  enable class to the cause (``runs/r19_release_1_4_mean_arrival.rst``).
* Run 18d was cut off by a shutdown of the machine before ``make signoff`` and its ``--release`` run ended, and
  run 18f repeated the whole release run from a fresh clone.
* The first version of the stage's timing step piped sign-off's output into ``grep``, which hid its exit status.
  It now reads the report's lines, and a part run that ends other than PARTIAL, or prints a failing line, fails.
* The plan's estimate of the neighbours that the router moves was taken from run 17g. Run 18f moved 297.
* No metal-only fix was tried on the spare flops, so the steps in the integration notes (design review, row 25)
  are not exercised by any run.
* Run 18e's filter was run only through the stage and its timing, not through a whole sign-off.
