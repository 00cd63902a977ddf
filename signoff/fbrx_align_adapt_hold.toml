# fbrx_align release 1.5: the adaptation hold (CTRL[5] ADAPT_HOLD) as a metal-only change of release 1.4's final
# layout. The limits are the block's own. The design is the patched copy of the tree that make builds.
include = "signoff/fbrx_align.limits.toml"
name = "fbrx_align_adapt_hold$variant"
design = "$build/adapt_hold/design.json"
patience = 3

# The bus clock is divided by two from clk at the chip clock root, so the pair has a fixed phase.
related_clocks = [["clk", "s_axil_aclk"]]

[vars]
variant = ""
workload = "test=workload"
power_mode = "func"
window_from = "window_start_ns"
window_to = "window_end_ns"
# the build folder, for make's BUILD
build = "build"
# the layout read: adapt_hold, the final one, or adapt_hold_routed, ahead of the stage's repair
hold_layout = "adapt_hold"

# The reference netlist is the ECO's, the patched RTL synthesized; the layout is the metal-only stage's.
[files]
synth = "$build/adapt_hold/synth/fbrx_align.v"
def = "$build/pnr/$hold_layout/fbrx_align.def"
gds = "$build/pnr/$hold_layout/fbrx_align.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# SRAMs: the kit's Liberty at each corner, as the layout flow reads it. The fast corner takes the
# kit's -55 C view, the nearest to the cells' -40 C, since the kit has no -40 C SRAM view.
# Simulation models: the kit's behavioral cores behind wrappers of our own that assert the access rules
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# power and drop: the functional workload by default; the shift variant is
#   -D variant=-shift -D workload=test=shift -D power_mode=shift
#   -D window_from=shift_start_ns -D window_to=shift_end_ns
[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$window_from"
to_ns = "$window_to"
# three taps a rail on each of the north and south edges, on TopMetal2
sources.VDD = [["TopMetal2", 448.16, 1655.42], ["TopMetal2", 448.16, 4.00], ["TopMetal2", 1298.16, 1655.42], ["TopMetal2", 1298.16, 4.00], ["TopMetal2", 2198.16, 1655.42], ["TopMetal2", 2198.16, 4.00]]
sources.VSS = [["TopMetal2", 440.16, 1655.42], ["TopMetal2", 440.16, 4.00], ["TopMetal2", 1290.16, 1655.42], ["TopMetal2", 1290.16, 4.00], ["TopMetal2", 2190.16, 1655.42], ["TopMetal2", 2190.16, 4.00]]

# clocks and ports

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# In capture mode the functional pins are driven and strobed by the tester like the scan pins.
[[timing.port]]
name = ["s_axis_*", "m_axis_pair_*", "s_axil_*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# structure
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word-addressed, so the byte address bits are ignored as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axis_obs_tdata[14]", "s_axis_obs_tdata[15]", "s_axis_obs_tdata[30]", "s_axis_obs_tdata[31]"]
reason = "the observation samples are 14 bits in each 16-bit half, and the sign-extension bits are ignored"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer that synchronizes assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["capture"]
reason = "test mode takes the resets past their synchronizers straight to the reset pins, and the test program changes them only while clk is held low"

# Synthesis restructures the equalizer's sum registers, whose low bits the output rounding never
# reads, so the register-by-register comparison with the RTL cannot match bits 13 and up. The
# equivalence checker proves the synthesized netlist equal to the RTL (make equiv-synth).
[[retimed]]
registers = ["u_equalizer.sum_i*", "u_equalizer.sum_q*"]
reason = "synthesis restructures the sum registers ahead of the output rounding; proved equal to the RTL by the equivalence checker"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, the chains and the scan_out gates are added in the layout flow after synthesis"

# decks: the extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false

# The change is made in Metal1 and above with release 1.4's spare cells: no cell is added, removed, moved or
# resized, the fill stays, and the clock tree keeps its cells, places and sinks.
[frozen]
start = "$build/pnr/spare_cells/fbrx_align.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# Targets of the metal-only change: no cell changes, the rerouted nets within twice the plan's estimate (about
# 80: some 35 new nets of the spare gates and pads, some 30 design and tie nets that gain or lose a pin, and up
# to 15 neighbours), and no mode loses more than 0.010 ns of setup at the slow corner or of hold at the fast
# corner against release 1.4 (run 19d).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.531828

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.076596

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 5.437458

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.092556

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 1.258727

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.092553

[[goal]]
figure = "clock_skew_ns"
max = 0.6
