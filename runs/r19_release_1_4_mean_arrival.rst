Run 19: release 1.4, the leaf choice that holds the mean clock arrival
=====================================================================

Run 18f built release 1.4 and signed it off but for one goal: capture setup at the slow corner was 1.2656 ns
against 1.2664 ns. No path had changed. The spare sinks had moved the registers' mean clock arrival, from which
sign-off counts the port budgets, and sign-off's reference register moved with it to one whose late arrival is
10.5 ps later (design review, row 28). Run 19 changes one rule of the plan, the order of leaves within an enable
class, to the cause: a leaf is ranked by how much one more sink on it adds to the registers' summed clock arrival,
where it was ranked by its distance from the cluster (*fbrx_align specification*, Release 1.4, Clock leaves). The
slack filter, the leaf size and load, the RUN preference and the reach rules are unchanged.

Run 19a tried a draft of the rule on a copy of run 18f's build, run 19b the committed rule on the same copy, and
run 19c is the release run from a fresh clone of ``69a5bd2``.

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
