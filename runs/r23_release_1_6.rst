Run 23: release 1.6 with 5.0 um between the TopMetal2 straps of a pair
======================================================================

Run 22's layout ran the VDD and VSS straps of each TopMetal2 pair 4.0 um apart. They are 8.0 um wide and run side
by side over 2,546 um, and the kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um
over a parallel run of more than 50 um, so the grid broke it in 16 places, once for each pair. The sign-off
command's DRC passed that layout. Commit ``a62350d`` sets the space between the straps of a pair to 5.0 um and
changes nothing else. The straps keep their width, pitch and offset, the VSS strap of each pair lies 1 um further
north, and the supply pins, which take their place from the TopMetal1 straps, stay where they were. The RTL,
constraints and every other flow setting are those of run 22 (``fc6fb16``), and synthesis gave the same 37,847
cells.

What was run
------------

A fresh clone of ``a62350d`` with ``build/`` linked to an empty folder outside the checkout ran ``make signoff
SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``, as in run 22. It took 33 minutes and ended with exit 0. On the same
build, ``signoff run signoff/fbrx_align.toml --release`` then applied the release bars. The floorplan check with
the wide-line item of commit ``22dc86c`` ran on the placed design of the same build (``scripts/check_floorplan.py``
and ``tests/faults/check_floorplan/run.sh``).

.. code-block:: text

   ECO before, on the parasitics read: setup 0.517 ns, hold 0.038 ns, TNS 0.000 ns
   ECO: 717 nets routed again
   ECO after, on the router's extraction: setup 0.525 ns, hold 0.096 ns, TNS 0.000 ns

   PASS  bench        16 of 16 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  slack        57 of 57 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  mutants      2 of 2 items passed, 518 s
   PASS  ir           2 of 2 items passed, 601 s
   PASS  lvs          11 of 11 items passed, 856 s
   PASS  drc          3 of 3 items passed, 892 s
   PASS  rtl          7 of 7 items passed, 1182 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fbrx_align: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   drop/VDD  0.60033 % (at most 1.6), 7.2 mV at clk_tree_g1_leaf35 (810.21, 1107.71)      functional
   drop/VDD  0.43142 % (at most 1.6), 5.18 mV at _38219_ (1417.78, 1447.38)               shift
   toggle share per shift cycle: mean 50.00%, minimum 50.00% (cycle 0 from 58620.0 ns), maximum 50.00%
   chain lengths: 357 to 357
   scan shift simulation: PASS
   equivalence: proved in 1 s against build/synth/fbrx_align.v
   PASS unchanged: PASS: every arc of every model is within 0.021 ns of the block or more pessimistic.
   handoff: 20 views in build/handoff, listed in MANIFEST.txt

   PASS TopMetal2 wide-line space: 32 lines wider than 5 um; closest neighbour over a run of more than 50 um at
        5.00 um, at least 5 um
   PASS def_topmetal2_pair_close caught: FAIL TopMetal2 wide-line space: ... at 4.00 um, at least 5 um; 16 closer,
        first 4.00 um over 2546.0 um between (46.16, 50.68, 2600.16, 58.68) and (38.16, 38.68, 2592.16, 46.68)

   signoff run signoff/fbrx_align.toml --release, 19 minutes:
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fbrx_align: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's deck on the final GDS
-------------------------------

The kit's ``run_drc.py`` ran once on the final GDS with its TopMetal2 table alone, in deep mode and with its
recommended rules, which it runs unless told not to (``--table=topmetal2 --run_mode=deep``). It ran TM2.a, TM2.b
and TM2.bR and found no marker, in 80 s. It ran again on a copy of that GDS in which a KLayout script had moved the
16 VSS straps of TopMetal2 1 um south, back to 4.0 um from their VDD straps, and found no marker there either. The
deck measures TM2.bR as a separation from all of TopMetal2 to its wide part, and KLayout shields such a check by
default: the wide line's own edge lies on the wide part's edge, between it and the neighbour, so no pair is ever
reported. The same separation measured in KLayout without shielding found 32 edge pairs on the moved copy, two for
each of the 16 pairs, and none on the final GDS. These runs were made by hand on run 23's build and are not part
of any make target. The project's own stand-in is the floorplan check's wide-line item above, which reads the
placed design; no signal is routed on TopMetal2, and the final DEF holds the same 44 TopMetal2 supply shapes as the
placed one.

Results
-------

======================================  ===============================  ===============================
figure                                  run 22 (4.0 um)                  run 23 (5.0 um)
======================================  ===============================  ===============================
TopMetal2 pair space, TM2.bR            4.00 um, 16 places below 5.0     5.00 um, none below
cells after synthesis                   37,847                           37,847
placed cells                            48,918                           48,488
scan flops, shares per edge             4,284, 34.1 / 33.8 / 32.0%       4,284, 34.1 / 33.8 / 32.0%
chain lengths                           357                              357
setup at slow, func / shift / capture   +0.473 / +5.577 / +1.220 ns      +0.520 / +5.893 / +1.302 ns
hold at fast, func / shift / capture    +0.088 / +0.102 / +0.102 ns      +0.088 / +0.104 / +0.104 ns
clock insertion and skew, slow          2.016 / 0.488 ns                 2.113 / 0.525 ns
clock insertion and skew, typ / fast    1.275 / 0.291, 0.859 / 0.196 ns  1.346 / 0.325, 0.925 / 0.233 ns
hold buffers                            5.36%                            5.69%
utilization                             53.2%                            53.2%
functional power, drop VDD / VSS        52.6 mW, 0.594 / 0.592%          52.8 mW, 0.600 / 0.592%
shift power, drop VDD / VSS             38.8 mW, 0.431 / 0.428%          39.0 mW, 0.431 / 0.430%
shift toggle share                      50.00% mean and minimum          50.00% mean and minimum
coverage, lines / branches              99.34 / 99.00%                   99.34 / 99.00%
mutants                                 29 of 30, 20 of 20               29 of 30, 20 of 20
======================================  ===============================  ===============================

The grid moved the placement, and with it the clock tree and the repair. The functional skew at the slow corner
rose from 0.488 to 0.525 ns of the 0.6 ns allowed, and the hold buffers from 5.36% to 5.69% of the cell area; setup
gained 0.047 ns. The drop is the same within 0.01 points. The surviving mutant is run 22's (``u_gain.product_ii``).

Not checked
-----------

The sign-off command's DRC runs the kit's main deck with its recommended rules, and its log shows that it ran
TM2.bR on this layout; the deck's shielding, above, applies there too. The extra rules were left out, as at every
release of over 10,000 cells. Whether another rule of the kit's deck is blind in the same way was not looked into.
The model runs of run 21 cover 6 million cycles of the coupled loops, not the 60 million of the finding. Glitch
power is not counted in either workload.
