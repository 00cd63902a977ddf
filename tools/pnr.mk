# Layout from the synthesized netlist to GDS: OpenROAD-flow-scripts with laypnr
# as its OpenROAD. Included by the top Makefile.

PNR_EXE     ?= $(shell command -v laypnr)
PNR_VIEWER  ?= $(shell command -v openroad)
PNR_THREADS ?= 8
PNR_DIR     ?= $(abspath build/pnr)
PNR_NETLIST ?= $(abspath build/synth/fbrx_align.v)
PNR_SDC     ?= $(abspath constraints/func.sdc)
PNR_CONFIG  := $(abspath flow/config.mk)
PNR_FIGURES ?= $(abspath doc/figures)

PNR_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/fbrx_align/base
PNR_LOGS    := $(PNR_DIR)/logs/ihp-sg13g2/fbrx_align/base
PNR_REPORTS := $(PNR_DIR)/reports/ihp-sg13g2/fbrx_align/base
PNR_OBJECTS := $(PNR_DIR)/objects/ihp-sg13g2/fbrx_align/base
PNR_STAMPS  := $(PNR_DIR)/stamps
PNR_FINAL   := $(PNR_DIR)/final
PNR_ECO     := $(PNR_DIR)/eco

# Layout scripts by the stage that first runs them. A change reruns that
# stage and the ones after it; a change of the settings reruns them all.
PNR_PLACE_SCRIPTS := $(addprefix flow/,keep_clock_cells.tcl scan_swap_hook.tcl scan_swap.tcl \
  macros.tcl pins.tcl pdn.tcl supply_pins.tcl tracks.tcl routing_layers.tcl scan_stitch_hook.tcl \
  scan_stitch.tcl placement_checks.tcl clock_cluster.tcl clock_gate_clones.tcl)
PNR_CTS_SCRIPTS   := $(addprefix flow/,clock_cluster.tcl clock_tree.tcl clock_balance.tcl \
  timing_modes.tcl cts_repair.tcl clock_tree_checks.tcl) constraints/shift.sdc constraints/capture.sdc
PNR_ROUTE_SCRIPTS := $(addprefix flow/,timing_modes.tcl)
PNR_FINAL_SCRIPTS := $(addprefix flow/,write_def.tcl)

# The tree is our own, built in the flow's PRE_CTS_TCL hook, so laypnr's tree
# builder only keeps it and propagates the clocks
PNR_CTS_ARGS := -keep_tree -apply_ndr none

# The flow for a variant. The netlist and constraints stand in for the flow's
# own synthesis, and marking them old (-o) keeps make from rebuilding them.
pnr_flow = $(MAKE) --no-print-directory -C $(PNR_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_DIR) FLOW_VARIANT=$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  CTS_ARGS="$(PNR_CTS_ARGS)" \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_FLOW = $(call pnr_flow,base)

PNR_LEFS = $(shell $(PNR_FLOW) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')

.PHONY: pnr-floorplan pnr-place pnr-def pnr-images pnr-check pnr-check-faults pnr-flow-faults \
  pnr-times pnr-clean pnr-cts pnr-grt pnr-route pnr-final pnr-eco pnr-clock-checks pnr-layout-image \
  FORCE

# The flow does not follow its hook scripts, so any change of the netlist,
# the constraints, the settings or the placement scripts starts it again from
# the netlist
$(PNR_DIR)/inputs.sha256: FORCE
	@test -n "$(PNR_EXE)" || { echo "laypnr is not installed"; exit 1; }
	@scripts/content_stamp $@ $(PNR_NETLIST) $(PNR_SDC) $(PNR_CONFIG) $(PNR_PLACE_SCRIPTS) \
	  -- "$$($(PNR_EXE) -version)" 'threads $(PNR_THREADS)'

$(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc &: $(PNR_DIR)/inputs.sha256
	rm -rf $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS) $(PNR_OBJECTS)
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc

PNR_INPUTS = $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc

pnr-floorplan: $(PNR_INPUTS)
	$(PNR_FLOW) $(PNR_RESULTS)/2_floorplan.odb

pnr-place: $(PNR_INPUTS)
	$(PNR_FLOW) $(PNR_RESULTS)/3_3_place_gp.odb

# laypnr writes a database that OpenROAD itself can't read, so every stage
# also leaves its design as DEF, for the pictures, the checks and sign-off
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit \
	  $(abspath flow/write_def.tcl) > $(PNR_LOGS)/$*_write_def.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/$*_write_def.log; exit 1; }

