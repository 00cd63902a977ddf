# fbrx_align: synthesis, layout, equivalence, simulation and sign-off
#
# Every stage writes below $(BUILD) and runs again only when the contents of its inputs change.
# The tool commands live in tools/*.mk (see tools/README.rst).

TOP    := fbrx_align
BUILD  ?= build
CONFIG := signoff/$(TOP).toml

# Sign-off reads the layout below BUILD
SIGNOFF_RUN = signoff run $(CONFIG) -D build=$(BUILD)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

#
# Design, from design.json
#

# DESIGN_JSON names a patched copy's description for the ECO's own synthesis and checks
DESIGN_JSON ?= design.json

design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')

RTL_FILES    := $(call design_field,["files"])
RTL_INCLUDES := $(call design_field,["inc"])
MACROS       := $(call design_field,["macros"])
CLOCK_PORTS  := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')

ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_JSON) lists no RTL files)
endif

# Top-level parameters for trials, such as RTL_PARAMETERS=TAPS=4; empty takes the RTL's defaults
RTL_PARAMETERS ?=

# Top-level units, counted one by one after synthesis
UNIT_MODULES := ref_delay_line farrow_resampler gain_stage equalizer timing_detector \
	delay_loop lms_engine capture_ctrl lite_slave

#
# Kit views and constraints
#

KIT              := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW  := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TECH_LEF         := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

FUNC_SDC        := constraints/func.sdc
SIGNOFF_SDC_DIR := /opt/signoff

#
# Outputs
#

SYNTH_DIR        := $(BUILD)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(TOP).v
SYNTH_UNIT_CELLS := $(SYNTH_DIR)/unit_cells.txt
EQUIV_DIR        := $(BUILD)/equiv
EQUIV_SYNTH_DIR  := $(BUILD)/equiv-synth
SIGNOFF_DIR      := $(BUILD)/signoff

# Simulation and layout rules, which write below $(BUILD) too
SIM_BUILD   := $(BUILD)/tb
PNR_DIR     := $(abspath $(BUILD)/pnr)
PNR_NETLIST := $(abspath $(SYNTH_NETLIST))
PNR_SDC     := $(abspath $(FUNC_SDC))

include tools/sim.mk
include tools/pnr.mk

# The last netlist of the CI flow is the one after global placement, with the scan flops swapped
# and the chains stitched
PLACED_DB      := $(PNR_RESULTS)/3_3_place_gp.odb
PLACED_DEF     := $(PNR_RESULTS)/3_3_place_gp.def
PLACED_NETLIST := $(PNR_RESULTS)/3_3_place_gp.v

# Scan shift simulation of the placed netlist
SCAN_SIM_DIR := $(BUILD)/scan-shift
include tools/scan_sim.mk

# Hand-off views of the final layout, its sign-off and its scan shift simulation
HANDOFF_EXTRA_VIEWS ?=
include tools/handoff.mk

# Synthesis and equivalence rules
include tools/tools.mk

$(PLACED_DB):
	@echo "no placed design in $(PNR_RESULTS): run make place first"; exit 1

.PHONY: all synth place equiv equiv-synth sim xcheck early bench-signoff checks ci signoff FORCE \
	scan-shares scan-chains shift-hold scan-faults layout-targets

all: synth

synth: $(SYNTH_NETLIST) $(SYNTH_UNIT_CELLS)
	@cat $(SYNTH_DIR)/reports/time.txt $(SYNTH_UNIT_CELLS)

place: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory pnr-def
	$(MAKE) --no-print-directory $(PLACED_NETLIST)

# The last netlist of the CI flow against the RTL
equiv: $(EQUIV_DIR)/proved

# The synthesized netlist against the RTL
equiv-synth: $(EQUIV_SYNTH_DIR)/proved

#
# Sign-off runs
#

SIGNOFF_CORES ?= 4
BENCH_CHECKS  ?= lock,design,bench

bench-signoff:
	$(SIGNOFF_RUN) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/bench

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF_RUN) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

# The project's own checks, each also run on its planted faults
CHECKS := scan-shares scan-chains shift-hold scan-faults pnr-check pnr-check-faults layout-targets

