=========================
fbrx_align release 1.2
=========================

Release 1.2 is release 1.1 with a selectable capture length, made as a functional ECO on release 1.1's signed-off
layout. A capture takes 512 to 4,096 pairs in whole banks, as CAPTURE_LENGTH (0x038, BANKS in [2:0], reset 7)
gives, so that the coefficient estimator can work on shorter records between updates while tracking. With BANKS at
7 the block behaves exactly as release 1.1, reset included (*fbrx_align interface*, Registers and Where requests
meet).

The RTL of ``rtl/`` stays frozen at commit ``d10be23``, the layout scripts and settings that build release 1.1 are
unchanged, and the locked limits are the same. ``make`` rebuilds release 1.1's database exactly: run 16 recorded the
same figures as run 14. The change is a set of patches in ``eco/capture_length/`` that make applies to a copy of
the tree, and two layout scripts that apply it to release 1.1's final database (*fbrx_align specification*,
Release 1.2: capture length).

Release 1.2 is built from commit ``ee35b19``. A fresh clone of that commit, with ``build/`` linked to an empty
folder outside the checkout, ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt release 1.1 and its sign-off
as run 14 did, then synthesized the patched copy as the ECO's reference netlist, made the ECO on release 1.1's
final database, and ran the whole sign-off of ``signoff/fbrx_align_capture_length.toml``, the shift variant, the
project's own checks on the ECO's layout, the equivalence check and the hand-off (run 16, recorded in
``runs/r16_release_1_2.rst``). The same build then ran ``signoff run signoff/fbrx_align_capture_length.toml
--release`` and ``signoff run signoff/fbrx_align.toml --release`` with the release bars.

Release 1.2's sign-off with the release bars gave ``SIGNOFF PASS fbrx_align_capture_length: 31 passed``, with the
frozen check of 7 items and the goals of 13 among them, and release 1.1's gave ``SIGNOFF PASS fbrx_align: 30 passed``. The project's
own checks pass on the ECO's layout, except that the equivalence checker gives no answer on its final netlist
(Open items).


What changed from 1.1
=====================

* CAPTURE_LENGTH at 0x038, BANKS in [2:0], RW, reset 7. A capture takes ``512 * (BANKS + 1)`` pairs from bank 0
  upward. BANKS is sampled at the edge that ends pair 0's cycle, so a write performed before that cycle, also while
  a capture is armed, applies to that capture, and one in pair 0's cycle or later to the next one. The last pair
  gets ``tlast``, sets CAPTURE_DONE, ends the CAPTURE count, re-arms in continuous mode and is the pair after which
  a deferred step of ``D`` comes. The pair index restarts at 0 after it. Banks above the length keep an earlier
  capture's data, and their reads never wait. ``rst_n`` sets BANKS to 7 and ``s_axil_aresetn`` alone leaves it.
* The netlist gains 32 cells: the 3 flops of BANKS in ``u_lite`` on the core response clock, the 3 flops of its
  copy in ``u_capture`` on the capture control clock, 24 gates and 2 hold pads. No cell of release 1.1 moved or
  changed, and the clock tree keeps every cell and place. The new flops are in scan chains 10 (G2) and 3 (G0),
  which now hold 375 and 374 flops.
* Ports, pins, the outline, the constraints and the port budgets are those of release 1.1.
* ``make handoff`` writes release 1.2's views into ``build/handoff``. ``make handoff-1.1`` still writes release
  1.1's into ``build/handoff-1.1``.


Targets of the ECO
==================

=================================================  ======================  ===================
target                                             limit                   run 16
=================================================  ======================  ===================
cells moved                                        0                       0
cells added                                        at most 78              32
nets rerouted                                      at most 180             101
func setup at slow / hold at fast (ns)             +0.522 / +0.067         +0.542 / +0.087
shift setup at slow / hold at fast (ns)            +5.436 / +0.083         +5.448 / +0.103
capture setup at slow / hold at fast (ns)          +1.246 / +0.083         +1.276 / +0.103
=================================================  ======================  ===================

The limits of cells and nets are twice the ECO's estimate of 39 cells and about 90 nets, and the slack limits are
run 14's figures less 0.02 ns. Every one is met (sign-off's goals check, 13 of 13).


Figures
=======

Worst slack in ns, setup / hold, by the sign-off command. Release 1.1 is run 14, release 1.2 is run 16. TNS is zero
in every column.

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
cells placed                                49,612                    49,644
cell area (um2)                             736,900                   737,626
scan flops, chain lengths                   4,458, 371 to 372         4,464, 371 to 375
scan shares G0 / G1 / G2                    34.1 / 33.7 / 32.2%       34.1 / 33.7 / 32.2%
==========================================  ========================  ========================

The ECO's reference netlist, the patched RTL synthesized, has 38,489 cells, against release 1.1's 38,669. It serves
the equivalence checks only, since the layout is release 1.1's netlist with the change made cell by cell.


Open items
==========

* The equivalence checker gives no answer within its 900 s budget on the ECO's final netlist, since the layout's
  230 cloned clock gates have no partner in the RTL. The same job gives no answer on release 1.1's final netlist.
  It proves the ECO's reference netlist equal to the patched RTL, and sign-off's equiv and rtl checks pass on the
  final netlist against both. The item stands in ``signoff/pending``, so ``make signoff`` still fails on it.
* The cell count is 23% over the plan's 31,000 at the smallest allowed ``TAPS``.
* Capture-mode setup at the slow corner is +1.276 ns, 0.030 ns above the ECO's target. Its worst paths start at
  the inputs of the last scan group, whose hold padding for shift mode sets the figure.
* The clock skew at the slow corner is 0.477 ns, within the 0.6 ns target.
* The layout reads the layout flow platform's technology LEF, which differs from the kit's in the TopMetal1 pitch,
  a TopMetal2 spacing table and the top via rules. The cell and SRAM LEFs equal the kit's.
* A timing model may be up to 0.021 ns more optimistic than the block on an arc, the tolerance that the integration
  notes derive. The hand-off SDCs of func and capture count the port budgets from a register clock pin inside the
  block, so they serve the block's own netlist and not an abstract.