pnr-def: pnr-place
	$(MAKE) --no-print-directory $(PNR_RESULTS)/3_3_place_gp.def

pnr-images: pnr-def
	@test -n "$(PNR_VIEWER)" || { echo "openroad is not installed"; exit 1; }
	mkdir -p $(PNR_FIGURES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR_RESULTS)/3_3_place_gp.def \
	  LAYOUT_LEFS="$(PNR_LEFS)" \
	  FIGURE_DIR=$(PNR_FIGURES) REPORT_DIR=$(PNR_REPORTS) \
	  $(PNR_VIEWER) -no_init -threads $(PNR_THREADS) -exit $(abspath flow/images.tcl) \
	  > $(PNR_LOGS)/3_3_images.log 2>&1 || { tail -20 $(PNR_LOGS)/3_3_images.log; exit 1; }

pnr-check: pnr-def
	python3 scripts/check_floorplan.py --def $(PNR_RESULTS)/3_3_place_gp.def \
	  --config flow/config.mk --lef $(PNR_LEFS)

# The check must fail on each planted fault
pnr-check-faults: pnr-def
	tests/faults/check_floorplan/run.sh $(PNR_RESULTS)/3_3_place_gp.def $(PNR_LEFS)

# The flow must stop on each planted fault, one run each
pnr-flow-faults:
	tests/faults/flow/run.sh PNR_NETLIST=$(PNR_NETLIST)

# Wall time of each stage, from the flow's logs
pnr-times:
	@grep -H "Elapsed time" $(PNR_LOGS)/[1-6]_*.log | sed 's|.*/||'

pnr-clean:
	rm -rf $(PNR_DIR)/results $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/objects \
	  $(PNR_STAMPS) $(PNR_FINAL) $(PNR_ECO)

#
# Clock tree, routing and finishing
#

# Each stage has a stamp of its own scripts. When the stamp is newer than the
# stage's first database, that database and all later ones are removed, and
# the flow makes them again from the stage before.
$(PNR_STAMPS)/%.sha256: FORCE
	@scripts/content_stamp $@ $(PNR_$(shell echo $* | tr a-z A-Z)_SCRIPTS) -- '$(PNR_CTS_ARGS)'

pnr_restart = if [ -f $(PNR_RESULTS)/$(2) ] && [ $(1) -nt $(PNR_RESULTS)/$(2) ]; then \
	  echo "$(notdir $(1)) changed: the flow runs again from $(2)"; \
	  rm -f $(addprefix $(PNR_RESULTS)/,$(3)) $(addprefix $(PNR_LOGS)/,$(3)); fi

PNR_CTS_FILES   := 4_* 5_* 6_* route.guide
PNR_ROUTE_FILES := 5_* 6_* route.guide
PNR_FINAL_FILES := 6_*