checks: $(CHECKS)

# Shift group shares on the synthesized netlist
scan-shares: $(SYNTH_NETLIST)
	python3 scripts/check_scan.py $(SYNTH_NETLIST)

# Chains and the shift-mode hold exception on the placed netlist
scan-chains: $(PLACED_NETLIST)
	python3 scripts/check_scan.py $(PLACED_NETLIST) $(PNR_RESULTS)/scan_chains.txt

shift-hold: $(PLACED_NETLIST)
	NETLIST=$(PLACED_NETLIST) sta -no_init -exit scripts/prove_shift_hold.tcl

# Both scan checks must fail on a chain that runs from an earlier group into a later one
scan-faults:
	tests/faults/scan/run.sh

# Outline and supply taps on the placed design
layout-targets: $(PLACED_DEF)
	python3 scripts/check_outline.py --def $(PLACED_DEF)
	python3 scripts/check_supply_taps.py --def $(PLACED_DEF)

# The whole sign-off on the routed design after the ECO stage, the shift-mode power and drop, and the
# project's own checks of the targets that the sign-off command does not measure
SHIFT_VARIANT := -D variant=-shift -D workload=test=shift -D power_mode=shift \
	-D window_from=shift_start_ns -D window_to=shift_end_ns
FINAL_NETLIST := $(PNR_ECO)/$(TOP).v
FINAL_DEF     := $(PNR_ECO)/$(TOP).def
FINAL_CHAINS  := $(PNR_RESULTS)/scan_chains.txt
SPEF_DIR      := $(SIGNOFF_DIR)/$(TOP)/parasitics

# The routed design's parasitics for the ECO stage come from sign-off's own extraction, so that the
# ECO repairs what sign-off will read. Its folder is emptied by each run.
ROUTED_SIGNOFF_DIR := $(SIGNOFF_DIR)/routed
ROUTED_SPEF_DIR    := $(ROUTED_SIGNOFF_DIR)/parasitics

