# Legnicar-FBRX alignment engine (`fbrx_align`)

`fbrx_align` lines up the observation samples of a DPD feedback receiver with the reference samples of the DPD
actuator, so that the coefficient estimator downstream receives matched pairs. The reference is delayed by whole
samples in a ring of two SRAMs, the observation is moved by fractions of a sample in a cubic Farrow resampler,
scaled by a complex gain and shaped by an adaptive complex equalizer, and three loops steer these from the error
between the two paths. Aligned pairs are written into eight capture SRAMs, read back over AXI4-Lite and streamed
out on AXI4-Stream. It is one flat block in IHP SG13G2 at 115 MHz with about 38,700 cells after synthesis, ten
SRAMs and full scan in three staggered shift groups.

<img src="doc/figures/layout.png" alt="routed layout of release 1.0 (run 10)" width="480">

## Targets and results

Release 1.0 is built from commit `f236bbf`. Figures are from run 10 (`runs/r10_release.rst`): `make signoff` on a
fresh clone of that commit, which built the design from the RTL to GDS, ran the ECO stage on sign-off's own
extraction, the whole sign-off, the shift-mode power run, the project's own checks and the hand-off, followed by
`signoff run signoff/fbrx_align.toml --release` on the same build once the record held this layout's figures
(commit `41b0b86`). The release note is `doc/release_1.0.rst`.

| target | specification | measured (run 10) | status |
|---|---|---|---|
| core clock, setup in every mode at the slow and fast corners, 5% OCV, 260 ps uncertainty | 115 MHz (8.695 ns) | worst setup slack +0.546 ns (func, slow) | met |
| hold in every mode at both corners, 50 ps uncertainty | slack >= 0 | worst hold slack +0.089 ns (func, fast) | met |
| port budgets (reference 3.1, observation 4.35, pair stream 3.9, AXI4-Lite 8.7, scan 10 ns) | as stated | constrained, sdc and slack checks pass | met |
| throughput | 1 complex sample per cycle | 1.0 sample per cycle (bench workload) | met |
| clock insertion, functional, every corner, SRAM clock pins included | <= 3.0 ns | 2.173 ns slow, 1.388 typical, 0.922 fast | met |
| clock skew, functional, every corner | <= 0.6 ns | 0.398 ns slow, 0.249 typical, 0.167 fast | met |
| clock-pin slew at the typical corner | <= 150 ps | 136 ps | met |
| hold buffers | < 8% of cell area | 4.80% | met |
| outline | about 1.6:1 at 53%, die 4.33 to 4.40 mm2 | core 2,584.32 x 1,614.06 um (1.601), 53.7%, die 4.355 mm2 | met |
| static IR drop, functional workload (1.6% at the workload's power) | <= 1.6% | 0.63% VDD, 0.62% VSS at 55.1 mW | met |
| static IR drop, shift workload | <= 1.6% | 0.387% VDD, 0.381% VSS at 34.4 mW | met |
| scan | 12 chains, three groups, <= 35% per edge, lengths within 5% | 371 and 372 flops; 34.1%, 33.7%, 32.2% per edge (scan shift simulation of the final netlist) | met |
| supply taps | three per rail on each of the north and south edges, TopMetal2 | 6 VDD and 6 VSS at 1/6, 1/2, 5/6 of the width | met |
| layers | signals Metal1 to TopMetal1, supply up to TopMetal2 | routing check passes | met |
| DRC and LVS (IHP decks, extra rules left out above 10,000 cells) | clean | DRC and LVS pass | met |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | met |
| cells | about 31,000 (ceiling 62,000) | 38,669 after synthesis at TAPS = 2, 49,607 placed with scan, tree and repair | over the plan, within the ceiling |

## What is closed and what is open

**Signed off.** `signoff run signoff/fbrx_align.toml --release` gives `SIGNOFF PASS fbrx_align: 30 passed` on
release 1.0 (run 10), with the record check comparing the layout with its recorded figures. The `make signoff` run
of release 1.0 passed every check of the sign-off command but the record check, which compared the new layout with
run 08's figures (the capture-mode repair moved the endpoints under exceptions by two); the record was renewed from
this layout by the command itself. The shift variant (power
and IR drop) passes, and every one of the project's own checks passes on the final netlist and layout: scan shift
simulation through every chain, scan shares and chain lengths, shift-hold proof, clock insertion and skew at every
corner, hold buffers, outline, supply taps and the four-state reset check. `signoff/pending` is empty. The RTL is
frozen at commit `d10be23`.

The clock skew miss of run 06 (0.612 ns at the slow corner) was traced to the leaves that drive SRAM and flop clock
pins directly, which the balance step could not slow; the tree now puts delay cells ahead of them
(`runs/r07_clock_skew.rst`). Run 08 was the first `make signoff` from a clean checkout, and gave SIGNOFF PASS.
Timing the layout with the kit's newer cell Liberty then showed a 4 ps hold miss in capture mode, which the flow had
never repaired; capture mode now joins the repair (`runs/r09_capture_hold.rst`). The SRAM models assert their
access rules and the `busy_bank` run reads a bank under capture, so every drawn mutant is caught.

Still open or weak:

- The cell count is 23% above the plan's 31,000 even at the smallest allowed `TAPS` (run 01).
- Sign-off times the cells with the layout flow's Liberty (revision 0.1.3), while the kit's revision 0.1.4 is
  slower on some paths. With 0.1.4 the release layout keeps +0.260 ns of setup and +0.072 ns of hold
  (`make kit-timing`), which no sign-off check judges.
- The timing models leave out the 5% derates on clock-to-output delays (up to 0.23 ns at the slow corner), and the
  shift models leave out the shift-mode exceptions with `-to` or `-through`.

## Hand-off

`make handoff`, which `make signoff` runs last, writes the views into `build/handoff` from the final layout: the
GDS, a LEF abstract, Liberty timing models of functional mode at the slow, typical and fast corners and of scan
shift at the slow and fast corners, the final netlist with scan, the scan chain file, SPEF per corner, SDC per mode,
the clock insertion figures, timing and IR reports for both modes, the scan shift results and a comparison of model
arcs with the block's own timing. `doc/integration.rst` describes them.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), the design-review table, the integration notes, pictures |
| `rtl/` | SystemVerilog, one module per file; `fbrx_align.sv` is the top |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift bench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional, shift and capture modes |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, repair, routing and ECO scripts |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `tests/` | test vectors (`cases/`) and planted faults for the project's own checks (`faults/`) |

## Building and testing

The tools are those listed in `tools/README.rst`, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed sign-off command `signoff`, which the project needs for its checks.

The test command, which CI runs, is:

    make ci

It runs the testbench with mutants through the sign-off command, synthesis, the flow through global placement,
the equivalence checker on the placed netlist, the early sign-off on the placed design, the project's own checks
and the four-state reset check.

`make signoff` is the one way the signed-off layout is made. From a clean checkout it synthesizes, runs the flow to
GDS, extracts the routed design with the sign-off command's parasitics check (`make eco`, into
`build/signoff/routed`), runs the ECO stage on that extraction, and then runs the whole sign-off, the shift-mode
power and drop, the project's own checks (`make final-checks`) and `make handoff`. It takes about an hour on ten
threads. `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release`
applies the release bars. `make sim` runs the bench in the simulator and `python3 model/gen_cases.py --check`
checks the vectors against the model.
