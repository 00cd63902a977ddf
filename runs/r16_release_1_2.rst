Runs 15 and 16: release 1.2, the capture length ECO
===================================================

Release 1.2 adds CAPTURE_LENGTH as a functional ECO on the final layout of release 1.1. The change is written cell
by cell in ``flow/eco_capture_length.tcl`` against release 1.1's netlist, routed, timed by sign-off's extraction
and repaired in ``flow/eco_capture_length_repair.tcl``. Run 15 is the development of those two scripts on a
scratch build that held release 1.1's database, and run 16 is the release run from a fresh clone.

Estimate
--------

The estimate was written from the change's gate list before run 16, and the goals of
``signoff/fbrx_align_capture_length.toml`` are twice it:

=========================  ==========================================================================  =========
kind                       cells                                                                       estimate
=========================  ==========================================================================  =========
flops                      BANKS (3 ``sg13g2_sdfrbp_1``, whose Q_N feeds the read word), copy (3)      6
gates                      word 14 decode 5, write data inverters 3, BANKS hold muxes 3, read 3,       24
                           first pair 1, copy hold muxes 3, compare 3, index restart 3
hold pads                  one for each scan hop into a new flop, at most                              6
antenna diodes             the three BANKS nets to the copy, about 700 um each, at most                3
clock cells                none, since the clusters near the new flops have room                       0
total                                                                                                  39
=========================  ==========================================================================  =========

Fill is not counted by the frozen check. The fillers of release 1.1 under a new cell are taken out, and the sites
left over at the cell's edges are filled again. Nets: 33 new ones (one for each output, two for the BANKS flops),
about 45 of release 1.1 that the new cells read or that are connected again (address, write and read terms, index
bits, scan neighbours, clusters, resets and scan enables), and 2 for each pad, so about 90.

Run 15: development
-------------------

Every attempt started from release 1.1's final database in a scratch build. What failed on the way:

* The first route left 128 violations, shorts and spacing on TopMetal1 over the capture stack, some of them on
  clock trunks that the router had moved to make way. The touched nets are now held to Metal2 to Metal5.
* The routed change then missed setup by 2.318 ns on the router's extraction. The restart gates of the index sat
  at the centre of the last-pair net, 270 um from the index flops, with 0.18 pF on their nets. A global refill had
  also renamed 356 fillers of release 1.1. New cells now go onto runs of fillers next to their loads, and only
  the fillers under them are taken out (199, none renamed).
* Sign-off's structure, equivalence, parasitics and frozen checks stopped on a cell and a net that shared a name,
  so the cells were renamed.
* The repair stage first found only the gates of the change, since its name patterns missed the escaped flop
  names, and reported no hold short. Found by name prefix, the scan hops into two new flops had 0.081 and 0.095 ns
  of hold on sign-off's extraction and got a pad each.
* The whole ECO sign-off then passed every check but two: the frozen table's exception for fillers matched no
  change, since the check does not count fill, and the record did not exist yet. The chain file named the new
  flops with escaped brackets, which the project's scan checks rejected.
* The router's own netlist-driven update, tried on release 1.1's final database with the patched RTL's synthesized
  netlist, would have rewired 4,150 register inputs back to a netlist without scan or clock tree, and stopped on a
  clock tree cell under dont_touch (``tools/README.rst``).

Run 16: the release run
-----------------------

A fresh clone of commit ``ee35b19``, with ``build/`` linked to an empty folder outside the checkout, ran
``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``. It built release 1.1 from the RTL to GDS exactly as run
14 did, and then the ECO. The two stages of the ECO printed::

    ECO capture length: 528010 cells at the start
    ECO capture length: 30 cells added, none of release 1.1 moved
    ECO capture length: 77 nets routed again
    ECO capture length: 199 fillers of release 1.1 taken out under new cells: FILLER_198_2579 ...
    ECO capture length on the router's extraction: setup 0.578 ns, hold 0.083 ns
    ECO repair before: endpoints of the change at worst setup 1.054864 ns, hold 0.0812 ns
    ECO repair round 1: 2 hold pads
    ECO repair: 2 hold pads, 4 nets routed again
    ECO repair: no antenna violation left after 0 rounds of repair
    ECO repair after, on the router's extraction: endpoints of the change at worst setup 1.209584 ns, hold 0.115795 ns

