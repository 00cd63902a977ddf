# Hand-off views of the final layout, gathered into one folder. Included by the Makefile.

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff-work
HANDOFF_PNR     ?= $(PNR_EXE)
HANDOFF_THREADS ?= 4

# Inputs: the final layout, the chains, the sign-off runs and the scan shift simulation
HANDOFF_DEF           ?= $(PNR_ECO)/$(TOP).def
HANDOFF_GDS           ?= $(PNR_ECO)/$(TOP).gds
HANDOFF_NETLIST       ?= $(PNR_ECO)/$(TOP).v
HANDOFF_DB            ?= $(PNR_ECO_RESULTS)/6_final.odb
HANDOFF_CHAINS        ?= $(PNR_RESULTS)/scan_chains.txt
HANDOFF_SIGNOFF       ?= $(SIGNOFF_DIR)/$(TOP)
HANDOFF_SIGNOFF_SHIFT ?= $(SIGNOFF_DIR)/$(TOP)-shift
HANDOFF_SCAN_SIM      ?= $(SCAN_SIM_DIR)
HANDOFF_SDC_DIR       ?= constraints

#
# Corners, modes and views
#

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift capture
HANDOFF_MODELS  := func:slow_1p08V_125C func:typ_1p20V_25C func:fast_1p32V_m40C \
	shift:slow_1p08V_125C shift:fast_1p32V_m40C

# The kit's own cell Liberty, the revision that synthesis, the layout flow and sign-off read
HANDOFF_CELL_LIBS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
HANDOFF_MACRO_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The kit's fast SRAM views are characterized at -55 C, the nearest to the cells' -40 C
handoff_macro_corner = $(if $(filter fast_1p32V_m40C,$(1)),fast_1p32V_m55C,$(1))
handoff_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(MACROS),$(HANDOFF_MACRO_LIBS)/$(macro)_$(call handoff_macro_corner,$(1)).lib)
handoff_spef = $(HANDOFF_SIGNOFF)/parasitics/$(1).spef
HANDOFF_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Each corner as the constraints' writer takes it: name, Liberty files, parasitics
HANDOFF_CORNER_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(call handoff_libs,$(corner))} \
	$(abspath $(call handoff_spef,$(corner))))

# Port groups compared between each model and the block timed flat: a name, the clock port that
# times them and their port patterns. Functional ports in shift mode carry only bounds, so shift
# models are compared at the scan ports. The resets carry bounds in every mode.
HANDOFF_ARCS_func  := reference clk s_axis_ref_* observation clk s_axis_obs_* pairs clk m_axis_pair_* \
	bus s_axil_aclk s_axil_*
HANDOFF_ARCS_shift := scan clk scan_in*,scan_out*
HANDOFF_ARCS_SKIP  := rst_n s_axil_aresetn

# How much more optimistic than the block a model's arc may be, in ns, as the integration notes
# derive it (Hand-off)
HANDOFF_ARCS_TOLERANCE ?= 0.021

# laypnr times the inputs of a gate that carry one signal as switching together, which sign-off's
# timer does not. At the group clock muxes, whose two inputs both carry clk, that made every clk arc
# of the models some 15 ps more pessimistic than sign-off at the slow corner, so it is turned off.
HANDOFF_MODEL_TIMER := set_joint_inputs 0

handoff_mode   = $(word 1,$(subst :, ,$(1)))
handoff_corner = $(word 2,$(subst :, ,$(1)))
handoff_model  = $(call handoff_mode,$(1))_$(call handoff_corner,$(1))

HANDOFF_SPEF_INPUTS = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)))
HANDOFF_INPUTS = $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_DB) $(HANDOFF_CHAINS) \
	$(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SIGNOFF_SHIFT)/report.json $(HANDOFF_SPEF_INPUTS) \
	$(HANDOFF_SCAN_SIM)/sim.log $(HANDOFF_SCAN_SIM)/scan_shift_chains.svh \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(mode).sdc)