pnr-cts: $(PNR_INPUTS) $(PNR_STAMPS)/cts.sha256
	@$(call pnr_restart,$(PNR_STAMPS)/cts.sha256,4_1_cts.odb,$(PNR_CTS_FILES))
	$(PNR_FLOW) $(PNR_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory $(PNR_RESULTS)/3_place.def
	$(PNR_FLOW) $(PNR_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory $(PNR_RESULTS)/4_cts.def

# Global route alone, to judge a change before detailed routing
pnr-grt: pnr-cts $(PNR_STAMPS)/route.sha256
	@$(call pnr_restart,$(PNR_STAMPS)/route.sha256,5_1_grt.odb,$(PNR_ROUTE_FILES))
	$(PNR_FLOW) $(PNR_RESULTS)/5_1_grt.odb

pnr-route: pnr-grt
	$(PNR_FLOW) $(PNR_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory $(PNR_RESULTS)/5_route.def

# The final DEF and GDS, where sign-off reads them
pnr-final: pnr-route $(PNR_STAMPS)/final.sha256
	@$(call pnr_restart,$(PNR_STAMPS)/final.sha256,6_1_fill.odb,$(PNR_FINAL_FILES))
	$(PNR_FLOW) finish
	mkdir -p $(PNR_FINAL)
	cp $(PNR_RESULTS)/6_final.def $(PNR_FINAL)/fbrx_align.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_FINAL)/fbrx_align.gds
	cp $(PNR_RESULTS)/6_final.v $(PNR_FINAL)/fbrx_align.v

# ECO on the routed design, as a variant of the flow with results of its own.
# PNR_ECO_SPEF names a folder of sign-off's extracted parasitics (CORNER.spef);
# empty, the ECO extracts the routed wires itself.
PNR_ECO_SPEF    ?=
PNR_ECO_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/fbrx_align/eco

# The routed design stays as it is, so the ECO does not rebuild it
pnr-eco:
	@test -f $(PNR_RESULTS)/6_final.odb || { echo "no routed design: run make pnr-final first"; exit 1; }
	rm -rf $(PNR_ECO_RESULTS)
	$(call pnr_flow,eco) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_DB=$(PNR_RESULTS)/6_final.odb ECO_SPEF_DIR=$(PNR_ECO_SPEF)
	$(call pnr_flow,eco) do-gds
	mkdir -p $(PNR_ECO)
	cp $(PNR_ECO_RESULTS)/6_final.def $(PNR_ECO)/fbrx_align.def
	cp $(PNR_ECO_RESULTS)/6_final.gds $(PNR_ECO)/fbrx_align.gds
	cp $(PNR_ECO_RESULTS)/6_final.v $(PNR_ECO)/fbrx_align.v

# The clock tree checks must pass behind the tree and fail on the placed
# design before it, whose gates and roots drive hundreds of pins each
pnr-clock-checks:
	@test -f $(PNR_RESULTS)/4_cts.odb || { echo "no clock tree: run make pnr-cts first"; exit 1; }
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/clock_tree_check_db.tcl) RUN_LOG_NAME_STEM=4_clock_checks \
	  LAYOUT_DB=$(PNR_RESULTS)/4_cts.odb > /dev/null
	@if $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/clock_tree_check_db.tcl) \
	  RUN_LOG_NAME_STEM=4_clock_checks_fault LAYOUT_DB=$(PNR_RESULTS)/3_place.odb > /dev/null 2>&1; \
	  then echo "the clock tree checks passed the design before the tree"; exit 1; fi
	grep -m1 "faults in the clock tree" $(PNR_LOGS)/4_clock_checks_fault.log
	grep "Clock tree checks:" $(PNR_LOGS)/4_clock_checks.log

# Picture of a final design, by default the flow's, with no cells highlighted
PNR_IMAGE_DEF       ?= $(PNR_ECO)/fbrx_align.def
PNR_IMAGE_HIGHLIGHT ?=
pnr-layout-image:
	@test -n "$(PNR_VIEWER)" || { echo "openroad is not installed"; exit 1; }
	@test -f $(PNR_IMAGE_DEF) || { echo "no final design: run make signoff first"; exit 1; }
	mkdir -p $(PNR_FIGURES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR_IMAGE_DEF) LAYOUT_LEFS="$(PNR_LEFS)" \
	  LAYOUT_HIGHLIGHT="$(PNR_IMAGE_HIGHLIGHT)" FIGURE_DIR=$(PNR_FIGURES) $(PNR_VIEWER) -no_init -threads $(PNR_THREADS) -exit \
	  $(abspath flow/layout_image.tcl) > $(PNR_LOGS)/6_layout_image.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/6_layout_image.log; exit 1; }

# The rules below made the ECO and metal-only stages of releases 1.2 to 1.5 on the tree of commit
# 0d82f99. No target of the Makefile calls them now.
#
# Release 1.2 ECO, the capture length, on the final design of release 1.1 as a
# variant of its own. The first stage makes the change and routes it; the
# second repairs what it reaches on sign-off's extraction of the first, which
# PNR_CL_SPEF names, and writes the final design.
PNR_CL_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/fbrx_align/capture_length
PNR_CL_ROUTED  := $(PNR_DIR)/capture_length_routed
PNR_CL         := $(PNR_DIR)/capture_length
PNR_CL_SPEF    ?=