The new flops joined clusters of their own gates: the three BANKS flops one each on clusters of the response gate
(4, 5 and 5 flops, 24.7, 23.1 and 25.8 fF) and the copies on clusters of the capture control gate (up to 5 flops
and 23.6 fF). The BANKS flops follow ``u_equalizer.history[15]`` in chain 10, and the copies follow
``u_capture.g_bank[1].wdata_q[23]`` in chain 3.

The frozen check of the ECO's sign-off, against release 1.1's final layout, found 0 changes in the ports, pins,
pin order, outline, placement and clock tree, the six new sinks excepted, and no exception that matched nothing.
Its figures against the estimate:

=================  ============  ========================================
figure             estimate      run 16
=================  ============  ========================================
cells added        39            32 (6 flops, 24 gates, 2 hold pads)
cells removed      0             0
cells resized      0             0
cells moved        0             0
nets rerouted      about 90      101
=================  ============  ========================================

No antenna diode and no clock cell was needed, and the 199 fillers under the new cells are the only cells of
release 1.1 that are gone. Of the 101 nets, 81 are those that the two stages routed again: 33 new
nets, 44 of release 1.1 and the 4 nets of the two pads. The other 20 are neighbouring nets whose wires the router
moved to make way, which its detailed routing may do and the estimate did not count.

Sign-off::

    SIGNOFF PASS fbrx_align: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fbrx_align_capture_length: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 794 s
    PASS  goals        13 of 13 items passed, 0 s

Release 1.1's record did not change, so its part equals run 14. The ECO's figures were recorded in
``runs/signoff.csv`` under ``fbrx_align_capture_length``.