HANDOFF_VIEWS = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_scan_chains.txt \
	$(foreach model,$(HANDOFF_MODELS),$(TOP)_$(call handoff_model,$(model)).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) \
	clock_tree.txt timing.txt ir_drop.txt scan_shift.txt arcs.txt $(HANDOFF_EXTRA_VIEWS)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), listed in MANIFEST.txt"

# A missing input stops the hand-off here, by name
$(HANDOFF_INPUTS):
	@echo "handoff: missing input $@"; exit 1

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

#
# Layout, netlist, chains and parasitics
#

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS) $(HANDOFF_DEF) $(HANDOFF_SIGNOFF)/report.json scripts/handoff_views.py \
		| $(HANDOFF_DIR) $(HANDOFF_WORK)
	python3 scripts/handoff_views.py gds $(HANDOFF_GDS) --def $(HANDOFF_DEF) --signoff $(HANDOFF_SIGNOFF) \
		--out $@ --note $(HANDOFF_WORK)/layout_note.txt

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_NETLIST) scripts/handoff_views.py | $(HANDOFF_DIR)
	python3 scripts/handoff_views.py stamp $< $@

# The chains are checked against the netlist by the project's own scan check first
$(HANDOFF_DIR)/$(TOP)_scan_chains.txt: $(HANDOFF_CHAINS) $(HANDOFF_NETLIST) scripts/check_scan.py \
		scripts/handoff_views.py | $(HANDOFF_DIR) $(HANDOFF_WORK)
	python3 scripts/check_scan.py $(HANDOFF_NETLIST) $(HANDOFF_CHAINS) > $(HANDOFF_WORK)/scan_check.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/scan_check.log; exit 1; }
	python3 scripts/handoff_views.py chains $(HANDOFF_CHAINS) --netlist $(HANDOFF_NETLIST) --out $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef scripts/handoff_views.py | $(HANDOFF_DIR)
	python3 scripts/handoff_views.py stamp $< $@

# The spares of a release that has them, each with its place, and each flop with its clock gate, that
# gate's enable and its ties
$(HANDOFF_DIR)/spare_cells.txt: $(HANDOFF_DEF) $(HANDOFF_CHAINS) scripts/spare_list.py scripts/check_spares.py \
		scripts/check_scan.py | $(HANDOFF_DIR) $(HANDOFF_WORK)
	python3 scripts/check_spares.py --def $(HANDOFF_DEF) > $(HANDOFF_WORK)/spare_check.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/spare_check.log; exit 1; }
	python3 scripts/spare_list.py --def $(HANDOFF_DEF) --chains $(HANDOFF_CHAINS) > $@.tmp
	mv $@.tmp $@

#
# Abstract
#

# laypnr writes the abstract and the timing models from its own database, which OpenROAD cannot
# read. The constraints, clock trees and flat timing come from the DEF and the netlist instead.

$(HANDOFF_WORK)/abstract.lef: $(HANDOFF_DB) scripts/handoff_lef.tcl | $(HANDOFF_WORK)
	@test -n "$(HANDOFF_PNR)" || { echo "laypnr is not installed"; exit 1; }
	LAYOUT_DB=$(abspath $(HANDOFF_DB)) LEF_OUT=$(abspath $@) \
		$(HANDOFF_PNR) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_lef.tcl \
		> $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_DEF) $(HANDOFF_NETLIST) scripts/handoff_views.py \
		| $(HANDOFF_DIR)
	python3 scripts/handoff_views.py lef $< --def $(HANDOFF_DEF) --netlist $(HANDOFF_NETLIST) --out $@

#
# Constraints, one file a mode
#

# Written by the timer with every corner loaded, then each exception is given its reason. The
# timer's own files are kept for a look at what it wrote.
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode).written.sdc $(HANDOFF_WORK)/$(mode).calls.json)

