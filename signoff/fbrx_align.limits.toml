# Legnicar-FBRX alignment engine, flat block: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells; ceiling at twice that
cells = 62000

# 2% per rail at 1.25 times the workload's power, held at the workload's own power
[limits]
ir_drop_pct = 1.6

# signals up to TopMetal1, supply up to TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "s_axil_aclk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

# clocks, scan shift and scan capture at shift rate
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan ports, tester timing
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# reference stream from the DPD actuator
[[timing.port]]
name = "s_axis_ref_*"
modes = ["func"]
input_ns = [0.0, 3.1]

# observation stream from the feedback receiver
[[timing.port]]
name = "s_axis_obs_*"
modes = ["func"]
input_ns = [0.0, 4.35]

# aligned pair stream to the coefficient estimator
[[timing.port]]
name = "m_axis_pair_*"
modes = ["func"]
output_ns = [0.0, 3.9]

# AXI4-Lite, on the divided clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# one complex sample per cycle, from the functional workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# ten SRAMs: two 2P 512x32 and eight 1P 512x64
[[goal]]
figure = "macro_area_um2"
min = 1500000

# outline fixed at RTL freeze: about 1.6:1 at 53% utilization, a die of about 4.36 mm2
[[goal]]
figure = "die_area_um2"
min = 4330000
max = 4400000
