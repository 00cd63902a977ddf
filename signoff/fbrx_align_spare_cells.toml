# fbrx_align release 1.4: spare cells on the final layout of release 1.2, whose function they keep.
# The limits are the block's own. The design is release 1.2's, the patched copy of the tree that make builds.
include = "signoff/fbrx_align.limits.toml"
name = "fbrx_align_spare_cells$variant"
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
# the layout read: spare_cells, the final one, or spare_cells_routed, ahead of the stage's repair
spare_layout = "spare_cells"

# The reference netlist is release 1.2's, the patched RTL synthesized; the layout is the spare stage's.
[files]
synth = "$build/capture_length/synth/fbrx_align.v"
def = "$build/pnr/$spare_layout/fbrx_align.def"
gds = "$build/pnr/$spare_layout/fbrx_align.gds"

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

# The spare stage keeps release 1.2's layout and logic: no cell moves or goes, and the ports, pins,
# outline, chains and clock tree stay. Fillers of release 1.2 under the new cells are taken out and the
# sites left over filled again; the check does not count fill, and the stage fails if any other cell of
# release 1.2 is gone or moved.
[frozen]
start = "$build/pnr/capture_length/fbrx_align.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_x*"]
reason = "the spare cells: gates and ties that drive nothing, and spare flops held in reset with their data, scan and reset pins on a tie-low and their outputs unread, each a new clock sink on a gated-clock leaf within eight flops and 30 fF"

# Targets of the spare stage: no cell of release 1.2 moves or goes, the cells stay within the estimate
# (1,506 spares: 1,404 gates and ties in 108 clusters and 102 flops), the rerouted nets within twice the
# estimate (about 500: 108 tie-low nets, 102 leaf nets and the neighbours that the router moves), and no
# mode loses more than 0.010 ns of setup at the slow corner or of hold at the fast corner against release
# 1.2 (run 16).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1506

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.531898

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.07669

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 5.437568

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.09252

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 1.266367

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.092517

[[goal]]
figure = "clock_skew_ns"
max = 0.6