$(HANDOFF_WORK)/%.written.sdc $(HANDOFF_WORK)/%.calls.json: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_DEF) \
		$(HANDOFF_SPEF_INPUTS) scripts/handoff_sdc.tcl | $(HANDOFF_WORK)
	MODE_SDC=$(HANDOFF_SDC_DIR)/$*.sdc LAYOUT_DEF=$(abspath $(HANDOFF_DEF)) LEF_FILES="$(HANDOFF_LEFS)" \
		CORNER_VIEWS="$(HANDOFF_CORNER_VIEWS)" SDC_OUT=$(abspath $(HANDOFF_WORK)/$*.written.sdc) \
		CALLS_OUT=$(abspath $(HANDOFF_WORK)/$*.calls.json) \
		openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/$*.sdc.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$*.sdc.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_WORK)/%.model.sdc: $(HANDOFF_WORK)/%.written.sdc $(HANDOFF_WORK)/%.calls.json \
		scripts/handoff_sdc.py | $(HANDOFF_DIR)
	python3 scripts/handoff_sdc.py $(HANDOFF_WORK)/$*.written.sdc $(HANDOFF_WORK)/$*.calls.json \
		--out $(HANDOFF_DIR)/$(TOP)_$*.sdc --model $(HANDOFF_WORK)/$*.model.sdc

#
# Timing models, each in a session of its own with one corner loaded, and the arc comparison
#

$(HANDOFF_WORK)/wrapper.v: $(HANDOFF_NETLIST) scripts/handoff_views.py | $(HANDOFF_WORK)
	python3 scripts/handoff_views.py wrapper $< --top $(TOP) --name $(TOP)_model --out $@

$(HANDOFF_WORK)/%.arcs_flat.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc scripts/handoff_views.py | $(HANDOFF_WORK)
	python3 scripts/handoff_views.py arcs-sdc $< --out $@ --derates

# The model side has the chip's commands for the model's instance in the wrapper
$(HANDOFF_WORK)/%.arcs_model.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc scripts/handoff_views.py | $(HANDOFF_WORK)
	python3 scripts/handoff_views.py arcs-sdc $< --out $@ --mode $* --instance u_block

define handoff_model_rules
$(HANDOFF_WORK)/$(1)_$(2).lib: $(HANDOFF_DB) $(HANDOFF_WORK)/$(1).model.sdc $(call handoff_spef,$(2)) \
		scripts/handoff_model.tcl | $(HANDOFF_WORK)
	@test -n "$(HANDOFF_PNR)" || { echo "laypnr is not installed"; exit 1; }
	LAYOUT_DB=$(abspath $(HANDOFF_DB)) LIB_FILES="$(call handoff_libs,$(2))" \
		SPEF=$(abspath $(call handoff_spef,$(2))) MODEL_SDC=$(abspath $(HANDOFF_WORK)/$(1).model.sdc) \
		LIBRARY_NAME=$(TOP)_$(1)_$(2) CELL_NAME=$(TOP) MODEL_OUT=$$(abspath $$@) TIMER_SETTINGS="$(HANDOFF_MODEL_TIMER)" \
		$(HANDOFF_PNR) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_model.tcl \
		> $(HANDOFF_WORK)/$(1)_$(2).lib.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).lib.log; exit 1; }
	if grep -q 'LPN-0006' $(HANDOFF_WORK)/$(1)_$(2).lib.log; then \
		echo "$(TOP)_$(1)_$(2).lib leaves out the exceptions of $(1) mode that have -to or -through, so it may be tighter than the block there. The chip adds those that end at ports (integration notes, Hand-off)."; \
	fi > $(HANDOFF_WORK)/$(1)_$(2).lib.note

$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_WORK)/$(1)_$(2).lib $(HANDOFF_NETLIST) scripts/handoff_views.py \
		| $(HANDOFF_DIR)
	python3 scripts/handoff_views.py model $$< --netlist $(HANDOFF_NETLIST) --cell $(TOP) --out $$@

