Run 19: release 1.4, the leaf choice that holds the mean clock arrival
=====================================================================

Run 18f built release 1.4 and signed it off but for one goal: capture setup at the slow corner was 1.2656 ns
against 1.2664 ns. No path had changed. The spare sinks had moved the registers' mean clock arrival, from which
sign-off counts the port budgets, and sign-off's reference register moved with it to one whose late arrival is
10.5 ps later (design review, row 28). Run 19 changes one rule of the plan, the order of leaves within an enable
class, to the cause: a leaf is ranked by how much one more sink on it adds to the registers' summed clock arrival,
where it was ranked by its distance from the cluster (*fbrx_align specification*, Release 1.4, Clock leaves). The
slack filter, the leaf size and load, the RUN preference and the reach rules are unchanged.

Run 19a tried a draft of the rule on a copy of run 18f's build and run 19b the committed rule on the same copy.
Run 19c, a fresh clone of ``69a5bd2``, failed only on a stale row of ``signoff/pending``, and run 19d, a fresh clone
of ``a681f92``, is the release run.

Estimate
--------

Counted by the plan script from release 1.2's final layout (run 19b) and written down before run 19c reached the
spare stage:

=============================  ==========================================================  =========
figure                         how it is counted                                           estimate
=============================  ==========================================================  =========
clusters                       release 1.3's: 98 squares, 10 more for cells out of reach  108
spare flops                    a leaf with a free slot whose gate is within 20 um of the   102
                               cluster's centre (64), else one within reach (38)
flops on RUN-enabled leaves    RUN first, in both passes                                   58
clusters without a flop        no leaf with a free slot in reach                           6
cells                          108 x 13 + 102                                              1,506
cell area                      2.7% of release 1.2's 737,626 um2                           19,802 um2
utilization                    core rows                                                   54.2%
nets                           108 tie-low nets, 102 leaf nets                             210
neighbours                     nets of release 1.2 that the router moves, from run 18f     about 300
nets rerouted                  new nets and neighbours                                     about 510
mean clock arrival, capture    the plan script's estimate over 4,476 registers             +1.35 ps
slow
=============================  ==========================================================  =========

The counts equal run 18f's, since only the choice among qualifying leaves changed. The plan's header (run 19b):

.. code-block:: text

   # clusters 108 (square 98, reach 10), flops 102 (near 64, far 38, on RUN 58), clusters without a flop 6
   # cells 1506, area 19802.4 um2, new nets 210 (108 tie-low, 102 leaf loads)
   # leaves 1267, with a free slot 1034 (on RUN 608), taken 102
   # mean clock arrival 1.888189 ns over 4476 registers, estimated shift 1.35 ps (capture mode, slow corner)

The rule
--------

For a leaf with ``n`` flops whose mean clock arrival is ``a_leaf``, against the mean ``a_mean`` of all
registers, one more sink adds to the summed arrival about

.. code-block:: text

   added = (a_leaf - a_mean) + (n + 1) * k * dC

