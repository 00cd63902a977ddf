# Legnicar-FBRX alignment engine (`fbrx_align`)

`fbrx_align` lines up the observation samples of a DPD feedback receiver with the reference samples of the DPD
actuator, so that the coefficient estimator downstream receives matched pairs. The reference is delayed by whole
samples in a ring of two SRAMs, the observation is moved by fractions of a sample in a cubic Farrow resampler,
scaled by a complex gain and shaped by an adaptive complex equalizer, and three loops steer these from the two
paths. Aligned pairs are written into up to eight capture SRAMs, 512 to 4,096 pairs a capture, read back over
AXI4-Lite and streamed out on AXI4-Stream. It is one flat block in IHP SG13G2 at 115 MHz with about 37,800 cells
after synthesis, ten SRAMs and full scan in three staggered shift groups.

<img src="doc/figures/layout.png" alt="routed layout of release 1.6 (run 23)" width="480">

## Targets and results

**Release 1.6 is the newest release.** It repairs seven faults of release 1.4's function (a capture read starved
by one-bank continuous captures, transfers across a core reset, the bus side taking a transfer in reset, the delay
loop walking off lock at its reset gains, the timing detector's dependence on the phase left on the gain output,
the gain loop running away beyond 90 degrees of the centre tap, and the free split between GAIN and the taps) and
the shift power workload, which now toggles half of the scan flops on every edge. The repairs go far beyond a
metal-only change, so release 1.6 is laid out anew from the RTL on the frozen outline of releases 1.1 to 1.4. It
has no spare cells and no ADAPT_HOLD. The release notes are `doc/release_1.6.rst`, and the earlier releases'
`doc/release_1.5.rst` to `doc/release_1.0.rst`.