.PHONY: routed-parasitics eco
routed-parasitics:
	@test -f $(PNR_FINAL)/$(TOP).def || { echo "no routed design: run make pnr-final first"; exit 1; }
	$(SIGNOFF_RUN) -D layout=final -j $(SIGNOFF_CORES) --only parasitics --out $(ROUTED_SIGNOFF_DIR)
	@ls $(ROUTED_SPEF_DIR)/*.spef > /dev/null || { echo "no parasitics in $(ROUTED_SPEF_DIR)"; exit 1; }

eco: routed-parasitics
	$(MAKE) --no-print-directory pnr-eco PNR_ECO_SPEF=$(abspath $(ROUTED_SPEF_DIR))

# Flags of the whole sign-off run, such as --record or --release
SIGNOFF_FLAGS ?=

# The routed design, the ECO stage on sign-off's extraction of it, then the whole sign-off, with the
# shift-mode power and drop, the own checks, equivalence and the hand-off running beside it. Every
# part runs even when an earlier one fails, and the target fails if any did. The part that ran beside
# the sign-off leaves its log in SIGNOFF_LOGS.
SIGNOFF_LOGS = $(BUILD)/signoff-logs

signoff: synth place
	$(MAKE) --no-print-directory pnr-final
	$(MAKE) --no-print-directory eco
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory release-checks > $(SIGNOFF_LOGS)/release-checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	wait $$checks || { status=1; echo "signoff: the release checks failed"; }; \
	grep -e '^SIGNOFF' -e '^PASS' -e '^FAIL' -e 'handoff:' -e 'equivalence:' -e 'toggle' $(SIGNOFF_LOGS)/release-checks.log || true; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-faults || status=1; \
	exit $$status

# The shift variant, the own checks and the equivalence of the final layout. The hand-off reads the
# whole sign-off's parasitics, so it follows that run.
.PHONY: release-checks
release-checks:
	status=0; \
	$(SIGNOFF_RUN) $(SHIFT_VARIANT) -j $(SIGNOFF_CORES) --only power,ir --out $(SIGNOFF_DIR)/$(TOP)-shift || status=1; \
	$(MAKE) --no-print-directory shift-toggles shift-toggles-faults || status=1; \
	$(MAKE) --no-print-directory -k final-checks || status=1; \
	$(MAKE) --no-print-directory equiv-layout || status=1; \
	$(MAKE) --no-print-directory equiv-layout-fault || status=1; \
	exit $$status

#
# Toggle share of the shift-mode power run
#

SHIFT_POWER_DIR ?= $(SIGNOFF_DIR)/$(TOP)-shift

.PHONY: shift-toggles shift-toggles-faults

# Half of the scan flops toggle on every shift cycle of the window
shift-toggles:
	python3 scripts/shift_toggles.py $(SHIFT_POWER_DIR) --chains $(FINAL_CHAINS) --jobs $(SIGNOFF_CORES)

# The share must fail on a quarter of the toggles, on a window over the chain fill and on an
# unreadable or missing activity
shift-toggles-faults:
	tests/faults/shift_toggles/run.sh $(SHIFT_POWER_DIR) $(FINAL_CHAINS)

# The final layout timed on the layout flow platform's views, which sign-off of release 1.0 read, and on
# the kit's own, one session for each revision, mode and corner; and what differs between the two sets of
# views. Figures only, no verdict; measured again on every run (make -j runs the sessions side by side).
VIEW_DIR        = $(BUILD)/view-compare
VIEW_PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_REVISIONS := platform kit
VIEW_CORNERS   := slow typ fast
view_cells  = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
view_macros = $(patsubst fast_1p32V_m40C,fast_1p32V_m55C,$(call view_cells,$(1)))
VIEW_TIMING  = $(foreach views,$(VIEW_REVISIONS),$(foreach mode,func shift capture,\
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/timing_$(views)_$(mode)_$(corner).txt)))
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/liberty_cells_$(corner).txt \
	$(VIEW_DIR)/liberty_sram512x64_$(corner).txt)
VIEW_LEF     = $(foreach lef,tech stdcell sram512x64,$(VIEW_DIR)/lef_$(lef).txt)

.PHONY: view-compare
view-compare: $(VIEW_TIMING) $(VIEW_LIBERTY) $(VIEW_LEF)
	python3 scripts/compare_views.py paths $(VIEW_DIR) > $(VIEW_DIR)/paths.txt
	python3 scripts/compare_views.py table $(VIEW_DIR) | tee $(VIEW_DIR)/table.txt
	@echo "worst endpoints paired: $(VIEW_DIR)/paths.txt; views compared: $(VIEW_DIR)/{liberty,lef}_*.txt"

# timing_VIEWS_MODE_CORNER.txt
$(VIEW_DIR)/timing_%.txt: FORCE
	@mkdir -p $(@D)
	set -- $(subst _, ,$*); \
	VIEWS=$$1 MODE=$$2 CORNER=$$3 NETLIST=$(FINAL_NETLIST) SPEF="$$(ls $(SPEF_DIR)/$$3_*.spef 2>/dev/null)" \
	  PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PATHS=300 \
	  sta -no_init -threads 4 -exit scripts/report_view_timing.tcl > $@.log 2>&1 \
	  || { grep "^view timing" $@.log || tail -n 5 $@.log; exit 1; }
	grep "^view " $@.log > $@

$(VIEW_DIR)/liberty_cells_%.txt: FORCE
	@mkdir -p $(@D)
	python3 scripts/compare_views.py liberty $(VIEW_PLATFORM)/lib/sg13g2_stdcell_$(call view_cells,$*).lib \
	  $(VIEW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(call view_cells,$*).lib > $@

$(VIEW_DIR)/liberty_sram512x64_%.txt: FORCE
	@mkdir -p $(@D)
	python3 scripts/compare_views.py liberty \
	  $(VIEW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(call view_macros,$*).lib \
	  $(VIEW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(call view_macros,$*).lib > $@

$(VIEW_DIR)/lef_tech.txt $(VIEW_DIR)/lef_stdcell.txt: $(VIEW_DIR)/lef_%.txt: FORCE
	@mkdir -p $(@D)
	python3 scripts/compare_views.py lef $(VIEW_PLATFORM)/lef/sg13g2_$*.lef $(VIEW_KIT)/sg13g2_stdcell/lef/sg13g2_$*.lef > $@

$(VIEW_DIR)/lef_sram512x64.txt: FORCE
	@mkdir -p $(@D)
	python3 scripts/compare_views.py lef $(VIEW_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  $(VIEW_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef > $@

# The four-state reset check of the RTL that the layout implements
FINAL_CHECKS_XCHECK ?= xcheck
FINAL_CHECKS := final-scan final-shift-hold final-scan-shift final-clock-tree final-hold-buffers \
	final-outline final-taps $(FINAL_CHECKS_XCHECK)

.PHONY: final-checks $(FINAL_CHECKS)
final-checks: $(FINAL_CHECKS)

final-scan:
	python3 scripts/check_scan.py $(FINAL_NETLIST) $(FINAL_CHAINS)

final-shift-hold:
	NETLIST=$(FINAL_NETLIST) sta -no_init -exit scripts/prove_shift_hold.tcl

final-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(abspath $(FINAL_NETLIST)) SCAN_CHAINS=$(abspath $(FINAL_CHAINS))

final-clock-tree:
	for corner in slow typ fast; do \
		spef=$$(ls $(SPEF_DIR)/*$$corner*.spef 2>/dev/null | head -n 1); \
		CORNER=$$corner LAYOUT_DEF=$(FINAL_DEF) LAYOUT_NETLIST=$(FINAL_NETLIST) SPEF=$$spef \
			openroad -exit scripts/check_clock_tree.tcl || exit 1; \
	done

final-hold-buffers:
	python3 scripts/check_hold_buffers.py --def $(FINAL_DEF)

# The outline of releases 1.1 to 1.4, which the layout keeps
FROZEN_DIE  := 0 0 2624.64 1659.42
FROZEN_CORE := 20.16 22.68 2604.48 1636.74

final-outline:
	python3 scripts/check_outline.py --def $(FINAL_DEF) --die "$(FROZEN_DIE)" --core "$(FROZEN_CORE)"

final-taps:
	python3 scripts/check_supply_taps.py --def $(FINAL_DEF)

ci:
	$(MAKE) bench-signoff BENCH_CHECKS=lock,design,bench,mutants,coverage
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) checks
	$(MAKE) xcheck
	$(MAKE) xcheck-caught
	$(MAKE) sim
	$(MAKE) model-check
	@echo "ci: 10 passed, 0 failed"

# The reset check must fail on the copy of rtl/ with tests/faults/xcheck_reset.patch
.PHONY: xcheck-caught
xcheck-caught:
	mkdir -p $(SIM_BUILD)
	if $(MAKE) --no-print-directory xcheck-fault > $(SIM_BUILD)/xcheck-caught.log 2>&1; then \
		echo "xcheck-caught: the reset check passed the planted fault"; exit 1; fi
	grep -qx 'XCHECK FAIL' $(SIM_BUILD)/xcheck-fault/xcheck/xcheck.log
	@echo "xcheck-caught: the reset check fails on the planted fault"

# The model's own checks and every vector case written again by the model and compared
.PHONY: model-check
model-check:
	python3 model/fbrx_model.py --self-test
	python3 model/gen_cases.py --check

FORCE:

#
# Release 1.2: the capture length, a functional ECO on release 1.1's final layout
#

#
# Equivalence of the final netlist against the synthesized netlist, which equiv-synth proves against
# the RTL, and a planted wrong gate that the job must find
#

$(eval $(call equiv_paired_job,$(BUILD)/equiv-layout,$(PNR_ECO)/$(TOP).v,$(SYNTH_NETLIST),$(EQUIV_SYNTH_DIR)/proved))
$(eval $(call equiv_paired_fault,$(BUILD)/equiv-layout-fault,$(PNR_ECO)/$(TOP).v,$(SYNTH_NETLIST)))

.PHONY: equiv-layout equiv-layout-fault
equiv-layout: $(BUILD)/equiv-layout/proved
equiv-layout-fault: $(BUILD)/equiv-layout-fault/refuted
