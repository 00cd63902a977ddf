# Legnicar-FBRX alignment engine (`fbrx_align`)

`fbrx_align` lines up the observation samples of a DPD feedback receiver with the reference samples of the DPD
actuator, so that the coefficient estimator downstream receives matched pairs. The reference is delayed by whole
samples in a ring of two SRAMs, the observation is moved by fractions of a sample in a cubic Farrow resampler,
scaled by a complex gain and shaped by an adaptive complex equalizer, and three loops steer these from the error
between the two paths. Aligned pairs are written into up to eight capture SRAMs, 512 to 4,096 pairs a capture,
read back over AXI4-Lite and streamed out on AXI4-Stream. It is one flat block in IHP SG13G2 at 115 MHz with about
38,700 cells after synthesis, ten SRAMs and full scan in three staggered shift groups.

<img src="doc/figures/layout.png" alt="routed layout of release 1.4 (run 19d)" width="480">
<img src="doc/figures/layout_highlight.png" alt="the 108 spare clusters and 102 spare flops of release 1.4 (run 19d)" width="480">

## Targets and results

**Release 1.5 is not signed off, and it has no layout.** It adds CTRL[5] ADAPT_HOLD, which freezes the delay,
gain and tap loops for a capture armed while it is set, and was planned as a metal-only change of release 1.4's
layout. The patched RTL, model, vector cases and bench are complete, and the sign-off command's bench, coverage
and mutants checks pass on them. The layout stage stops at its first step: the new bit must load on every CTRL
write, and none of release 1.4's 102 spare flops sits on a clock leaf that opens on every CTRL write, while moving
a flop's clock pin would change the clock tree (run 20, `runs/r20_release_1_5_flop_choice.rst`, and
`doc/release_1.5.rst`). Release 1.4 stays the newest signed-off release, and the table below is its own.

