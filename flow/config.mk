# fbrx_align on IHP SG13G2, OpenROAD-flow-scripts settings

export DESIGN_NAME     = fbrx_align
export DESIGN_NICKNAME = fbrx_align
export PLATFORM        = ihp-sg13g2

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# The placement checks read the constraints again as written
export CHECKED_SDC_FILES = $(SDC_FILE)

# SRAM views, all from the kit's SRAM library
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Timing views: the kit's own cell Liberty and the kit's Liberty of both SRAMs at every corner,
# the files that synthesis and sign-off read, in place of the flow platform's older copies. The
# SRAMs' fast corner is the kit's -55 C view, the nearest to the cells' -40 C: the kit has no
# -40 C SRAM view.
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES      = $(TYP_LIB_FILES)

# The stock flow repairs one corner unless both are loaded
export CORNERS = slow fast

#
# Floorplan
#

# The outline is frozen at the RTL freeze, as fixed figures. The plan derives
# it (Floorplan, outline): the ten macros and the planned cell area after
# scan, clock tree and repair at the target utilization and aspect ratio
# (width over height), the width in whole sites and the height in whole rows.
# The floorplan check still compares the core with these planning figures.
export PLANNED_CELL_AREA  = 710000
export MACRO_AREA          = 1502119
export TARGET_UTILIZATION  = 0.53
export TARGET_ASPECT       = 1.6

# Rows start on a multiple of their height and sites on a multiple of their
# width from the die origin, so the margins are whole rows and sites (which
# also keeps the tracks in step with the cells). The margin of about 20 um
# holds the supply pin patches clear of the core's straps.
export CORE_MARGIN_X = 20.16
export CORE_MARGIN_Y = 22.68

# Frozen core 2,584.32 x 1,614.06 um inside a die of 2,624.64 x 1,659.42 um
export CORE_AREA = 20.16 22.68 2604.48 1636.74
export DIE_AREA  = 0 0 2624.64 1659.42

export MAKE_TRACKS   = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl

# Signals from Metal2 up to TopMetal1, supply on Metal5 and the two top metals
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# The stock repair would give every SRAM byte-mask and BIST pin a tie cell of
# its own and crowd the channels, so the tie cells stay as synthesized.
export SKIP_REPAIR_TIE_FANOUT = 1

# Placement removes the synthesis buffers anyway. Sizing them at the
# floorplan first still left 0.4 ns more slack after placement.
export REMOVE_ABC_BUFFERS ?= 0

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/keep_clock_cells.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap_hook.tcl

#
# Macros, rows and power grid
#

# SRAM pairs face each other across a channel that holds their own
# registers. The keep-out is narrow on the pin edge and wide elsewhere.
export SRAM_CHANNEL  = 110
export SRAM_PIN_HALO = 5
export SRAM_HALO     = 20

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/supply_pins.tcl

#
# Placement
#

export PLACE_DENSITY ?= 0.50

# Timing-driven placement starts by removing the synthesis buffers. The clock
# structure cells survive it because they are kept from the floorplan on.
export GPL_TIMING_DRIVEN     ?= 1
export GPL_ROUTABILITY_DRIVEN = 1

export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 40

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch_hook.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/placement_checks.tcl

#
# Clock gate clones, after global placement
#

# Each clock gate drives one leaf cluster of at most CLOCK_LEAF_SIZE flops.
# Clusters are halved further while their load (flop clock pins and wire,
# at CLOCK_WIRE_CAP fF/um over the cluster's width plus height) exceeds
# CLOCK_GATE_MAX_LOAD fF, which keeps the gate's edge near the clock slew
# limit of 150 ps at the typical corner.
export CLOCK_LEAF_SIZE     = 8
export CLOCK_GATE_CELL     = sg13g2_slgcp_1
export CLOCK_GATE_MAX_LOAD = 30
export CLOCK_WIRE_CAP      = 0.145
export PRE_RESIZE_TCL      = $(FLOW_DIR)/clock_gate_clones.tcl

#
# Clock tree and repair
#

# The Liberty fanout limit of 8 binds the clock tree too
export CTS_CLUSTER_SIZE = $(CLOCK_LEAF_SIZE)

# The tree is built by our own script ahead of the tree builder, which only
# propagates the clocks then
export PRE_CTS_TCL        = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_PORT_BUFFER  = sg13g2_buf_16
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_REACH  = 0.15

# Balance: delay cells and then buffers ahead of early roots, then smaller
# leaf buffers where their flops come early. The leaf buffers are built at
# the first size.
export CLOCK_DELAY_CELL   = sg13g2_dlygate4sd3_1
export CLOCK_TRIM_CELL    = sg13g2_buf_1
export CLOCK_DELAY_LIMIT  = 6
export CLOCK_LEAF_SIZES   = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export CLOCK_LEAF_BUFFER  = $(firstword $(CLOCK_LEAF_SIZES))

# Leaf buffers that drive SRAM or flop clock pins themselves keep to the two
# largest sizes, which hold those edges within the clock slew limit (a
# sg13g2_buf_2 gave 217 ps at the typical corner)
export CLOCK_DIRECT_LEAF_SIZES = $(wordlist 1,2,$(CLOCK_LEAF_SIZES))

# Port budgets follow the tree, so repair waits for the constraints to be
# read again behind it, in every mode
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export FUNC_SDC_FILE         := $(SDC_FILE)
export SHIFT_SDC_FILE         = $(PROJECT_DIR)/constraints/shift.sdc
export CAPTURE_SDC_FILE       = $(PROJECT_DIR)/constraints/capture.sdc

# Sign-off's extraction reads some long nets slower than the estimates, so
# slew, load and setup are repaired with room to spare
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20
export SETUP_SLACK_MARGIN  = 0.2

# The platform keeps each cell to its own footprint when sizing, which left
# single-drive buffers on the long readback nets of the capture stack
export MATCH_CELL_FOOTPRINT = 0

# The SRAM input pins need hold margin beyond the uncertainty
export HOLD_SLACK_MARGIN = 0.1

# The bus clock's source latency window, early against late
export BUS_PORT_HOLD_MARGIN = 0.5

#
# Routing
#

# Global routing repairs timing again, in every mode as behind the tree, so
# that the shift-mode hold padding at the scan inputs stays
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/timing_modes.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

#
# ECO on the routed design
#

# On sign-off's own parasitics hold needs little margin, and a wide one would
# pad hundreds of paths that already pass. Paths under the margin are padded
# up to it, since the SRAM clock pins of the balanced tree come later and
# leave their data inputs only 25 ps of hold at the fast corner.
export ECO_HOLD_MARGIN = 0.05

# Release 1.2's functional ECO pads the endpoints that its change reaches to
# 0.10 ns of hold on sign-off's extraction, above the release's hold targets
# of +0.083 ns (shift and capture, fast corner) with room for the pads' own
# wires. An endpoint under 0.55 ns of setup stops it, since the functional
# target at the slow corner is +0.522 ns.
export ECO_CHANGE_HOLD_MARGIN  = 0.10
export ECO_CHANGE_HOLD_CELL    = sg13g2_dlygate4sd1_1
export ECO_CHANGE_SETUP_MARGIN = 0.55

#
# Finishing
#

# Decap cells placed after routing break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The clock muxes select on input ports ahead of the clock's reference pin,
# where the metrics' path reports never end
export SKIP_REPORT_METRICS = 1