Release 1.6 is built from commit `a62350d`, which keeps 5.0 um between the TopMetal2 straps of each supply pair.
The layout of `fc6fb16` (run 22) had 4.0 um there, which breaks the kit's rule TM2.bR, and is not release 1.6's.
Figures are from run 23 (`runs/r23_release_1_6.rst`): `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of
`a62350d`, which synthesized, ran the flow to GDS, the ECO stage on sign-off's extraction and the whole sign-off,
the shift-mode power and drop, the toggle share, the project's own checks, the equivalence checks and the hand-off,
followed by `signoff run signoff/fbrx_align.toml --release` on the same build. The later commits add the floorplan
check's TopMetal2 item and change documents and records only.

| target | specification | measured (run 23, release 1.6) | status |
|---|---|---|---|
| core clock, setup in every mode at the slow and fast corners, 5% OCV, 260 ps uncertainty | 115 MHz (8.695 ns) | worst setup slack +0.520 ns (func, slow); shift +5.893, capture +1.302 ns | met |
| hold in every mode at both corners, 50 ps uncertainty | slack >= 0 | worst hold slack +0.088 ns (func, fast); shift +0.104, capture +0.104 ns | met |
| port budgets (reference 3.1, observation 4.35, pair stream 3.9, AXI4-Lite 8.7, scan 10 ns) | as stated | constrained, sdc and slack checks pass | met |
| throughput | 1 complex sample per cycle | 1.0 sample per cycle (bench workload) | met |
| clock insertion, functional, every corner, SRAM clock pins included | <= 3.0 ns | 2.113 ns slow, 1.346 typical, 0.925 fast | met |
| clock skew, functional, every corner | <= 0.6 ns | 0.525 ns slow, 0.325 typical, 0.233 fast | met |
| hold buffers | < 8% of cell area | 5.69% | met |
| outline | about 1.6:1 at 53%, die 4.33 to 4.40 mm2, release 1.4's die and core | core 2,584.32 x 1,614.06 um (1.601), 53.2%, die 4.355 mm2, equal to release 1.4's | met |
| static IR drop, functional workload | <= 1.6% | 0.600% VDD, 0.592% VSS at 52.8 mW | met |
| static IR drop, shift workload, 50% scan data toggle at 50 MHz | <= 1.6% | 0.431% VDD, 0.430% VSS at 39.0 mW, 50.00% of the scan flops toggling on every shift edge | met |
| scan | 12 chains, three groups, <= 35% per edge, lengths within 5% | 4,284 flops, 357 a chain; 34.1%, 33.8%, 32.0% per edge (scan shift simulation of the final netlist) | met |
| supply taps | three per rail on each of the north and south edges, TopMetal2 | 6 VDD and 6 VSS at 1/6, 1/2, 5/6 of the width | met |
| layers | signals Metal1 to TopMetal1, supply up to TopMetal2 | routing check passes | met |
| DRC and LVS (IHP decks, extra rules left out above 10,000 cells) | clean | DRC and LVS pass | met |
| space beside a TopMetal2 line wider than 5 um over more than 50 um (kit rule TM2.bR, not reported by sign-off's DRC) | >= 5.0 um | closest 5.00 um, floorplan check on the placed design | met |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | met, one survivor (below) |
| coverage | 90% of lines and branches | 99.34% and 99.00% | met |
| cells | about 31,000 (ceiling 62,000) | 37,847 after synthesis at TAPS = 2, 48,488 placed with scan, tree and repair | over the plan, within the ceiling |

## What is closed and what is open

**Sign-off command.** Run 23 gave `SIGNOFF PASS fbrx_align: 29 passed` with `--record`, and `make signoff` ended
with exit 0. On the same build, `signoff run signoff/fbrx_align.toml --release` gave `SIGNOFF PASS fbrx_align: 30
passed` (record 21 of 21; not applicable: frozen, rebuilt, levels, faults) in 19 minutes: release 1.6 is signed
off. `signoff/pending` holds no row of release 1.6.

**Own checks.** On the final layout of run 23 the shift variant, the toggle share of the shift window (and its
planted faults), the scan shift simulation through every chain, scan shares and chain lengths, the shift-hold proof,
clock insertion and skew at every corner, hold buffers, the frozen outline, supply taps, the four-state reset check
and the hand-off's comparison of every timing model with the block (and its planted faults) pass. The equivalence
checker proves the final netlist equal to the synthesized netlist, which it proves equal to the RTL, and finds a
planted wrong gate. On the placed design the floorplan check finds the closest TopMetal2 neighbour of a wide
supply line 5.00 um away, and it fails on its planted fault at 4.0 um.

Still open or weak:

- The sign-off command's DRC runs the kit's rule TM2.bR but cannot report it. The kit's deck measures it as a
  separation from all of TopMetal2 to its wide part, which KLayout shields by default, so the wide line's own edge
  hides every neighbour; the deck found no marker on a copy of run 23's GDS with the straps 4.0 um apart. The
  floorplan check stands in for this rule on TopMetal2 alone. Whether other rules of the deck are blind in the same
  way was not looked into.
- Release 1.6 has no spare cells. Release 1.4's spare stage ran on release 1.2's layout, and a later metal-only fix
  of release 1.6 would need a spare stage of its own.
- Release 1.5 (ADAPT_HOLD) has no layout and is not signed off. Its patches in `eco/adapt_hold/` apply to the tree
  of commit `0d82f99`, and its model patch no longer applies to the repaired model. Its configuration and its
  open rows in `signoff/pending` stay as they were.
- One mutant survives: `u_gain.product_ii` without a reset. The gain stage's registers are flushed before any
  pair is valid, so no port shows it, and the proof that would replace it did not decide.
- The timing detector's slope scales with the product of the two signal powers and with the envelope's bandwidth,
  and a constant-envelope reference gives it nothing to lock to (`doc/interface.rst`, DELAY). The coupled loops
  were run for 6 million cycles in the model, not for the 60 million of the finding (run 21).
- With a signal that fills part of the band, the taps beside the centre can take a share of the in-band gain,
  so GAIN then differs from the observation's gain by that share.
- The shift toggle share is exactly 50.00% because six of the twelve `scan_in` bits change on every cycle, so the
  check cannot tell a slightly low rate from the intent. Its per-cycle step reads the sign-off command's activity
  folder and fails if that changes. Glitch power is not counted in either workload.
- The cell count is 22% above the plan's 31,000 even at the smallest allowed `TAPS` (run 01).
- The layout reads the layout flow platform's technology LEF, which differs from the kit's in the TopMetal1 pitch,
  a TopMetal2 spacing table and the top via rules (run 11). The cell and SRAM LEFs are the same as the kit's.
- The timing models may be up to 0.021 ns more optimistic than the block, the tolerance that the integration notes
  derive. The hand-off SDCs of func and capture count the port budgets from a register clock pin inside the block
  (`-reference_pin`), so they serve the block's own netlist, not an abstract.

## Earlier releases

Releases 1.1, 1.2 and 1.4 are signed off, and their figures are in their release notes and run records (run 19d,
run 20e). They are built by `make signoff` on the tree of commit `0d82f99`, where the Makefile still holds the ECO
stage of release 1.2, the spare stage of release 1.4 and release 1.5's metal-only stage, which stops at its flop
choice. Their scripts (`flow/eco_capture_length*.tcl`, `flow/spare_*.tcl`, `flow/spare_cells.mk`, the spare and
flop-choice scripts in `scripts/`), patches (`eco/`) and configurations (`signoff/fbrx_align_capture_length.toml`,
`signoff/fbrx_align_spare_cells.toml`, `signoff/fbrx_align_adapt_hold.toml`) stay in the tree, outside the build
and CI. The tree now holds release 1.2's capture length in `rtl/`, so `eco/capture_length/` no longer applies to
it.

## Hand-off

`make handoff`, which `make signoff` runs after the sign-off, writes release 1.6's views into `build/handoff` from
the final layout: the GDS, a LEF abstract, Liberty timing models of functional mode at the slow, typical and fast
corners and of scan shift at the slow and fast corners, the final netlist with scan, the scan chain file, SPEF per
corner, SDC per mode, the clock insertion figures, timing and IR reports for both modes with the worst
register-to-register paths, the scan shift results and the comparison of every model arc with the block's own
timing. `make handoff-faults` checks that the comparison rejects planted faults. `doc/integration.rst` describes
the views and the rule for on-chip variation that the chip applies to the models.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), the design-review table, the integration notes, the release notes, pictures |
| `rtl/` | SystemVerilog, one module per file; `fbrx_align.sv` is the top |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift bench |
| `model/` | the Python reference model, the generator of `tests/cases/` and the long loop runs |
| `constraints/` | SDC for the functional, shift and capture modes |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, repair, routing and ECO scripts, and the ECO and spare-cell scripts of releases 1.2 and 1.4 |
| `eco/` | the patches of releases 1.2 and 1.5, which apply to the tree of commit `0d82f99` |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure, among them the shift toggle share, and the spare and flop-choice scripts of releases 1.4 and 1.5 |
| `signoff/` | the sign-off configuration of the block (`fbrx_align.toml`), those of releases 1.2, 1.4 and 1.5, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `tests/` | test vectors (`cases/`) and planted faults for the project's own checks (`faults/`) |

## Building and testing

The tools are those listed in `tools/README.rst`, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed sign-off command `signoff`, which the project needs for its checks.

The test command, which CI runs, is:

    make ci

It runs the testbench with mutants and coverage through the sign-off command, synthesis, the flow through global
placement, the equivalence checker on the placed netlist, the early sign-off on the placed design, the project's
own checks with their planted faults, the four-state reset check and its planted fault, every bench run in the
four-state simulator, and the model's self-test and vector check. A clean clone of `efcf0c7` ran it in 6 minutes
(357 s, `ci: 10 passed, 0 failed`) with an empty HOME.

`make signoff` is the one way the signed-off layout is made. From a clean checkout it synthesizes, runs the flow to
GDS, extracts the routed design with the sign-off command's parasitics check (`make eco`, into
`build/signoff/routed`), runs the ECO stage on that extraction and the whole sign-off, with the shift variant, the
toggle share, the own checks and the equivalence checks beside it (`make release-checks`), and then the hand-off.
It took 33 minutes on ten threads in run 23. `SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars. `make sim` runs every bench run in the
simulator, `make model-check` runs the model's self-test and checks the vectors against the model, and `make
view-compare` times the final layout on the layout flow platform's older timing views against the kit's, as figures
only.
