# Legnicar-FBRX alignment engine (`fbrx_align`)

`fbrx_align` lines up the observation samples of a DPD feedback receiver with the reference samples of the DPD
actuator, so that the coefficient estimator downstream receives matched pairs. The reference is delayed by whole
samples in a ring of two SRAMs, the observation is moved by fractions of a sample in a cubic Farrow resampler,
scaled by a complex gain and shaped by an adaptive complex equalizer, and three loops steer these from the error
between the two paths. Aligned pairs are written into eight capture SRAMs, read back over AXI4-Lite and streamed
out on AXI4-Stream. It is one flat block in IHP SG13G2 at 115 MHz with about 38,700 cells after synthesis, ten
SRAMs and full scan in three staggered shift groups.

<img src="doc/figures/layout.png" alt="routed layout of release 1.1 (run 14)" width="480">

## Targets and results

Release 1.1 is built from commit `7e85e9d`. It is signed off on the kit's own timing views (cell Liberty
revision 0.1.4 and the kit's Liberty of both SRAMs) from synthesis to hand-off. Figures are from run 14
(`runs/r14_release.rst`): `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of that commit, which built the
design from the RTL to GDS, ran the ECO stage on sign-off's own extraction, the whole sign-off, the shift-mode power
run, the project's own checks, the hand-off and its planted faults, followed by `signoff run
signoff/fbrx_align.toml --release` on the same build. The release note is `doc/release_1.1.rst`; release 1.0 and
its figures are in `doc/release_1.0.rst`.

| target | specification | measured (run 14) | status |
|---|---|---|---|
| core clock, setup in every mode at the slow and fast corners, 5% OCV, 260 ps uncertainty | 115 MHz (8.695 ns) | worst setup slack +0.542 ns (func, slow); +0.641 ns register to register | met |
| hold in every mode at both corners, 50 ps uncertainty | slack >= 0 | worst hold slack +0.087 ns (func, fast) | met |
| port budgets (reference 3.1, observation 4.35, pair stream 3.9, AXI4-Lite 8.7, scan 10 ns) | as stated | constrained, sdc and slack checks pass | met |
| throughput | 1 complex sample per cycle | 1.0 sample per cycle (bench workload) | met |
| clock insertion, functional, every corner, SRAM clock pins included | <= 3.0 ns | 2.211 ns slow, 1.416 typical, 0.939 fast | met |
| clock skew, functional, every corner | <= 0.6 ns | 0.477 ns slow, 0.347 typical, 0.253 fast | met |
| clock-pin slew at the typical corner | <= 150 ps | 132 ps | met |
| hold buffers | < 8% of cell area | 5.28% | met |
| outline | about 1.6:1 at 53%, die 4.33 to 4.40 mm2 | core 2,584.32 x 1,614.06 um (1.601), 53.7%, die 4.355 mm2 | met |
| static IR drop, functional workload (1.6% at the workload's power) | <= 1.6% | 0.662% VDD, 0.641% VSS at 56.5 mW | met |
| static IR drop, shift workload | <= 1.6% | 0.410% VDD, 0.402% VSS at 35.9 mW | met |
| scan | 12 chains, three groups, <= 35% per edge, lengths within 5% | 371 and 372 flops; 34.1%, 33.7%, 32.2% per edge (scan shift simulation of the final netlist) | met |
| supply taps | three per rail on each of the north and south edges, TopMetal2 | 6 VDD and 6 VSS at 1/6, 1/2, 5/6 of the width | met |
| layers | signals Metal1 to TopMetal1, supply up to TopMetal2 | routing check passes | met |
| DRC and LVS (IHP decks, extra rules left out above 10,000 cells) | clean | DRC and LVS pass | met |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | met |
| cells | about 31,000 (ceiling 62,000) | 38,669 after synthesis at TAPS = 2, 49,612 placed with scan, tree and repair | over the plan, within the ceiling |

Against release 1.0 on the same kit views (run 11), the worst setup at the slow corner is +0.542 against +0.260 ns
in functional mode, +5.456 against +5.050 in shift and +1.266 against +1.265 in capture, and the worst hold at the
fast corner is +0.087, +0.103 and +0.103 against +0.072 in every mode.

## What is closed and what is open

**Signed off.** `signoff run signoff/fbrx_align.toml --release` gives `SIGNOFF PASS fbrx_align: 30 passed` on release 1.1 (run 14),
with the sign-off command reading the kit's cell and SRAM Liberty at every corner. The `make signoff` run of the
release gave `SIGNOFF PASS fbrx_align: 29 passed` with `--record`, whose figures equal the committed record. The shift variant (power and IR drop) passes, and every one of the project's own checks
passes on the final netlist and layout: scan shift simulation through every chain, scan shares and chain lengths,
shift-hold proof, clock insertion and skew at every corner, hold buffers, outline, supply taps, the four-state reset
check, and the hand-off's comparison of every timing model with the block and its planted faults.
`signoff/pending` is empty. The RTL is frozen at commit `d10be23`.

Release 1.1 moved every timing step to one revision of the kit's views (`runs/r11_kit_views.rst`). The two
revisions differ in the pins' capacitance ranges, which slowed the long multiplier paths by about 0.35 ns at the
slow corner. Rebuilt on the kit's views, the clock tree left a weak leaf buffer on a long net to an SRAM clock pin,
over the SRAM's slew limit; such leaves now keep the largest buffer (`runs/r12_kit_layout.rst`). The timing models
now come with a rule for on-chip variation that the chip applies, and every port group of every model is checked
against the block timed flat (`doc/integration.rst`, Hand-off).

Still open or weak:

- The cell count is 23% above the plan's 31,000 even at the smallest allowed `TAPS` (run 01).
- Capture-mode setup at the slow corner is +1.266 ns against release 1.0's +1.265 ns on the same views, so it keeps
  that margin by 1.7 ps. Its worst paths run from the last scan group's inputs, whose hold padding for shift mode
  (about 6 ns of delay cells) sets the figure.
- The clock skew rose to 0.477 ns at the slow corner (release 1.0 on the kit's views: 0.398 ns), because the SRAM
  clock leaves keep their strongest buffer. It is within the 0.6 ns target.
- The layout still reads the layout flow platform's technology LEF, which differs from the kit's in the TopMetal1
  pitch, a TopMetal2 spacing table and the top via rules (run 11). The cell and SRAM LEFs are the same as the kit's.
- The timing models may be up to 0.021 ns more optimistic than the block, the tolerance that the integration notes
  derive from the table lookup and the two timers. The hand-off SDCs of func and capture count the port budgets
  from a register clock pin inside the block (`-reference_pin`), so they serve the block's own netlist, not an
  abstract. The models leave out two shift-mode exceptions on the functional outputs, which the chip adds.

## Hand-off

`make handoff`, which `make signoff` runs last, writes the views into `build/handoff` from the final layout: the
GDS, a LEF abstract, Liberty timing models of functional mode at the slow, typical and fast corners and of scan
shift at the slow and fast corners, the final netlist with scan, the scan chain file, SPEF per corner, SDC per mode,
the clock insertion figures, timing and IR reports for both modes with the worst register-to-register paths, the
scan shift results and the comparison of every model arc with the block's own timing. `make handoff-faults` checks
that the comparison rejects planted faults. `doc/integration.rst` describes the views and the rule for on-chip
variation that the chip applies to the models.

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
checks the vectors against the model. `make view-compare` times the final layout on the layout flow platform's
older timing views against the kit's, as figures only.