Release 1.4 is built from commit `a681f92`. It adds 1,506
spare cells in 108 clusters to release 1.2's final layout, for a later metal-only fix: release 1.3's spare gates
and ties, and 102 spare flops held in reset on gated-clock leaves and off the scan chains. No cell of release 1.2
moved, and its function, chains and scan logic are unchanged. Release 1.3 was not signed off and is replaced.
Release 1.2 added the capture length register CAPTURE_LENGTH as a functional ECO on release 1.1's layout. Figures
are from run 19d (`runs/r19_release_1_4_mean_arrival.rst`): `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of that
commit, which rebuilt releases 1.1 and 1.2 from the RTL to GDS with their sign-off as run 16 did, then made the
spare stage on release 1.2's final database, timed it and ran its whole sign-off, the shift-mode power runs, the
project's own checks, the equivalence checks and the hand-offs of all three releases, followed by `signoff run
--release` on release 1.4's configuration on the same build. The release notes are `doc/release_1.4.rst`,
`doc/release_1.3.rst`, `doc/release_1.2.rst`, `doc/release_1.1.rst` and `doc/release_1.0.rst`.

| target | specification | measured (run 19d, release 1.4) | status |
|---|---|---|---|
| core clock, setup in every mode at the slow and fast corners, 5% OCV, 260 ps uncertainty | 115 MHz (8.695 ns) | worst setup slack +0.542 ns (func, slow) | met |
| hold in every mode at both corners, 50 ps uncertainty | slack >= 0 | worst hold slack +0.087 ns (func, fast) | met |
| spares: setup at slow / hold at fast, each mode, against release 1.2 (run 16) less 0.010 ns | func +0.532 / +0.077, shift +5.438 / +0.093, capture +1.2664 / +0.093 ns | +0.542 / +0.087, +5.447 / +0.103, +1.2687 / +0.103 ns | met (capture setup by 2.3 ps) |
| spares: cells moved, removed, added, nets rerouted | 0, 0, at most 1,506, at most 1,000 (from the estimate) | 0, 0, 1,398, 509 | met |
| spares: frozen ports, pins, pin order, outline, placement, clock tree, logic | no change but the spare cells | 0 changes | met |
| spares: every functional cell within 160 um of a spare gate, every spare flop within 20 um of its clock gate and 80 um of its cluster's centre | as stated | 147.8, 18.0 and 78.5 um at worst | met |
| port budgets (reference 3.1, observation 4.35, pair stream 3.9, AXI4-Lite 8.7, scan 10 ns) | as stated | constrained, sdc and slack checks pass | met |
| throughput | 1 complex sample per cycle | 1.0 sample per cycle (bench workload) | met |
| clock insertion, functional, every corner, SRAM clock pins included | <= 3.0 ns | 2.217 ns slow, 1.422 typical, 0.944 fast | met |
| clock skew, functional, every corner | <= 0.6 ns | 0.482 ns slow, 0.352 typical, 0.258 fast | met |
| hold buffers | < 8% of cell area | 5.14% | met |
| outline | about 1.6:1 at 53%, die 4.33 to 4.40 mm2 | core 2,584.32 x 1,614.06 um (1.601), 54.2%, die 4.355 mm2 | met |
| static IR drop, functional workload | <= 1.6% | 0.666% VDD, 0.645% VSS at 56.9 mW | met |
| static IR drop, shift workload | <= 1.6% | 0.414% VDD, 0.404% VSS at 36.2 mW | met |
| scan | 12 chains, three groups, <= 35% per edge, lengths within 5% | 4,464 design flops, 371 to 375 a chain; 34.1%, 33.7%, 32.2% per edge (scan shift simulation of the final netlist); 102 spare flops off the chains | met |
| supply taps | three per rail on each of the north and south edges, TopMetal2 | 6 VDD and 6 VSS at 1/6, 1/2, 5/6 of the width | met |
| layers | signals Metal1 to TopMetal1, supply up to TopMetal2 | routing check passes | met |
| DRC and LVS (IHP decks, extra rules left out above 10,000 cells) | clean | DRC and LVS pass | met |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | met |
| cells | about 31,000 (ceiling 62,000) | 38,669 after synthesis at TAPS = 2 (release 1.1's netlist), 51,150 placed with scan, tree, repair, the ECO and the spares | over the plan, within the ceiling |

## What is closed and what is open

**Sign-off command.** Release 1.5's configuration gives `SIGNOFF OPEN fbrx_align_adapt_hold: 6 passed` (run
20d, on commit `e6ba1de`): lock, design, size, bench, coverage and mutants pass, and every check that needs a layout
stands open in `signoff/pending` with the cause above. Run 20c, `make signoff` on a fresh clone of `e71a396`,
rebuilt releases 1.1, 1.2 and 1.4 with `SIGNOFF PASS` (29, 30 and 30 passed), records unchanged and release 1.4's
final layout byte for byte run 19d's, and stopped at release 1.5's flop choice. On that build `signoff run
signoff/fbrx_align_spare_cells.toml --release` at `3223a29` again gave `SIGNOFF PASS fbrx_align_spare_cells: 31
passed` (run 20e). In run 19d, `make signoff` gave `SIGNOFF PASS fbrx_align: 29 passed`, `SIGNOFF PASS
fbrx_align_capture_length: 30 passed` and `SIGNOFF PASS fbrx_align_spare_cells: 30 passed` with `--record`, and
ended with exit 0. Releases 1.1 and 1.2 kept their figures and records. On the same build, `signoff run
signoff/fbrx_align_spare_cells.toml --release` gave `SIGNOFF PASS fbrx_align_spare_cells: 31 passed` (record 21 of 21) and ended with exit 0: release 1.4 is signed off. Release 1.4's frozen check passes all
eight items, so release 1.2's ports, pins, pin order, outline, placement, clock tree and logic are kept but for the
spare cells, and its goals check passes all 15 goals. `signoff/pending` holds no row of releases 1.1, 1.2 or 1.4.

**Own checks.** The shift variants of all three configurations pass, and on all three final layouts so do the scan
shift simulation through every chain, scan shares and chain lengths, the shift-hold proof, clock insertion and skew
at every corner, hold buffers, outline, supply taps, the four-state reset check, and the hand-off's comparison of
every timing model with the block and its planted faults. On release 1.4 the spare check, the scan scripts' spare
population and the structural step ahead of equivalence pass and fail on their planted faults. The equivalence
checker proves the final netlists of releases 1.1, 1.2 and 1.4 (without its spare cells) equal to their
synthesized netlists, which it proves equal to their RTL, and finds a planted wrong gate. The RTL of `rtl/` is
frozen at commit `d10be23`; the RTL of releases 1.2 and 1.4 is that RTL with `eco/capture_length/rtl.patch`.

Still open or weak:

- Release 1.5 has no layout and is not signed off (above). Its metal-only stage is written only up to the flop
  choice, and the clock wiring check (`scripts/check_clock_wiring.py`) has only release 1.4 to compare with
  itself, where it passes, and its planted faults, where it fails. A spare flop on a leaf of the CTRL, core
  response or core handshake gate needs a new base-layer revision.
- Capture setup at the slow corner of release 1.4 meets its goal by 2.3 ps only (1.2687 against 1.2664 ns), and
  the margin rests on sign-off's choice of reference register. No path changed, but the spare flops and their
  leaves' later edge still move the capture mean clock arrival, by about 1.5 ps, and the port budgets' reference,
  the register nearest the mean, becomes one whose late arrival is 7.7 ps later than release 1.2's (design review,
  row 28). The plan now orders leaves by the arrival they add, which lessens the move but does not hold the mean.
  Any later change of the clock sinks, such as a metal-only fix, can move the reference again.
- Spare flops are on no chain and are not tested by scan until a fix uses one. No metal-only fix has been tried.
- Six clusters have no spare flop, because no leaf in reach has a free slot with the slack to take one.
- The cell count is 23% above the plan's 31,000 even at the smallest allowed `TAPS` (run 01).
- The clock skew is 0.482 ns at the slow corner, within the 0.6 ns target, because the SRAM clock leaves keep their
  strongest buffer.
- The layout reads the layout flow platform's technology LEF, which differs from the kit's in the TopMetal1 pitch,
  a TopMetal2 spacing table and the top via rules (run 11). The cell and SRAM LEFs are the same as the kit's.
- The timing models may be up to 0.021 ns more optimistic than the block, the tolerance that the integration notes
  derive. The hand-off SDCs of func and capture count the port budgets from a register clock pin inside the block
  (`-reference_pin`), so they serve the block's own netlist, not an abstract.

## Hand-off

`make handoff-1.4`, which `make signoff` runs after release 1.4's sign-off, writes release 1.4's views into
`build/handoff-1.4` from the spare stage's final layout: the GDS, a LEF abstract, Liberty timing models of functional mode at the slow, typical and
fast corners and of scan shift at the slow and fast corners, the final netlist with scan and spares, the scan chain
file, SPEF per corner, SDC per mode, the clock insertion figures, timing and IR reports for both modes with the
worst register-to-register paths, the scan shift results, the comparison of every model arc with the block's own
timing and the spare list (`spare_cells.txt`, each spare's place, and each flop's clock gate, its enable and its
tie). `make handoff-faults` checks that the comparison rejects planted
faults. `make handoff-1.2` and `make handoff-1.1` write the earlier releases' views into `build/handoff-1.2` and
`build/handoff-1.1`. `make handoff` is kept for release 1.5 and stops, since release 1.5 has no layout. `doc/integration.rst` describes the views, the spare cells and how a metal-only fix uses
them, and the rule for on-chip variation that the chip applies to the models.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), the design-review table, the integration notes, pictures |
| `rtl/` | SystemVerilog, one module per file; `fbrx_align.sv` is the top |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift bench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional, shift and capture modes |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, repair, routing, ECO and spare-cell scripts |
| `eco/` | the changes of releases 1.2 (`capture_length/`) and 1.5 (`adapt_hold/`) to the RTL, bench, model and cases, as patches on copies of the tree |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure, the spare plan, its leaf delay fit, the spare netlist strip and the metal-only stage's flop choice |
| `signoff/` | the sign-off configurations of releases 1.1, 1.2 (the ECO), 1.4 (the spare cells) and 1.5 (the adaptation hold), the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `tests/` | test vectors (`cases/`) and planted faults for the project's own checks (`faults/`) |

## Building and testing

The tools are those listed in `tools/README.rst`, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed sign-off command `signoff`, which the project needs for its checks.

The test command, which CI runs, is:

    make ci

It runs the testbench with mutants through the sign-off command, synthesis, the flow through global placement,
the equivalence checker on the placed netlist, the early sign-off on the placed design, the project's own checks,
the four-state reset check, the ECO configuration's lock, design, bench and mutants on the patched copy, the patched
bench in the four-state simulator, release 1.4's configuration's lock, design and bench, and for release 1.5 its
configuration's lock, design and bench on its patched copy, that copy's bench in the four-state simulator, the
model's self-test and cases, and the two planted hold faults. A clean clone of `3e8e523` ran it in 16 min
(964 s, `ci: 15 passed, 0 failed`), and one of `6026d5f` in 24 min (1,425 s), both at low priority beside a release
run on ten threads.

`make signoff` is the one way the signed-off layouts are made. From a clean checkout it synthesizes, runs the flow
to GDS, extracts the routed design with the sign-off command's parasitics check (`make eco`, into
`build/signoff/routed`), runs the ECO stage on that extraction and the whole sign-off of release 1.1. Meanwhile it
builds the patched copy, synthesizes it as the ECO's reference netlist, and makes the ECO on release 1.1's final
database (`make eco-layout`). It then runs the ECO's whole sign-off while release 1.1's shift variant, own checks,
equivalence and hand-off run beside it. Next it plans and makes the spare stage on release 1.2's final database
(`make spare-layout`, which ends by timing the final layout with the sign-off command's parasitics and slack
checks) and runs its whole sign-off, while release 1.2's shift variant, own checks, four-state bench, equivalence
and hand-off run beside them (`make eco-finish`), and last release 1.4's shift variant, own checks, equivalence and
hand-off (`make spare-finish`). It took 2 hours 25 minutes on ten threads in run 19d and ended with exit 0.
Last it synthesizes release 1.5's patched copy and starts its metal-only stage (`make hold-layout`), which stops at
the flop choice, runs release 1.5's whole sign-off, which ends open, and its bench, model, equivalence and planted
faults (`make hold-finish`). Since release 1.5 has no layout, `make signoff` now fails, and make ends with exit 2 (run 20c).
`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars. `make sim` runs release
1.1's bench in the simulator, `make eco-sim` release 1.2's, `make hold-sim` release 1.5's, `make eco-bench` and
`make hold-bench` release 1.2's and 1.5's through the sign-off command, and `python3 model/gen_cases.py --check` checks the vectors against the model. `make view-compare` times
release 1.1's final layout on the layout flow platform's older timing views against the kit's, as figures only.