.PHONY: pnr-eco-capture-length pnr-eco-capture-length-repair
pnr-eco-capture-length:
	@test -f $(PNR_ECO_RESULTS)/6_final.odb || { echo "no final design of release 1.1: run make eco first"; exit 1; }
	rm -rf $(PNR_CL_RESULTS) $(PNR_CL_ROUTED) $(PNR_CL)
	$(call pnr_flow,capture_length) run RUN_SCRIPT=$(abspath flow/eco_capture_length.tcl) \
	  RUN_LOG_NAME_STEM=6_eco_capture_length ECO_DB=$(PNR_ECO_RESULTS)/6_final.odb \
	  ECO_CHAINS_IN=$(PNR_RESULTS)/scan_chains.txt
	mkdir -p $(PNR_CL_ROUTED)
	cp $(PNR_CL_RESULTS)/6_1_eco_route.def $(PNR_CL_ROUTED)/fbrx_align.def
	cp $(PNR_CL_RESULTS)/6_1_eco_route.v $(PNR_CL_ROUTED)/fbrx_align.v
	cp $(PNR_CL_RESULTS)/scan_chains.txt $(PNR_CL_ROUTED)/scan_chains.txt

pnr-eco-capture-length-repair:
	@test -f $(PNR_CL_RESULTS)/6_1_eco_route.odb || { echo "no routed ECO: run make pnr-eco-capture-length first"; exit 1; }
	@test -n "$(PNR_CL_SPEF)" || { echo "set PNR_CL_SPEF to sign-off's parasitics of the routed ECO"; exit 1; }
	rm -rf $(PNR_CL)
	$(call pnr_flow,capture_length) run RUN_SCRIPT=$(abspath flow/eco_capture_length_repair.tcl) \
	  RUN_LOG_NAME_STEM=6_eco_capture_length_repair ECO_DB=$(PNR_CL_RESULTS)/6_1_eco_route.odb \
	  ECO_SPEF_DIR=$(PNR_CL_SPEF)
	$(call pnr_flow,capture_length) do-gds
	mkdir -p $(PNR_CL)
	cp $(PNR_CL_RESULTS)/6_final.def $(PNR_CL)/fbrx_align.def
	cp $(PNR_CL_RESULTS)/6_final.gds $(PNR_CL)/fbrx_align.gds
	cp $(PNR_CL_RESULTS)/6_final.v $(PNR_CL)/fbrx_align.v
	cp $(PNR_CL_RESULTS)/scan_chains.txt $(PNR_CL)/scan_chains.txt

# Spare cells, on the final design of release 1.2 as a variant of
# its own. The survey times release 1.2's clock leaves on sign-off's extraction
# of it (PNR_SC_START_SPEF), and a session of one corner gives their clock
# arrival in capture mode at the slow corner; the plan made from both and the DEF is applied and
# routed by the first stage; the second checks the leaves on sign-off's extraction
# of the first (PNR_SC_SPEF) and writes the final design.
PNR_SC_RESULTS    := $(PNR_DIR)/results/ihp-sg13g2/fbrx_align/spare_cells
PNR_SC_ROUTED     := $(PNR_DIR)/spare_cells_routed
PNR_SC            := $(PNR_DIR)/spare_cells
PNR_SC_LEAVES     := $(PNR_DIR)/spare_plan/leaves.txt
PNR_SC_ARRIVALS   := $(PNR_DIR)/spare_plan/arrivals.txt
PNR_SC_ARRIVALS_FINAL := $(PNR_DIR)/spare_plan/arrivals_final.txt
PNR_SC_FINAL_SPEF ?=
PNR_SC_PLAN       := $(PNR_DIR)/spare_plan/plan.txt
PNR_SC_START_SPEF ?=
PNR_SC_SPEF       ?=

.PHONY: pnr-spare-leaves pnr-spare-cells pnr-spare-cells-repair pnr-spare-arrivals-final
pnr-spare-leaves:
	@test -f $(PNR_CL_RESULTS)/6_final.odb || { echo "no final design of release 1.2: run make eco-layout first"; exit 1; }
	@test -n "$(PNR_SC_START_SPEF)" || { echo "set PNR_SC_START_SPEF to sign-off's parasitics of release 1.2"; exit 1; }
	rm -rf $(PNR_SC_RESULTS) $(PNR_SC_ROUTED) $(PNR_SC) $(PNR_SC_LEAVES) $(PNR_SC_ARRIVALS)
	mkdir -p $(dir $(PNR_SC_LEAVES))
	$(call pnr_flow,spare_cells) run RUN_SCRIPT=$(abspath flow/spare_leaves.tcl) \
	  RUN_LOG_NAME_STEM=6_spare_leaves SPARE_DB=$(PNR_CL_RESULTS)/6_final.odb \
	  SPARE_SPEF_DIR=$(PNR_SC_START_SPEF) SPARE_LEAVES=$(PNR_SC_LEAVES)
	test -s $(PNR_SC_LEAVES)
	$(call pnr_flow,spare_cells) run RUN_SCRIPT=$(abspath flow/spare_arrivals.tcl) \
	  RUN_LOG_NAME_STEM=6_spare_arrivals SPARE_DB=$(PNR_CL_RESULTS)/6_final.odb \
	  SPARE_SPEF_DIR=$(PNR_SC_START_SPEF) SPARE_ARRIVALS=$(PNR_SC_ARRIVALS)
	test -s $(PNR_SC_ARRIVALS)