Then, on the same build, with the release bars::

    signoff run signoff/fbrx_align_capture_length.toml --release

    PASS  frozen       7 of 7 items passed, 514 s
    PASS  rtl          7 of 7 items passed, 2016 s
    PASS  lvs          11 of 11 items passed, 1700 s
    PASS  drc          3 of 3 items passed, 1762 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fbrx_align_capture_length: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/fbrx_align.toml --release

    PASS  rtl          7 of 7 items passed, 1584 s
    PASS  lvs          11 of 11 items passed, 1726 s
    PASS  drc          3 of 3 items passed, 1773 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fbrx_align: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` took 2 hours 15 minutes and exited with an error, because the equivalence checker gave no answer
on the ECO's final netlist (below). Run 16 started from commit ``ee35b19``. Commit ``19e1a2f``, which splits
``make eco-equiv`` into the reference netlist's proof and the final netlist's, was pulled into the checkout while
``make eco-finish`` ran the ECO's shift variant, before its equivalence step started a make of its own; it changes
nothing that an earlier step read.

Before and after
----------------

Worst slack in ns, setup / hold, by the sign-off command; TNS is zero everywhere.

=========  =======  ==================  ==================
mode       corner   1.1 (run 14)        1.2 (run 16)
=========  =======  ==================  ==================
func       slow     +0.542 / +0.221     +0.542 / +0.207
func       typical  +2.398 / +0.142     +2.391 / +0.142
func       fast     +2.993 / +0.087     +2.992 / +0.087
shift      slow     +5.456 / +0.322     +5.448 / +0.324
shift      typical  +7.165 / +0.194     +7.160 / +0.193
shift      fast     +8.136 / +0.103     +8.134 / +0.103
capture    slow     +1.266 / +0.322     +1.276 / +0.324
capture    typical  +4.464 / +0.194     +4.464 / +0.193
capture    fast     +6.218 / +0.103     +6.217 / +0.103
=========  =======  ==================  ==================

==========================================  ========================  ========================
figure                                      1.1 (run 14)              1.2 (run 16)
==========================================  ========================  ========================
clk insertion / skew, slow (ns)             2.211 / 0.477             2.212 / 0.477
clk insertion / skew, typical (ns)          1.416 / 0.347             1.417 / 0.347
clk insertion / skew, fast (ns)             0.939 / 0.253             0.940 / 0.253
hold buffers, share of cell area            5.28%                     5.27%
functional workload: power, drop VDD / VSS  56.46 mW, 0.662 / 0.641%  56.48 mW, 0.662 / 0.641%
shift workload: power, drop VDD / VSS       35.92 mW, 0.410 / 0.402%  35.95 mW, 0.411 / 0.402%
cells placed / cell area (um2)              49,612 / 736,900          49,644 / 737,626
scan flops, chain lengths                   4,458, 371 to 372         4,464, 371 to 375
scan shares G0 / G1 / G2                    34.1 / 33.7 / 32.2%       34.1 / 33.7 / 32.2%
==========================================  ========================  ========================

The worst functional hold at the slow corner fell from +0.221 to +0.207 ns, at bank 1's SRAM data input 23, whose
driving flop the ECO made the scan predecessor of the copy flops, so its net was routed again; it is not a target. Power rose by 0.04% (functional) and 0.08% (shift), and each drop by at most 0.1% of its value,
within the plan's 0.1%.

Own checks on the ECO's layout
------------------------------

``make eco-finish`` ran them on the ECO's final netlist and layout, with the ECO's sign-off extraction::

    SIGNOFF PARTIAL fbrx_align_capture_length-shift (not signed off): 2 passed    (power 35.945 mW)
    scan check: PASS          G0 1523 (34.1%), G1 1504 (33.7%), G2 1437 (32.2%); chain lengths 371 to 375
    shift hold proof: PASS
    scan shift simulation: PASS
    PASS clock_tree_slow insertion/skew ns s_axil_aclk 2.112/0.230, clk 2.212/0.477, together 2.212/0.477
    PASS clock_tree_typ insertion/skew ns s_axil_aclk 1.334/0.148, clk 1.417/0.347, together 1.417/0.347
    PASS clock_tree_fast insertion/skew ns s_axil_aclk 0.898/0.098, clk 0.940/0.253, together 0.940/0.253
    PASS hold_buffers 5.27% (2891 cells, 38904.4 of 737626.2 um2), limit under 8%
    PASS outline aspect 1.601, utilization 53.7%
    PASS supply_taps pins VDD 6, VSS 6, largest offset 22.16 um (tolerance 25 um)
    XCHECK PASS               (the patched RTL; BANKS and its copy known after reset)
    XCHECK FAIL               (the planted fault: BANKS without reset, as it must)
    equivalence: proved in 27 s                   (reference netlist against the patched RTL)
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 699 s;
      no-proof no relation between the registers was found    (final netlist against the patched RTL)
    equivalence: exit 2, not proved
    handoff: 20 views in build/handoff, listed in MANIFEST.txt
    PASS unchanged: PASS: every arc of every model is within 0.021 ns of the block or more pessimistic.
    4 passed, 0 failed                            (the hand-off's planted faults)

Release 1.1's shift variant, own checks and hand-off, which ran beside the ECO's sign-off, passed as in run 14.

What went unchecked
-------------------

* The equivalence checker gave no answer on the ECO's final netlist within its 900 s budget: the 230 clock gates
  that the layout cloned have no partner in the RTL, and the same job gives no answer on release 1.1's final
  netlist either, which was never given to it before (release 1.1 proved the placed netlist). The checker proves
  the ECO's reference netlist equal to the patched RTL, and sign-off's equiv and rtl checks pass on the final
  netlist. The item stands in ``signoff/pending``.
* The kit's extra DRC rules were left out above 10,000 cells, as in every release.
* The ECO's bench runs in the sign-off command's simulation (Verilator). ``make sim``, the four-state simulator's
  run of the bench, still runs release 1.1's RTL and runs only; the four-state reset check does run on the patched
  copy.