with ``dC`` the load that the spare flop adds (its 3.44 fF clock pin and the leaf's wider span at 0.145 fF/um)
and ``k`` = 4.35 ps/fF. ``k`` is the slope of the spare flops' arrival over their leaves' added load, fitted on
the 102 leaves of run 18f in capture mode at the slow corner (3.4 ps residual). The arrivals come from
``flow/spare_arrivals.tcl``, one timing session with the slow corner and the capture constraints loaded, with
the helper that the constraints use for the port budgets.

The plan still moves the mean: the estimate for the chosen leaves is +1.35 ps. Every new sink delays its leaf by
10 to 34 ps (run 18a), and the leaves that the rules admit do not arrive early enough to offset that.

Run 19a: a draft of the rule
----------------------------

The draft ranked the leaves by the same sum, with ``dC`` counted from the leaf's distance to the cluster's
centre, and with arrivals from an exploratory timing session. On a copy of run 18f's build it gave capture setup
1.284004 ns at the slow corner, with ``u_capture.g_bank[5].dout[45]`` as the reference. It was not kept: its
arrivals did not come from the project's own files. The committed rule was then run once, as run 19b, and its
outcome taken whatever it was.

Run 19b: the committed rule on run 18f's build
----------------------------------------------

``make spare-layout`` on the copy, with ``69a5bd2``'s plan script and arrival session. 29 of the 102 flops went to
other leaves than in run 18f, and 19 to other leaves than in run 19a. The stage and the parts of sign-off
that ``spare-timing`` runs:

.. code-block:: text

   Spare cells: 108 clusters, 1506 cells, 102 flops
   Spare cells: 210 nets routed again
   Spare check on sign-off's extraction: endpoints of the change at worst setup 0.81575 ns, hold 0.107884 ns
   PASS  parasitics   3 of 3 items passed, 249 s
   PASS  slack        57 of 57 items passed, 250 s
   mode     corner              setup ns   hold ns
   capture  fast_1p32V_m40C     6.220096  0.102553
   capture  slow_1p08V_125C     1.268727  0.324445
   func     fast_1p32V_m40C     2.990415  0.086596
   func     slow_1p08V_125C     0.541828  0.207071
   shift    fast_1p32V_m40C     8.133532  0.102556
   shift    slow_1p08V_125C     5.447458  0.324458
   build/pnr/spare_plan/arrivals.txt:# mean 1.888189 ns over 4476 registers
   build/pnr/spare_plan/arrivals_final.txt:# mean 1.889697 ns over 4578 registers

The mean moved by 1.51 ps (the same session on run 18f's final layout: 1.890024 ns, 1.84 ps). Sign-off's capture
constraints at the slow corner took ``u_lms.product_qi[17]`` as the reference. The scan-input paths lose 7.7 ps
against run 16 (1.2764 ns), where run 18f lost 10.8 ps, and the capture goal passes by 2.3 ps. Every other slack
goal holds its run 18f figure within 0.1 ps.

The margin is small and still rests on the reference choice. Registers a hundredth of a picosecond apart take
turns as the reference, and their late arrivals differ by several picoseconds, so a smaller move of the mean does
not by itself ensure a smaller loss. The rule removes about a fifth of the move; it does not remove the cause.
Run 19c: the first release run
------------------------------

A fresh clone of ``69a5bd2`` with ``build/`` linked to an empty folder ran ``make signoff SIGNOFF_CORES=10
SIGNOFF_FLAGS=--record`` in 2 hours 17 minutes (8,198 s). It rebuilt releases 1.1 and 1.2 with their records
unchanged, made the spare stage with the same plan as run 19b, byte for byte, and timed it with the same slack
table (capture setup at slow 1.268727 ns). The spare configuration's goals check then failed on one item:

.. code-block:: text

   FAIL  goals        15 of 16 items passed, 0 s
           fail pending/setup_slack_capture_slow_1p08V_125C_ns: nothing fails under the pending row
           fbrx_align_spare_cells:goals:setup_slack_capture_slow_1p08V_125C_ns: remove the row
   SIGNOFF FAIL fbrx_align_spare_cells (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The row for the capture goal was still in ``signoff/pending``, and sign-off fails a row under which nothing
fails. Every goal passed, the capture goal at 1.2687 against 1.2664. Release 1.4's shift variant, own checks,
equivalence and hand-off passed as well, and ``make signoff`` ended with exit 2 because of the configuration's
verdict. Its ``--release`` run was stopped at its start. ``a681f92`` removed the row, and run 19d repeated the
whole run.

Run 19d: the release run
------------------------

A fresh clone of ``a681f92``, whose stage inputs equal those of ``69a5bd2`` but for a comment in
``flow/spare_arrivals.tcl``, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_CORES=10
SIGNOFF_FLAGS=--record`` in 2 hours 25 minutes (8,690 s) and ended with exit 0. Releases 1.1 and 1.2 were rebuilt with run
16's layouts and their records are unchanged. The spare stage's final DEF equals run 19c's byte for byte.

.. code-block:: text

   SIGNOFF PASS fbrx_align: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbrx_align_capture_length: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 569 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS fbrx_align_spare_cells: 30 passed; not applicable: rebuilt, levels, faults, record

Then ``signoff run signoff/fbrx_align_spare_cells.toml -D build=build --release -j 10`` on the same build:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 468 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fbrx_align_spare_cells: 31 passed; not applicable: rebuilt, levels, faults

It took 31 minutes (1,868 s) and ended with exit 0. The record check found the 21 figures equal to those that
``make signoff`` had recorded.

The frozen check's items and figures:

========================  ==============================================================  ======================
item or figure            run 19d                                                         run 18f
========================  ==============================================================  ======================
ports, pins, pin_order    0 changes                                                       0 changes
outline, placement        0 changes                                                       0 changes
clock_tree, logic         0 changes ("frozen.except allows 102 changes", the spare flops)  the same
listed                    0 names under except that match no change                       the same
cells added               1,398 (goal 1,506)                                              1,398
cells moved / removed     0 / 0 (goal 0 / 0)                                              0 / 0
cells resized             0                                                               0
nets rerouted             509 (goal 1,000)                                                507
========================  ==============================================================  ======================

Estimate against the actual
---------------------------

=============================  ===========  ===========
figure                         estimate     run 19d
=============================  ===========  ===========
clusters                       108          108
spare flops                    102          102
flops on RUN-enabled leaves    58           58
clusters without a flop        6            6
cells                          1,506        1,398 counted (108 open tie-high cells are not)
cell area                      19,802 um2   19,802 um2
utilization                    54.2%        54.2%
nets                           210          210
neighbours                     about 300    299
nets rerouted                  about 510    509
mean clock arrival, capture    +1.35 ps     +1.51 ps (the project's timing session)
slow
=============================  ===========  ===========

Before and after
----------------

Sign-off's worst slack in ns, setup at slow / hold at fast, TNS zero everywhere:

=========  ==================  ==================  ==================  ==================
mode       1.2 (run 16)        1.4 (run 18f)       1.4 (run 19d)       goal
=========  ==================  ==================  ==================  ==================
func       +0.542 / +0.087     +0.542 / +0.087     +0.542 / +0.087     +0.532 / +0.077
shift      +5.448 / +0.103     +5.447 / +0.103     +5.447 / +0.103     +5.438 / +0.093
capture    +1.276 / +0.103     +1.2656 / +0.103    +1.2687 / +0.103    +1.2664 / +0.093
=========  ==================  ==================  ==================  ==================

Capture setup is 1.268727 ns against 1.266367. The reference register in sign-off's capture constraints at the
slow corner is ``u_lms.product_qi[17]`` (``u_capture.g_bank[6].wdata_q[55]`` in run 16, ``u_gain.product_qq[27]``
in run 18f). The other figures:

==========================================  ========================  ========================  ========================
figure                                      1.2 (run 16)              1.4 (run 18f)             1.4 (run 19d)
==========================================  ========================  ========================  ========================
clk insertion / skew, slow (ns)             2.212 / 0.477             2.217 / 0.482             2.217 / 0.482
clk insertion / skew, typical (ns)          1.417 / 0.347             1.422 / 0.352             1.422 / 0.352
clk insertion / skew, fast (ns)             0.940 / 0.253             0.944 / 0.258             0.944 / 0.258
clock skew, sign-off (ns)                   0.422                     0.426                     0.425
hold buffers, share of cell area            5.27%                     5.14%                     5.14%
functional workload: power, drop VDD / VSS  56.48 mW, 0.662 / 0.641%  56.85 mW, 0.666 / 0.645%  56.86 mW, 0.666 / 0.645%
shift workload: power, drop VDD / VSS       35.95 mW, 0.411 / 0.402%  36.18 mW, 0.414 / 0.404%  36.19 mW, 0.414 / 0.404%
cells placed                                49,644                    51,150                    51,150
cell area (um2), utilization                737,626, 53.7%            757,429, 54.2%            757,429, 54.2%
design scan flops, chain lengths            4,464, 371 to 375         4,464, 371 to 375         4,464, 371 to 375
scan shares G0 / G1 / G2                    34.1 / 33.7 / 32.2%       34.1 / 33.7 / 32.2%       34.1 / 33.7 / 32.2%
==========================================  ========================  ========================  ========================

The functional workload rose by 0.67% in power and by 0.59% and 0.61% in drop against run 16, within the plan's
budget of under 1%.

Own checks and equivalence
--------------------------

On release 1.4's final layout (``make spare-finish`` in run 19d) the shift variant, the scan check, the scan shift
simulation through all 12 chains, the shift-hold proof, clock insertion and skew at three corners, hold buffers,
outline, supply taps and the four-state reset check pass. The spare check passes and fails on its four planted
faults:

.. code-block:: text

   PASS spares 108 clusters (102 with a flop, 69 apart), 1506 cells, worst cell 147.78 um, worst flop 18.00 um to
   its clock gate and 78.45 um to its centre, reach 160 um to a gate, 20 um to a clock gate and 80 um to the centre

The scan scripts' spare population fails on all 15 planted cases and the strip step on its 2. The paired job
proves the stripped netlist equal to release 1.2's synthesized netlist and refutes a planted wrong gate:

.. code-block:: text

   PASS strip_spares 1506 spare instances removed of 51160, 108 nets left only on spare cells, 49654 instances kept
   equivalence: proved in 3 s against build/capture_length/synth/fbrx_align.v

What failed on the way and what went unchecked
----------------------------------------------

* Run 19c failed only because the capture goal's row was still in ``signoff/pending`` while the goal passed; the
  row should have left with the change that made the goal pass. Run 19d repeated the whole release run.
* Run 19a, a draft of the rule, met the goal by more (1.284004 ns), and its plan was not kept because its arrivals
  came from an exploratory session. The committed rule was run once and its outcome taken.
* The margin of 2.3 ps rests on which register sign-off takes as the reference, as design review row 28 states.
  The rule lessens the move of the mean; it does not hold it, and no leaf choice within the plan's rules was
  shown to hold it.
* The project's timing session reads the mean with the constraints' helper in its public variant, which need not
  count the same registers as sign-off's session; its figures are estimates of sign-off's mean.
* ``k`` = 4.35 ps/fF was fitted on run 18f's leaves by an exploratory script that is not in the project. The
  figure stands in the plan script as a constant with its origin stated.
* No metal-only fix was tried on the spare flops, so the steps in the integration notes (design review, row 25)
  are not exercised by any run.

