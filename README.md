# Legnicar-FBRX alignment engine (`fbrx_align`)

`fbrx_align` lines up the observation samples of a DPD feedback receiver with the reference samples of the DPD
actuator, so that the coefficient estimator downstream receives matched pairs. The reference is delayed by whole
samples in a ring of two SRAMs, the observation is moved by fractions of a sample in a cubic Farrow resampler,
scaled by a complex gain and shaped by an adaptive complex equalizer, and three loops steer these from the error
between the two paths. Aligned pairs are written into up to eight capture SRAMs, 512 to 4,096 pairs a capture,
read back over AXI4-Lite and streamed out on AXI4-Stream. It is one flat block in IHP SG13G2 at 115 MHz with about
38,700 cells after synthesis, ten SRAMs and full scan in three staggered shift groups.

<img src="doc/figures/layout.png" alt="routed layout of release 1.2 (run 16)" width="480">

## Targets and results

Release 1.2 is built from commit `ee35b19`. It adds the capture length register CAPTURE_LENGTH as a functional ECO
on release 1.1's signed-off layout: no cell of release 1.1 moved, and 32 cells were added. Figures are from run 16
(`runs/r16_release_1_2.rst`): `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of that commit, which rebuilt
release 1.1 from the RTL to GDS with its sign-off exactly as run 14 did, then made the ECO on release 1.1's final
database and ran its whole sign-off, the shift-mode power run, the project's own checks on the ECO's layout, the
equivalence checks and the hand-off, followed by `signoff run --release` on both configurations on the same build.
The release notes are `doc/release_1.2.rst`, `doc/release_1.1.rst` and `doc/release_1.0.rst`.

| target | specification | measured (run 16, release 1.2) | status |
|---|---|---|---|
| core clock, setup in every mode at the slow and fast corners, 5% OCV, 260 ps uncertainty | 115 MHz (8.695 ns) | worst setup slack +0.542 ns (func, slow) | met |
| hold in every mode at both corners, 50 ps uncertainty | slack >= 0 | worst hold slack +0.087 ns (func, fast) | met |
| ECO: setup at slow / hold at fast, each mode, against release 1.1 (run 14) less 0.02 ns | func +0.522 / +0.067, shift +5.436 / +0.083, capture +1.246 / +0.083 ns | +0.542 / +0.087, +5.448 / +0.103, +1.276 / +0.103 ns | met |
| ECO: cells moved, cells added, nets rerouted | 0, at most 78, at most 180 (twice the estimate) | 0, 32, 101 | met |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | no change but the six new clock sinks | 0 changes | met |
| port budgets (reference 3.1, observation 4.35, pair stream 3.9, AXI4-Lite 8.7, scan 10 ns) | as stated | constrained, sdc and slack checks pass | met |
| throughput | 1 complex sample per cycle | 1.0 sample per cycle (bench workload) | met |
| clock insertion, functional, every corner, SRAM clock pins included | <= 3.0 ns | 2.212 ns slow, 1.417 typical, 0.940 fast | met |
| clock skew, functional, every corner | <= 0.6 ns | 0.477 ns slow, 0.347 typical, 0.253 fast | met |
| hold buffers | < 8% of cell area | 5.27% | met |
| outline | about 1.6:1 at 53%, die 4.33 to 4.40 mm2 | core 2,584.32 x 1,614.06 um (1.601), 53.7%, die 4.355 mm2 | met |
| static IR drop, functional workload | <= 1.6% | 0.662% VDD, 0.641% VSS at 56.5 mW | met |
| static IR drop, shift workload | <= 1.6% | 0.411% VDD, 0.402% VSS at 35.9 mW | met |
| scan | 12 chains, three groups, <= 35% per edge, lengths within 5% | 371 to 375 flops; 34.1%, 33.7%, 32.2% per edge (scan shift simulation of the final netlist) | met |
| supply taps | three per rail on each of the north and south edges, TopMetal2 | 6 VDD and 6 VSS at 1/6, 1/2, 5/6 of the width | met |
| layers | signals Metal1 to TopMetal1, supply up to TopMetal2 | routing check passes | met |
| DRC and LVS (IHP decks, extra rules left out above 10,000 cells) | clean | DRC and LVS pass | met |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | met |
| cells | about 31,000 (ceiling 62,000) | 38,669 after synthesis at TAPS = 2 (release 1.1's netlist), 49,644 placed with scan, tree, repair and the ECO | over the plan, within the ceiling |

## What is closed and what is open

**Sign-off command.** On the build of run 16, `signoff run signoff/fbrx_align_capture_length.toml --release`
gives `SIGNOFF PASS fbrx_align_capture_length: 31 passed` and `signoff run signoff/fbrx_align.toml --release` gives
`SIGNOFF PASS fbrx_align: 30 passed`. The `make signoff` run gave `SIGNOFF PASS fbrx_align: 29 passed` and `SIGNOFF PASS
fbrx_align_capture_length: 30 passed` with `--record`; release 1.1's figures equal its committed record, and the
ECO's were recorded. The ECO's frozen check found no change to release 1.1's ports, pins, pin order, outline,
placement or clock tree but the six new clock sinks.

**Own checks.** The shift variants of both configurations pass, and on both final layouts so do the scan shift
simulation through every chain, scan shares and chain lengths, the shift-hold proof, clock insertion and skew at
every corner, hold buffers, outline, supply taps, the four-state reset check (on the patched copy with BANKS and
its copy known after reset, and failing on its planted fault), and the hand-off's comparison of every timing model
with the block and its planted faults. The equivalence checker proves the ECO's reference netlist equal to the
patched RTL, but gives no answer on the ECO's final netlist (first open item), so `make signoff` ends with that
failure. The RTL of `rtl/` is frozen at commit `d10be23`; release 1.2's RTL is that RTL with
`eco/capture_length/rtl.patch`.

Still open or weak:

- The equivalence checker gives no answer within its 900 s budget on the ECO's final netlist, since the layout's
  230 cloned clock gates have no partner in the RTL; it gives none on release 1.1's final netlist either. It proves
  the ECO's reference netlist (the patched RTL synthesized) equal to the patched RTL, and sign-off's equiv and rtl
  checks pass on the final netlist against both. The item stands in `signoff/pending`, so release 1.2 is not
  signed off by the project's own definition until it is closed.
- The cell count is 23% above the plan's 31,000 even at the smallest allowed `TAPS` (run 01).
- Capture-mode setup at the slow corner is +1.276 ns, 0.010 ns above release 1.1's and 0.030 ns above the ECO's
  target. Its worst paths run from the last scan group's inputs, whose hold padding for shift mode sets the figure.
- The clock skew is 0.477 ns at the slow corner, within the 0.6 ns target, because the SRAM clock leaves keep their
  strongest buffer.
- The layout reads the layout flow platform's technology LEF, which differs from the kit's in the TopMetal1 pitch,
  a TopMetal2 spacing table and the top via rules (run 11). The cell and SRAM LEFs are the same as the kit's.
- The timing models may be up to 0.021 ns more optimistic than the block, the tolerance that the integration notes
  derive. The hand-off SDCs of func and capture count the port budgets from a register clock pin inside the block
  (`-reference_pin`), so they serve the block's own netlist, not an abstract.

## Hand-off

`make handoff`, which `make signoff` runs last, writes release 1.2's views into `build/handoff` from the ECO's
final layout: the GDS, a LEF abstract, Liberty timing models of functional mode at the slow, typical and fast
corners and of scan shift at the slow and fast corners, the final netlist with scan, the scan chain file, SPEF per
corner, SDC per mode, the clock insertion figures, timing and IR reports for both modes with the worst
register-to-register paths, the scan shift results and the comparison of every model arc with the block's own
timing. `make handoff-faults` checks that the comparison rejects planted faults. `make handoff-1.1` writes release
1.1's views into `build/handoff-1.1`. `doc/integration.rst` describes the views and the rule for on-chip variation
that the chip applies to the models.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), the design-review table, the integration notes, pictures |
| `rtl/` | SystemVerilog, one module per file; `fbrx_align.sv` is the top |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift bench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional, shift and capture modes |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, repair, routing and ECO scripts |
| `eco/` | release 1.2's change to the RTL, bench, model and cases, as patches on a copy of the tree |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, the specification's limits and the open items |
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
the four-state reset check, and the ECO configuration's lock, design, bench and mutants on the patched copy.

`make signoff` is the one way the signed-off layouts are made. From a clean checkout it synthesizes, runs the flow
to GDS, extracts the routed design with the sign-off command's parasitics check (`make eco`, into
`build/signoff/routed`), runs the ECO stage on that extraction and the whole sign-off of release 1.1. Meanwhile it
builds the patched copy, synthesizes it as the ECO's reference netlist, and makes the ECO on release 1.1's final
database (`make eco-layout`). It then runs the ECO's whole sign-off while release 1.1's shift variant, own checks
and hand-off run beside it, and last the ECO's shift variant, own checks, equivalence checks and hand-off
(`make eco-finish`). It took 2 hours 15 minutes on ten threads in run 16, and it fails while the ECO's final netlist is not
proved by the equivalence checker. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. `make sim` runs release 1.1's bench in the simulator,
`make eco-bench` the ECO's through the sign-off command, and `python3 model/gen_cases.py --check` checks the
vectors against the model. `make view-compare` times release 1.1's final layout on the layout flow platform's older
timing views against the kit's, as figures only.