pnr-spare-cells:
	@test -s $(PNR_SC_PLAN) || { echo "no spare plan: run make spare-plan first"; exit 1; }
	rm -rf $(PNR_SC_RESULTS) $(PNR_SC_ROUTED) $(PNR_SC)
	$(call pnr_flow,spare_cells) run RUN_SCRIPT=$(abspath flow/spare_cells.tcl) \
	  RUN_LOG_NAME_STEM=6_spare_cells SPARE_DB=$(PNR_CL_RESULTS)/6_final.odb \
	  SPARE_PLAN=$(PNR_SC_PLAN) SPARE_CHAINS_IN=$(PNR_CL)/scan_chains.txt
	mkdir -p $(PNR_SC_ROUTED)
	cp $(PNR_SC_RESULTS)/6_1_spare_route.def $(PNR_SC_ROUTED)/fbrx_align.def
	cp $(PNR_SC_RESULTS)/6_1_spare_route.v $(PNR_SC_ROUTED)/fbrx_align.v
	cp $(PNR_SC_RESULTS)/scan_chains.txt $(PNR_SC_ROUTED)/scan_chains.txt

pnr-spare-cells-repair:
	@test -f $(PNR_SC_RESULTS)/6_1_spare_route.odb || { echo "no routed spare cells: run make pnr-spare-cells first"; exit 1; }
	@test -n "$(PNR_SC_SPEF)" || { echo "set PNR_SC_SPEF to sign-off's parasitics of the routed spare cells"; exit 1; }
	rm -rf $(PNR_SC)
	$(call pnr_flow,spare_cells) run RUN_SCRIPT=$(abspath flow/spare_cells_repair.tcl) \
	  RUN_LOG_NAME_STEM=6_spare_cells_repair SPARE_DB=$(PNR_SC_RESULTS)/6_1_spare_route.odb \
	  SPARE_SPEF_DIR=$(PNR_SC_SPEF) SPARE_CHAINS_IN=$(PNR_SC_RESULTS)/scan_chains.txt
	$(call pnr_flow,spare_cells) do-gds
	mkdir -p $(PNR_SC)
	cp $(PNR_SC_RESULTS)/6_final.def $(PNR_SC)/fbrx_align.def
	cp $(PNR_SC_RESULTS)/6_final.gds $(PNR_SC)/fbrx_align.gds
	cp $(PNR_SC_RESULTS)/6_final.v $(PNR_SC)/fbrx_align.v
	cp $(PNR_SC_RESULTS)/scan_chains.txt $(PNR_SC)/scan_chains.txt

# The same clock arrivals on the final design, on sign-off's extraction of it
# (PNR_SC_FINAL_SPEF)
pnr-spare-arrivals-final:
	@test -f $(PNR_SC_RESULTS)/6_final.odb || { echo "no final spare design: run make pnr-spare-cells-repair first"; exit 1; }
	@test -n "$(PNR_SC_FINAL_SPEF)" || { echo "set PNR_SC_FINAL_SPEF to sign-off's parasitics of the final spare design"; exit 1; }
	rm -f $(PNR_SC_ARRIVALS_FINAL)
	$(call pnr_flow,spare_cells) run RUN_SCRIPT=$(abspath flow/spare_arrivals.tcl) \
	  RUN_LOG_NAME_STEM=6_spare_arrivals_final SPARE_DB=$(PNR_SC_RESULTS)/6_final.odb \
	  SPARE_SPEF_DIR=$(PNR_SC_FINAL_SPEF) SPARE_ARRIVALS=$(PNR_SC_ARRIVALS_FINAL)
	test -s $(PNR_SC_ARRIVALS_FINAL)
