Run 22: release 1.6 from the repaired RTL on the frozen outline
===============================================================

Release 1.6 is the first layout made from the RTL since release 1.1. ``rtl/`` holds release 1.2's capture length
with the repairs of the bus side, the capture controller, the timing detector, the delay loop and the LMS engine
(*Design review*, rows 36 to 42; runs 21 in ``r21_loop_repairs.rst``, ``r21_lms_repairs.rst`` and
``r21_shift_workload.rst``). The flow, its floorplan, pins, grid, tree and repair settings are release 1.1's.

Two layouts of the repaired RTL came before this run, both in a working build. The first found the shift groups out
of balance. The smaller detector (121 flops fewer) and LMS engine (64 fewer) left G0 at 35.7% of the scan flops,
over the 35% per edge, and the scan check and the hand-off's chain check failed on it while every sign-off check
passed but the bench run whose reset model was still release 1.4's. The pair stream's 66 output registers then
moved to G1 (34.1%, 33.8% and 32.0%), and the second layout met timing with +0.487 ns of setup after the ECO
stage and passed the scan, shift-hold, outline and hold-buffer checks.

What was run
------------

A fresh clone of ``fc6fb16`` with ``build/`` linked to an empty folder outside the checkout ran ``make signoff
SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``. It synthesized, ran the flow to GDS, extracted the routed design with
the sign-off command's parasitics check, ran the ECO stage on that extraction and the whole sign-off, with the
shift-mode power and drop, the toggle share, the own checks, equivalence and the hand-off beside and after it. It
took 32 minutes and ended with exit 0. On the same build, ``signoff run signoff/fbrx_align.toml --release`` then
applied the release bars.

.. code-block:: text

   ECO before, on the parasitics read: setup 0.460 ns, hold 0.043 ns, TNS 0.000 ns
   ECO: 555 nets routed again
   ECO after, on the router's extraction: setup 0.487 ns, hold 0.096 ns, TNS 0.000 ns

   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  slack        57 of 57 items passed, 160 s
   PASS  gatesim      24 of 24 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 411 s
   PASS  ir           2 of 2 items passed, 441 s
   PASS  lvs          11 of 11 items passed, 700 s
   PASS  drc          3 of 3 items passed, 704 s
   PASS  rtl          7 of 7 items passed, 1279 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fbrx_align: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   drop/VDD  0.59433 % (at most 1.6), 7.13 mV at clk_tree_g0_trunk0 (1260.24, 1371.63)     functional
   drop/VDD  0.43075 % (at most 1.6), 5.17 mV at clk_tree_g0_trunk0 (1260.24, 1371.63)     shift
   toggle share per shift cycle: mean 50.00%, minimum 50.00% (cycle 0 from 58620.0 ns), maximum 50.00%
   chain lengths: 357 to 357
   scan shift simulation: PASS
   equivalence: proved in 1 s against build/synth/fbrx_align.v
   PASS: every arc of every model is within 0.021 ns of the block or more pessimistic.
   handoff: 20 views in build/handoff, listed in MANIFEST.txt

   signoff run signoff/fbrx_align.toml --release, 23 minutes:
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fbrx_align: 30 passed; not applicable: frozen, rebuilt, levels, faults

Results
-------

======================================  ===============================  ===============================
figure                                  release 1.4 (run 19d)            release 1.6 (run 22)
======================================  ===============================  ===============================
cells after synthesis                   38,669 (release 1.1's netlist)   37,847
placed cells                            51,150                           48,918
scan flops, shares per edge             4,464, 34.1 / 33.7 / 32.2%       4,284, 34.1 / 33.8 / 32.0%
chain lengths                           371 to 375                       357
setup at slow, func / shift / capture   +0.542 / +5.447 / +1.2687 ns     +0.473 / +5.577 / +1.220 ns
hold at fast, func / shift / capture    +0.087 / +0.103 / +0.103 ns      +0.088 / +0.102 / +0.102 ns
clock insertion and skew, slow          2.217 / 0.482 ns                 2.016 / 0.488 ns
hold buffers                            5.14%                            5.36%
utilization                             54.2%                            53.2%
functional power, drop VDD / VSS        56.9 mW, 0.666 / 0.645%          52.6 mW, 0.594 / 0.592%
shift power, drop VDD / VSS             36.2 mW, 0.414 / 0.404%          38.8 mW, 0.431 / 0.428%
shift toggle share                      not measured                     50.00% mean and minimum
coverage, lines / branches              passed (figures not kept here)   99.34 / 99.00%
mutants                                 30 of 30, 20 of 20               29 of 30, 20 of 20
======================================  ===============================  ===============================

The one surviving mutant leaves ``u_gain.product_ii`` without a reset. The gain stage's registers hold whatever
they start with until RUN opens their clock, and nothing that they feed reaches an output before the hold-off of
the first RUN cycle has run out, so no test of the ports can tell it apart. The proof that would replace it did
not decide in its time, and it stays a survivor. The shift power is higher than release 1.4's although the block
is smaller, because the window now toggles half of the scan flops on every edge. Release 1.6 has no spare cells,
so its area and power are not comparable with release 1.4's spare stage in that respect.

Not checked
-----------

The frozen and goals tables of releases 1.2 to 1.5 do not apply, since nothing of release 1.4's layout is kept but
its outline and the flow's inputs. The record check wrote release 1.6's figures over release 1.1's in
``runs/signoff.csv``. The model runs of run 21 cover 6 million cycles of the coupled loops, not the 60 million of
the finding. Glitch power is not counted in either workload.