$(HANDOFF_WORK)/$(1)_$(2).arcs_flat.tsv: $(HANDOFF_NETLIST) $(call handoff_spef,$(2)) \
		$(HANDOFF_WORK)/$(1).arcs_flat.sdc scripts/handoff_arcs.tcl | $(HANDOFF_WORK)
	LIB_FILES="$(call handoff_libs,$(2))" NETLIST=$(abspath $(HANDOFF_NETLIST)) TOP=$(TOP) \
		SPEF=$(abspath $(call handoff_spef,$(2))) ARCS_SDC=$(abspath $(HANDOFF_WORK)/$(1).arcs_flat.sdc) \
		ARC_GROUPS="$(HANDOFF_ARCS_$(1))" SKIP_PORTS="$(HANDOFF_ARCS_SKIP)" ARCS_OUT=$$(abspath $$@) \
		sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_arcs.tcl \
		> $(HANDOFF_WORK)/$(1)_$(2).arcs_flat.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).arcs_flat.log; exit 1; }

$(HANDOFF_WORK)/$(1)_$(2).arcs_model.tsv: $(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib $(HANDOFF_WORK)/wrapper.v \
		$(HANDOFF_WORK)/$(1).arcs_model.sdc scripts/handoff_arcs.tcl | $(HANDOFF_WORK)
	LIB_FILES=$(abspath $(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib) NETLIST=$(abspath $(HANDOFF_WORK)/wrapper.v) \
		TOP=$(TOP)_model ARCS_SDC=$(abspath $(HANDOFF_WORK)/$(1).arcs_model.sdc) \
		ARC_GROUPS="$(HANDOFF_ARCS_$(1))" SKIP_PORTS="$(HANDOFF_ARCS_SKIP)" ARCS_OUT=$$(abspath $$@) \
		sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_arcs.tcl \
		> $(HANDOFF_WORK)/$(1)_$(2).arcs_model.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).arcs_model.log; exit 1; }
endef
$(foreach model,$(HANDOFF_MODELS),$(eval $(call handoff_model_rules,$(call handoff_mode,$(model)),$(call handoff_corner,$(model)))))

HANDOFF_ARC_TABLES = $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/$(call handoff_model,$(model)).arcs_flat.tsv \
	$(HANDOFF_WORK)/$(call handoff_model,$(model)).arcs_model.tsv)

HANDOFF_ARC_MODELS = $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/$(TOP)_$(call handoff_model,$(model)).lib)
HANDOFF_ARC_SDCS   = $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/$(call handoff_mode,$(model)).arcs_model.sdc)

# The table stays on a failure, for reading, so the pass is kept in a stamp of its own
$(HANDOFF_WORK)/arcs.passed: $(HANDOFF_ARC_TABLES) $(HANDOFF_ARC_MODELS) $(sort $(HANDOFF_ARC_SDCS)) \
		scripts/handoff_reports.py tools/handoff.mk | $(HANDOFF_DIR)
	rm -f $@
	python3 scripts/handoff_reports.py arcs --out $(HANDOFF_DIR)/arcs.txt --tolerance $(HANDOFF_ARCS_TOLERANCE) \
		--labels $(foreach model,$(HANDOFF_MODELS),"$(call handoff_mode,$(model)) $(call handoff_corner,$(model))") \
		--flat $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/$(call handoff_model,$(model)).arcs_flat.tsv) \
		--model $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/$(call handoff_model,$(model)).arcs_model.tsv) \
		--libs $(HANDOFF_ARC_MODELS) --loads $(HANDOFF_ARC_SDCS)
	touch $@

$(HANDOFF_DIR)/arcs.txt: $(HANDOFF_WORK)/arcs.passed
	@test -s $@ || { echo "handoff: no $@"; exit 1; }

# The comparison must fail on faulty copies of the functional slow model, after a make handoff
.PHONY: handoff-faults
handoff-faults:
	TOLERANCE=$(HANDOFF_ARCS_TOLERANCE) ARC_GROUPS="$(HANDOFF_ARCS_func)" SKIP_PORTS="$(HANDOFF_ARCS_SKIP)" TOP=$(TOP) \
		tests/faults/models/run.sh $(HANDOFF_DIR) $(HANDOFF_WORK)

