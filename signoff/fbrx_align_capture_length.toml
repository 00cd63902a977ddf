# fbrx_align release 1.2: the capture length, a functional ECO on the final layout of release 1.1.
# The limits are the block's own. The design is the patched copy of the tree that make builds.
include = "signoff/fbrx_align.limits.toml"
name = "fbrx_align_capture_length$variant"
design = "$build/capture_length/design.json"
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
# the layout read: capture_length, the final one, or capture_length_routed, ahead of the ECO's repair
eco_layout = "capture_length"

# The ECO's reference netlist is the patched RTL synthesized; the layout is the ECO's own.
[files]
synth = "$build/capture_length/synth/fbrx_align.v"
def = "$build/pnr/$eco_layout/fbrx_align.def"
gds = "$build/pnr/$eco_layout/fbrx_align.gds"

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

# The ECO keeps release 1.1's layout: no cell moves, and the ports, pins, outline and clock tree stay.
# The change removes no cell. Excepted are:
#   u_lite.capture_length*    the three flops of BANKS, new sinks of a cluster of the response clock gate
#   u_capture.length_copy*    the three flops of its copy, new sinks of clusters of the capture control gate
# Fillers of release 1.1 under the new cells are taken out and the sites left over filled again. The
# check does not count fill, and the ECO script fails if any other cell of release 1.1 is gone or moved.
[frozen]
start = "$build/pnr/eco/fbrx_align.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_lite.capture_length*", "u_capture.length_copy*"]
reason = "the six new flops are new clock sinks, each on a cluster of its own gated clock that stays within eight flops and 30 fF"

# Targets of the ECO: no cell of release 1.1 moves, the change stays within twice its estimate, and no
# mode loses more than 0.02 ns of setup at the slow corner or of hold at the fast corner against release
# 1.1 (run 14). The estimate, from the change's gate list: 6 flops, 24 gates, up to 6 hold pads and up to
# 3 antenna diodes, so 39 cells (fill is not counted); 33 new nets, about 45 nets of release 1.1 that the
# new cells read or that are connected again, and 2 for each pad, so about 90 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 78

[[goal]]
figure = "nets_rerouted"
max = 180

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.521898

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.06669

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 5.43603

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.082518

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 1.246185

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.082516