#
# Reports
#

# The check exits 1 where a figure misses its limit, which the table shows, so only a log without
# figures stops the hand-off
$(HANDOFF_WORK)/clock_tree_%.log: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_SIGNOFF)/parasitics/%.spef \
		scripts/check_clock_tree.tcl | $(HANDOFF_WORK)
	CORNER=$(firstword $(subst _, ,$*)) LAYOUT_DEF=$(abspath $(HANDOFF_DEF)) \
		LAYOUT_NETLIST=$(abspath $(HANDOFF_NETLIST)) SPEF=$(abspath $(HANDOFF_SIGNOFF)/parasitics/$*.spef) \
		LEF_FILES="$(HANDOFF_LEFS)" LIB_FILES="$(call handoff_libs,$*)" \
		openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_clock_tree.tcl > $@.tmp 2>&1 || true
	@grep -Eq '^(PASS|FAIL) clock_tree_[a-z]+ insertion/skew' $@.tmp || { tail -20 $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(HANDOFF_DIR)/clock_tree.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_tree_$(corner).log) \
		scripts/handoff_reports.py | $(HANDOFF_DIR)
	python3 scripts/handoff_reports.py clocks $(filter %.log,$^) --clocks $(CLOCK_PORTS) --out $@

# Worst paths overall and register to register, one mode and corner a session
define handoff_timing_rules
$(HANDOFF_WORK)/timing_$(1)_$(2).tsv: $(HANDOFF_NETLIST) $(call handoff_spef,$(2)) $(HANDOFF_DIR)/$(TOP)_$(1).sdc \
		scripts/handoff_timing.tcl | $(HANDOFF_WORK)
	LIB_FILES="$(call handoff_libs,$(2))" NETLIST=$(abspath $(HANDOFF_NETLIST)) TOP=$(TOP) \
		SPEF=$(abspath $(call handoff_spef,$(2))) MODE_SDC=$(abspath $(HANDOFF_DIR)/$(TOP)_$(1).sdc) \
		TIMING_OUT=$$(abspath $$@) sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_timing.tcl \
		> $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_rules,$(mode),$(corner)))))

$(HANDOFF_DIR)/timing.txt: $(HANDOFF_SIGNOFF)/report.json scripts/handoff_reports.py \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(mode)_$(corner).tsv)) \
		| $(HANDOFF_DIR)
	python3 scripts/handoff_reports.py timing $(HANDOFF_SIGNOFF) --modes $(HANDOFF_MODES) \
		--corners $(HANDOFF_CORNERS) --paths $(HANDOFF_WORK) --out $@

$(HANDOFF_DIR)/ir_drop.txt: $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SIGNOFF_SHIFT)/report.json \
		scripts/handoff_reports.py | $(HANDOFF_DIR)
	python3 scripts/handoff_reports.py ir --func $(HANDOFF_SIGNOFF) --shift $(HANDOFF_SIGNOFF_SHIFT) --out $@

$(HANDOFF_DIR)/scan_shift.txt: $(HANDOFF_SCAN_SIM)/sim.log $(HANDOFF_SCAN_SIM)/scan_shift_chains.svh \
		$(HANDOFF_NETLIST) $(HANDOFF_CHAINS) scripts/handoff_reports.py | $(HANDOFF_DIR)
	python3 scripts/handoff_reports.py scan $(HANDOFF_SCAN_SIM) --netlist $(HANDOFF_NETLIST) \
		--chains $(HANDOFF_CHAINS) --out $@

$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) scripts/handoff_reports.py
	python3 scripts/handoff_reports.py manifest $(HANDOFF_DIR) --top $(TOP) --expect $(HANDOFF_VIEWS) --out $@ \
		--notes $(HANDOFF_WORK)/layout_note.txt \
		$(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/$(call handoff_model,$(model)).lib.note)
