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

# Hand-off views of release 1.5, from the metal-only stage's final layout, its sign-off and its scan shift
# simulation, with the spare list. make handoff-1.4, handoff-1.2 and handoff-1.1 build the earlier releases'
# views from their own layouts into folders of their own.
HANDOFF_DEF           ?= $(PNR_DIR)/adapt_hold/$(TOP).def
HANDOFF_GDS           ?= $(PNR_DIR)/adapt_hold/$(TOP).gds
HANDOFF_NETLIST       ?= $(PNR_DIR)/adapt_hold/$(TOP).v
HANDOFF_DB            ?= $(PNR_DIR)/results/ihp-sg13g2/$(TOP)/adapt_hold/6_final.odb
HANDOFF_CHAINS        ?= $(PNR_DIR)/adapt_hold/scan_chains.txt
HANDOFF_SIGNOFF       ?= $(SIGNOFF_DIR)/$(TOP)_adapt_hold
HANDOFF_SIGNOFF_SHIFT ?= $(SIGNOFF_DIR)/$(TOP)_adapt_hold-shift
HANDOFF_SCAN_SIM      ?= $(BUILD)/adapt_hold/scan-shift
HANDOFF_EXTRA_VIEWS   ?= spare_cells.txt
include tools/handoff.mk

RELEASE_1_4_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff-1.4 HANDOFF_WORK=$(BUILD)/handoff-1.4-work \
	HANDOFF_DEF=$(PNR_SC)/$(TOP).def HANDOFF_GDS=$(PNR_SC)/$(TOP).gds HANDOFF_NETLIST=$(PNR_SC)/$(TOP).v \
	HANDOFF_DB=$(PNR_SC_RESULTS)/6_final.odb HANDOFF_CHAINS=$(PNR_SC)/scan_chains.txt \
	HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/$(TOP)_spare_cells HANDOFF_SIGNOFF_SHIFT=$(SIGNOFF_DIR)/$(TOP)_spare_cells-shift \
	HANDOFF_SCAN_SIM=$(BUILD)/spare_cells/scan-shift HANDOFF_EXTRA_VIEWS=spare_cells.txt

.PHONY: handoff-1.4
handoff-1.4:
	$(MAKE) --no-print-directory handoff $(RELEASE_1_4_HANDOFF)
	$(MAKE) --no-print-directory handoff-faults $(RELEASE_1_4_HANDOFF)

RELEASE_1_1_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff-1.1 HANDOFF_WORK=$(BUILD)/handoff-1.1-work \
	HANDOFF_DEF=$(PNR_ECO)/$(TOP).def HANDOFF_GDS=$(PNR_ECO)/$(TOP).gds HANDOFF_NETLIST=$(PNR_ECO)/$(TOP).v \
	HANDOFF_DB=$(PNR_ECO_RESULTS)/6_final.odb HANDOFF_CHAINS=$(PNR_RESULTS)/scan_chains.txt \
	HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/$(TOP) HANDOFF_SIGNOFF_SHIFT=$(SIGNOFF_DIR)/$(TOP)-shift \
	HANDOFF_SCAN_SIM=$(SCAN_SIM_DIR) HANDOFF_EXTRA_VIEWS=

RELEASE_1_2_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff-1.2 HANDOFF_WORK=$(BUILD)/handoff-1.2-work \
	HANDOFF_DEF=$(PNR_CL)/$(TOP).def HANDOFF_GDS=$(PNR_CL)/$(TOP).gds HANDOFF_NETLIST=$(PNR_CL)/$(TOP).v \
	HANDOFF_DB=$(PNR_CL_RESULTS)/6_final.odb HANDOFF_CHAINS=$(PNR_CL)/scan_chains.txt \
	HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/$(TOP)_capture_length HANDOFF_SIGNOFF_SHIFT=$(SIGNOFF_DIR)/$(TOP)_capture_length-shift \
	HANDOFF_SCAN_SIM=$(BUILD)/capture_length/scan-shift HANDOFF_EXTRA_VIEWS=

.PHONY: handoff-1.2
handoff-1.2:
	$(MAKE) --no-print-directory handoff $(RELEASE_1_2_HANDOFF)
	$(MAKE) --no-print-directory handoff-faults $(RELEASE_1_2_HANDOFF)

.PHONY: handoff-1.1
handoff-1.1:
	$(MAKE) --no-print-directory handoff $(RELEASE_1_1_HANDOFF)
	$(MAKE) --no-print-directory handoff-faults $(RELEASE_1_1_HANDOFF)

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

# Release 1.1, then its ECO (release 1.2), then the spare stage (release 1.4), then the metal-only
# stage (release 1.5). The ECO's layout is made while release 1.1's whole sign-off runs, release 1.1's
# shift variant, own checks and hand-off run beside the ECO's whole sign-off, and release 1.2's beside
# the spare stage and its whole sign-off, so that one whole sign-off runs at a time. Every part runs
# even when an earlier one fails, and the target fails if any did. A part that ran beside another
# leaves its log in SIGNOFF_LOGS.
SIGNOFF_LOGS = $(BUILD)/signoff-logs

signoff: synth place
	$(MAKE) --no-print-directory pnr-final
	$(MAKE) --no-print-directory eco
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	{ $(MAKE) --no-print-directory eco-synth && $(MAKE) --no-print-directory eco-layout; } \
		> $(SIGNOFF_LOGS)/eco-layout.log 2>&1 & layout=$$!; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	wait $$layout || { status=1; echo "signoff: the ECO's layout failed"; }; \
	tail -n 5 $(SIGNOFF_LOGS)/eco-layout.log; \
	$(MAKE) --no-print-directory release-1.1-checks > $(SIGNOFF_LOGS)/release-1.1-checks.log 2>&1 & checks=$$!; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) || status=1; \
	wait $$checks || { status=1; echo "signoff: release 1.1's checks failed"; }; \
	grep -e '^SIGNOFF' -e '^PASS' -e '^FAIL' -e 'handoff:' -e 'equivalence:' $(SIGNOFF_LOGS)/release-1.1-checks.log || true; \
	$(MAKE) --no-print-directory eco-finish > $(SIGNOFF_LOGS)/release-1.2-checks.log 2>&1 & finish=$$!; \
	$(MAKE) --no-print-directory spare-layout > $(SIGNOFF_LOGS)/spare-layout.log 2>&1 \
		|| { status=1; echo "signoff: the spare stage's layout failed"; }; \
	tail -n 5 $(SIGNOFF_LOGS)/spare-layout.log; \
	$(SPARE_SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SPARE_SIGNOFF_OUT) || status=1; \
	wait $$finish || { status=1; echo "signoff: release 1.2's checks failed"; }; \
	grep -e '^SIGNOFF' -e '^PASS' -e '^FAIL' -e 'handoff:' -e 'equivalence:' $(SIGNOFF_LOGS)/release-1.2-checks.log || true; \
	$(MAKE) --no-print-directory spare-finish || status=1; \
	$(MAKE) --no-print-directory hold-synth || status=1; \
	$(MAKE) --no-print-directory hold-layout || { status=1; echo "signoff: the metal-only stage of release 1.5 stopped"; }; \
	$(HOLD_SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(HOLD_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory hold-finish || status=1; \
	exit $$status

# Release 1.1's shift variant, own checks and hand-off
.PHONY: release-1.1-checks
release-1.1-checks:
	status=0; \
	$(SIGNOFF_RUN) $(SHIFT_VARIANT) -j $(SIGNOFF_CORES) --only power,ir --out $(SIGNOFF_DIR)/$(TOP)-shift || status=1; \
	$(MAKE) --no-print-directory shift-toggles shift-toggles-faults || status=1; \
	$(MAKE) --no-print-directory -k final-checks || status=1; \
	$(MAKE) --no-print-directory equiv-layout || status=1; \
	$(MAKE) --no-print-directory handoff-1.1 || status=1; \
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

final-outline:
	python3 scripts/check_outline.py --def $(FINAL_DEF)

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
	$(MAKE) eco-bench BENCH_CHECKS=lock,design,bench,mutants
	$(MAKE) eco-sim
	$(MAKE) spare-bench
	$(MAKE) hold-bench BENCH_CHECKS=lock,design,bench,mutants
	$(MAKE) hold-sim
	$(MAKE) hold-model
	$(MAKE) hold-sim-fault
	$(MAKE) hold-model-fault
	@echo "ci: 15 passed, 0 failed"

FORCE:

#
# Release 1.2: the capture length, a functional ECO on release 1.1's final layout
#
# The patches in eco/capture_length/ go onto a copy of the tree below the build folder. The copy
# is the ECO's design: its bench, mutants, coverage and equivalence run on it, and it is
# synthesized as the ECO's reference netlist. rtl/ itself stays as release 1.1 froze it.

ECO_NAME    := capture_length
ECO_DIR     := $(BUILD)/$(ECO_NAME)
ECO_TREE    := $(ECO_DIR)/tree
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED  := design.json rtl tb model tests/cases
ECO_CONFIG  := signoff/$(TOP)_$(ECO_NAME).toml
ECO_SIGNOFF  = signoff run $(ECO_CONFIG) -D build=$(BUILD)
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_MAKE     = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) BUILD=$(ECO_DIR)

$(ECO_DIR)/tree.sha256: FORCE
	@mkdir -p $(@D)
	@scripts/content_stamp $@ $(ECO_PATCHES) scripts/eco_design.py \
		$$(find $(ECO_COPIED) -type f | sort)

$(ECO_DESIGN): $(ECO_DIR)/tree.sha256
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_TREE) $@
	mkdir -p $(ECO_TREE)/tests
	cp -r design.json rtl tb model $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_TREE)/design.json $(ECO_TREE) > $@.tmp
	mv $@.tmp $@

.PHONY: eco-tree eco-synth eco-bench eco-xcheck
eco-tree: $(ECO_DESIGN)

# The reference netlist of the ECO
eco-synth: $(ECO_DESIGN)
	$(ECO_MAKE) $(ECO_NETLIST)

eco-bench: $(ECO_DESIGN)
	$(ECO_SIGNOFF) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/$(ECO_NAME)-bench

# Four-state reset check of the patched RTL
eco-xcheck: $(ECO_DESIGN)
	$(ECO_MAKE) xcheck SIM_BUILD=$(ECO_DIR)/tb \
		XCHECK_FILES="$(ECO_TREE)/tb/fbrx_tb_pkg.sv $(ECO_TREE)/tb/reset_xcheck_tb.sv"

# The patched bench in the four-state simulator, every run of it
ECO_SIM_TESTS := $(SIM_TESTS) capture_length

.PHONY: eco-sim
eco-sim: $(ECO_DESIGN)
	$(ECO_MAKE) sim SIM_BUILD=$(ECO_DIR)/tb BENCH_FILES="$(addprefix $(ECO_TREE)/,$(BENCH_FILES))" \
		SIM_TESTS="$(ECO_SIM_TESTS)" SIM_PLUSARGS=+cases=$(ECO_TREE)/tests/cases/

# The layout of the ECO: the change routed on release 1.1's final design, sign-off's extraction of
# it, and the repair on that extraction that gives the final design
ECO_ROUTED_SIGNOFF_DIR := $(SIGNOFF_DIR)/$(ECO_NAME)-routed

.PHONY: eco-layout
eco-layout: $(ECO_DESIGN)
	$(MAKE) --no-print-directory pnr-eco-capture-length
	$(ECO_SIGNOFF) -D eco_layout=capture_length_routed -j $(SIGNOFF_CORES) --only parasitics \
		--out $(ECO_ROUTED_SIGNOFF_DIR)
	@ls $(ECO_ROUTED_SIGNOFF_DIR)/parasitics/*.spef > /dev/null || { echo "no parasitics in $(ECO_ROUTED_SIGNOFF_DIR)"; exit 1; }
	$(MAKE) --no-print-directory pnr-eco-capture-length-repair \
		PNR_CL_SPEF=$(abspath $(ECO_ROUTED_SIGNOFF_DIR)/parasitics)

# The ECO's own checks and views, with the release 1.1 rules pointed at the ECO's layout, its
# sign-off runs and folders of its own
ECO_LAYOUT     := $(PNR_DIR)/$(ECO_NAME)
ECO_SIGNOFF_OUT := $(SIGNOFF_DIR)/$(TOP)_$(ECO_NAME)
ECO_FINAL = FINAL_NETLIST=$(ECO_LAYOUT)/$(TOP).v FINAL_DEF=$(ECO_LAYOUT)/$(TOP).def \
	FINAL_CHAINS=$(ECO_LAYOUT)/scan_chains.txt SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	SCAN_SIM_DIR=$(ECO_DIR)/scan-shift
.PHONY: eco-checks eco-equiv eco-handoff signoff-eco
eco-checks:
	$(MAKE) --no-print-directory -k final-checks $(ECO_FINAL) FINAL_CHECKS_XCHECK=eco-xcheck

# The ECO's reference netlist against the patched RTL, then its final netlist against that reference
.PHONY: eco-equiv-synth
eco-equiv-synth: $(ECO_DESIGN)
	$(ECO_MAKE) equiv-synth

eco-equiv: eco-equiv-layout

eco-handoff: handoff-1.2

# The ECO from release 1.1's final design: its reference netlist, its layout, the whole sign-off of
# its configuration, then eco-finish: the shift variant, the own checks, equivalence and the hand-off
signoff-eco: $(ECO_DESIGN)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout
	status=0; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-finish || status=1; \
	exit $$status

# The reset check must fail on a second copy whose BANKS has no reset
.PHONY: eco-xcheck-fault
eco-xcheck-fault: $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/xcheck-fault
	mkdir -p $(ECO_DIR)/xcheck-fault
	cp -r $(ECO_TREE) $(ECO_DIR)/xcheck-fault/tree
	patch -s -p1 -d $(ECO_DIR)/xcheck-fault/tree < tests/faults/capture_length_reset.patch
	python3 scripts/eco_design.py $(ECO_DIR)/xcheck-fault/tree/design.json $(ECO_DIR)/xcheck-fault/tree \
		> $(ECO_DIR)/xcheck-fault/design.json
	if $(MAKE) --no-print-directory xcheck DESIGN_JSON=$(ECO_DIR)/xcheck-fault/design.json \
		BUILD=$(ECO_DIR)/xcheck-fault SIM_BUILD=$(ECO_DIR)/xcheck-fault/tb \
		XCHECK_FILES="$(ECO_DIR)/xcheck-fault/tree/tb/fbrx_tb_pkg.sv $(ECO_DIR)/xcheck-fault/tree/tb/reset_xcheck_tb.sv"; \
	then echo "eco-xcheck-fault: the reset check passed with BANKS unreset"; exit 1; fi
	grep -m 1 'XCHECK FAIL' $(ECO_DIR)/xcheck-fault/tb/xcheck/xcheck.log

.PHONY: eco-finish
eco-finish:
	status=0; \
	$(ECO_SIGNOFF) $(SHIFT_VARIANT) -j $(SIGNOFF_CORES) --only power,ir --out $(ECO_SIGNOFF_OUT)-shift || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-xcheck-fault || status=1; \
	$(MAKE) --no-print-directory eco-sim || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory equiv-layout-fault || status=1; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	exit $$status

#
# Release 1.4: spare cells on release 1.2's final layout
#
# The plan places one cluster in each square of 160 um that holds logic and more until every cell is
# in reach, and gives each spare flop a clock leaf with a free slot, of those alike the one whose extra
# sink moves the registers' mean clock arrival least. The stage applies it on release
# 1.2's final database and routes it, checks the leaves on sign-off's extraction of that, and the final
# layout is timed on sign-off's extraction before the whole sign-off.

include flow/spare_cells.mk

SPARE_NAME       := spare_cells
SPARE_CONFIG     := signoff/$(TOP)_$(SPARE_NAME).toml
SPARE_SIGNOFF     = signoff run $(SPARE_CONFIG) -D build=$(BUILD)
SPARE_LAYOUT     := $(PNR_DIR)/$(SPARE_NAME)
SPARE_SIGNOFF_OUT := $(SIGNOFF_DIR)/$(TOP)_$(SPARE_NAME)
SPARE_ROUTED_SIGNOFF_DIR := $(SIGNOFF_DIR)/$(SPARE_NAME)-routed
SPARE_TIMING_DIR  := $(SIGNOFF_DIR)/$(SPARE_NAME)-timing

.PHONY: spare-plan spare-layout
spare-plan:
	@ls $(ECO_SIGNOFF_OUT)/parasitics/*.spef > /dev/null || { echo "no sign-off parasitics of release 1.2: run make signoff-eco first"; exit 1; }
	$(MAKE) --no-print-directory pnr-spare-leaves PNR_SC_START_SPEF=$(abspath $(ECO_SIGNOFF_OUT)/parasitics)
	python3 scripts/spare_plan.py --def $(ECO_LAYOUT)/$(TOP).def --leaves $(PNR_SC_LEAVES) \
		--arrivals $(PNR_SC_ARRIVALS) --chains $(ECO_LAYOUT)/scan_chains.txt > $(PNR_SC_PLAN).tmp
	mv $(PNR_SC_PLAN).tmp $(PNR_SC_PLAN)
	grep '^# [a-z]' $(PNR_SC_PLAN)

# Lock, design and bench of release 1.4's configuration, whose design is release 1.2's
.PHONY: spare-bench
spare-bench: $(ECO_DESIGN)
	$(SPARE_SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_DIR)/$(SPARE_NAME)-bench

spare-layout: spare-plan
	$(MAKE) --no-print-directory pnr-spare-cells
	$(SPARE_SIGNOFF) -D spare_layout=spare_cells_routed -j $(SIGNOFF_CORES) --only parasitics \
		--out $(SPARE_ROUTED_SIGNOFF_DIR)
	@ls $(SPARE_ROUTED_SIGNOFF_DIR)/parasitics/*.spef > /dev/null || { echo "no parasitics in $(SPARE_ROUTED_SIGNOFF_DIR)"; exit 1; }
	$(MAKE) --no-print-directory pnr-spare-cells-repair \
		PNR_SC_SPEF=$(abspath $(SPARE_ROUTED_SIGNOFF_DIR)/parasitics)
	$(MAKE) --no-print-directory spare-timing

# The final layout on sign-off's extraction, before the whole sign-off. A part run ends PARTIAL with
# exit 0 even when a check fails, so the failing lines decide. The registers' mean clock arrival in
# capture mode at the slow corner follows, before and after the spares.
.PHONY: spare-timing
spare-timing:
	mkdir -p $(SIGNOFF_LOGS)
	$(SPARE_SIGNOFF) -j $(SIGNOFF_CORES) --only parasitics,slack --out $(SPARE_TIMING_DIR) \
		> $(SIGNOFF_LOGS)/spare-timing.log 2>&1; status=$$?; \
	grep -e '^PASS' -e '^FAIL' -e '^SIGNOFF' -e 'fail ' $(SIGNOFF_LOGS)/spare-timing.log; \
	python3 scripts/slack_table.py $(SPARE_TIMING_DIR)/report.json || status=1; \
	if grep -q -e '^FAIL' -e '^ERROR' $(SIGNOFF_LOGS)/spare-timing.log; then status=1; fi; \
	grep -q '^SIGNOFF PARTIAL' $(SIGNOFF_LOGS)/spare-timing.log || status=1; \
	$(MAKE) --no-print-directory pnr-spare-arrivals-final PNR_SC_FINAL_SPEF=$(abspath $(SPARE_TIMING_DIR)/parasitics) \
		> $(SIGNOFF_LOGS)/spare-arrivals.log 2>&1 || { status=1; echo "spare-timing: the final clock arrivals failed"; }; \
	grep -H '^# mean' $(PNR_SC_ARRIVALS) $(PNR_SC_ARRIVALS_FINAL) || status=1; \
	exit $$status

# The own checks, equivalence and views of release 1.4, with the release 1.1 rules pointed at the spare
# stage's layout, its sign-off runs and folders of its own
SPARE_DIR   := $(BUILD)/$(SPARE_NAME)
SPARE_STRIPPED := $(SPARE_DIR)/stripped/$(TOP).v
SPARE_FINAL = FINAL_NETLIST=$(SPARE_LAYOUT)/$(TOP).v FINAL_DEF=$(SPARE_LAYOUT)/$(TOP).def \
	FINAL_CHAINS=$(SPARE_LAYOUT)/scan_chains.txt SPEF_DIR=$(SPARE_SIGNOFF_OUT)/parasitics \
	SCAN_SIM_DIR=$(SPARE_DIR)/scan-shift

.PHONY: spare-checks final-spares final-spares-fault final-scan-spares-fault spare-handoff spare-finish signoff-spares
spare-checks:
	status=0; \
	$(MAKE) --no-print-directory -k final-checks $(SPARE_FINAL) FINAL_CHECKS_XCHECK=eco-xcheck || status=1; \
	$(MAKE) --no-print-directory -k final-spares final-spares-fault final-scan-spares-fault spare-strip-fault \
		$(SPARE_FINAL) || status=1; \
	exit $$status

# Every cell within reach of a spare gate and every spare flop next to its clock gate and near its
# cluster, and the check must fail on bad copies of the layout
final-spares:
	python3 scripts/check_spares.py --def $(FINAL_DEF)

final-spares-fault:
	tests/faults/spares/run.sh $(FINAL_DEF)

# The scan scripts must set aside only spare flops tied as the plan ties them, and fail on a spare
# flop tied otherwise and on a design flop taken off its chain
final-scan-spares-fault:
	tests/faults/scan_spares/run.sh $(FINAL_NETLIST) $(FINAL_CHAINS)

spare-handoff: handoff-1.4

# The spare stage from release 1.2's final design: its layout, the whole sign-off of its configuration,
# then spare-finish: the shift variant, the own checks, equivalence and the hand-off
signoff-spares:
	$(MAKE) --no-print-directory spare-layout
	status=0; \
	$(SPARE_SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SPARE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory spare-finish || status=1; \
	exit $$status

spare-finish:
	status=0; \
	$(SPARE_SIGNOFF) $(SHIFT_VARIANT) -j $(SIGNOFF_CORES) --only power,ir --out $(SPARE_SIGNOFF_OUT)-shift || status=1; \
	$(MAKE) --no-print-directory -k spare-checks || status=1; \
	$(MAKE) --no-print-directory spare-equiv || status=1; \
	$(MAKE) --no-print-directory spare-handoff || status=1; \
	exit $$status

#
# Equivalence of the final netlists, each against the synthesized netlist of its own RTL, which
# equiv-synth and eco-equiv-synth prove against the RTL; and a planted wrong gate that the job must find
#

$(eval $(call equiv_paired_job,$(BUILD)/equiv-layout,$(PNR_ECO)/$(TOP).v,$(SYNTH_NETLIST),$(EQUIV_SYNTH_DIR)/proved))
$(eval $(call equiv_paired_job,$(BUILD)/equiv-layout-$(ECO_NAME),$(ECO_LAYOUT)/$(TOP).v,$(ECO_NETLIST),$(ECO_DIR)/equiv-synth/proved))
$(eval $(call equiv_paired_job,$(BUILD)/equiv-layout-$(SPARE_NAME),$(SPARE_STRIPPED),$(ECO_NETLIST),$(ECO_DIR)/equiv-synth/proved))
$(eval $(call equiv_paired_fault,$(BUILD)/equiv-layout-fault,$(ECO_LAYOUT)/$(TOP).v,$(ECO_NETLIST)))
$(eval $(call equiv_paired_fault,$(BUILD)/equiv-layout-$(SPARE_NAME)-fault,$(SPARE_STRIPPED),$(ECO_NETLIST)))

# Release 1.4's final netlist without its spare cells, for the paired job. The structural step fails
# if a spare cell drives any pin outside the spares, and must fail on a copy with a spare gate's output
# wired to a functional pin.
$(SPARE_STRIPPED): $(SPARE_LAYOUT)/$(TOP).v scripts/strip_spares.py
	mkdir -p $(dir $@)
	python3 scripts/strip_spares.py $< --out $@.tmp
	mv $@.tmp $@

.PHONY: spare-strip-fault
spare-strip-fault:
	tests/faults/spare_strip/run.sh $(SPARE_LAYOUT)/$(TOP).v

$(ECO_DIR)/equiv-synth/proved: $(ECO_DESIGN) FORCE
	$(ECO_MAKE) equiv-synth

.PHONY: equiv-layout eco-equiv-layout spare-equiv equiv-layout-fault
equiv-layout: $(BUILD)/equiv-layout/proved
eco-equiv-layout: $(BUILD)/equiv-layout-$(ECO_NAME)/proved
spare-equiv: $(BUILD)/equiv-layout-$(SPARE_NAME)/proved $(BUILD)/equiv-layout-$(SPARE_NAME)-fault/refuted
equiv-layout-fault: $(BUILD)/equiv-layout-fault/refuted

#
# Release 1.5: the adaptation hold, a metal-only ECO on release 1.4's final layout
#
# The patches in eco/adapt_hold/ go onto a further copy of the tree, after release 1.2's. The copy is
# the ECO's design: its bench, mutants, four-state bench and equivalence run on it, and it is
# synthesized as the ECO's reference netlist. The layout stage starts with the flop choice, which
# needs a spare flop on a leaf that opens on every CTRL write (fbrx_align specification, Release
# 1.5, Flop choice). Release 1.4 has none, so the stage stops there.

HOLD_NAME    := adapt_hold
HOLD_DIR     := $(BUILD)/$(HOLD_NAME)
HOLD_TREE    := $(HOLD_DIR)/tree
HOLD_DESIGN  := $(HOLD_DIR)/design.json
HOLD_PATCHES := $(sort $(wildcard eco/$(HOLD_NAME)/*.patch))
HOLD_CONFIG  := signoff/$(TOP)_$(HOLD_NAME).toml
HOLD_SIGNOFF  = signoff run $(HOLD_CONFIG) -D build=$(BUILD)
HOLD_SIGNOFF_OUT := $(SIGNOFF_DIR)/$(TOP)_$(HOLD_NAME)
HOLD_NETLIST := $(HOLD_DIR)/synth/$(TOP).v
HOLD_MAKE     = $(MAKE) --no-print-directory DESIGN_JSON=$(HOLD_DESIGN) BUILD=$(HOLD_DIR)
HOLD_SPARES  := $(HOLD_DIR)/spare_cells_1.4.txt
HOLD_FLOP    := $(HOLD_DIR)/flop.txt

$(HOLD_DIR)/tree.sha256: FORCE
	@mkdir -p $(@D)
	@scripts/content_stamp $@ $(ECO_PATCHES) $(HOLD_PATCHES) scripts/eco_design.py \
		$$(find $(ECO_COPIED) -type f | sort)

$(HOLD_DESIGN): $(HOLD_DIR)/tree.sha256
	test -n "$(HOLD_PATCHES)"
	rm -rf $(HOLD_TREE) $@
	mkdir -p $(HOLD_TREE)/tests
	cp -r design.json rtl tb model $(HOLD_TREE)/
	cp -r tests/cases $(HOLD_TREE)/tests/
	for patch in $(ECO_PATCHES) $(HOLD_PATCHES); do patch -s -p1 -d $(HOLD_TREE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(HOLD_TREE)/design.json $(HOLD_TREE) > $@.tmp
	mv $@.tmp $@

.PHONY: hold-tree hold-synth hold-bench hold-sim hold-model hold-sim-fault hold-model-fault hold-xcheck hold-equiv-synth hold-flop hold-flop-fault \
	used-spare-fault hold-layout hold-finish clock-wiring-fault signoff-hold
hold-tree: $(HOLD_DESIGN)

# The reference netlist of the ECO
hold-synth: $(HOLD_DESIGN)
	$(HOLD_MAKE) $(HOLD_NETLIST)

hold-bench: $(HOLD_DESIGN)
	$(HOLD_SIGNOFF) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/$(HOLD_NAME)-bench

# Every run of the patched bench in the four-state simulator
HOLD_SIM_TESTS := $(ECO_SIM_TESTS) adapt_hold hold_resets

hold-sim: $(HOLD_DESIGN)
	$(HOLD_MAKE) sim SIM_BUILD=$(HOLD_DIR)/tb BENCH_FILES="$(addprefix $(HOLD_TREE)/,$(BENCH_FILES))" \
		SIM_TESTS="$(HOLD_SIM_TESTS)" SIM_PLUSARGS=+cases=$(HOLD_TREE)/tests/cases/

hold-xcheck: $(HOLD_DESIGN)
	$(HOLD_MAKE) xcheck SIM_BUILD=$(HOLD_DIR)/tb \
		XCHECK_FILES="$(HOLD_TREE)/tb/fbrx_tb_pkg.sv $(HOLD_TREE)/tb/reset_xcheck_tb.sv"

# The patched model's own checks, and every case of the copy written again by the model and compared
hold-model: $(HOLD_DESIGN)
	cd $(HOLD_TREE) && python3 model/fbrx_model.py --self-test
	cd $(HOLD_TREE) && python3 model/gen_cases.py --check

# Without the capture_done pulse in the hold, the bench run adapt_hold must fail on the patched RTL
# and the model must stop on its held-state assertion (design review, row 29)
hold-sim-fault: $(HOLD_DESIGN)
	rm -rf $(HOLD_DIR)/fault
	mkdir -p $(HOLD_DIR)/fault
	cp -r $(HOLD_TREE) $(HOLD_DIR)/fault/tree
	patch -s -p1 -d $(HOLD_DIR)/fault/tree < tests/faults/hold_done.patch
	python3 scripts/eco_design.py $(HOLD_DIR)/fault/tree/design.json $(HOLD_DIR)/fault/tree > $(HOLD_DIR)/fault/design.json
	if $(MAKE) --no-print-directory sim DESIGN_JSON=$(HOLD_DIR)/fault/design.json BUILD=$(HOLD_DIR)/fault \
		SIM_BUILD=$(HOLD_DIR)/fault/tb BENCH_FILES="$(addprefix $(HOLD_DIR)/fault/tree/,$(BENCH_FILES))" \
		SIM_TESTS=adapt_hold SIM_PLUSARGS=+cases=$(HOLD_DIR)/fault/tree/tests/cases/; \
	then echo "hold-sim-fault: adapt_hold passed without the capture_done pulse in the hold"; exit 1; fi
	grep -m 2 '^ERROR' $(call sim_log,$(HOLD_DIR)/fault/tb,adapt_hold)

hold-model-fault: $(HOLD_DESIGN)
	rm -rf $(HOLD_DIR)/model-fault
	mkdir -p $(HOLD_DIR)/model-fault
	cp -r $(HOLD_TREE)/model $(HOLD_DIR)/model-fault/
	patch -s -p1 -d $(HOLD_DIR)/model-fault < tests/faults/model_hold_done.patch
	if python3 $(HOLD_DIR)/model-fault/model/gen_cases.py --only hold_capture --out $(HOLD_DIR)/model-fault/cases \
		> $(HOLD_DIR)/model-fault/gen.log 2>&1; \
	then echo "hold-model-fault: the model wrote hold_capture without the capture_done pulse in the hold"; exit 1; fi
	grep -m 1 '^AssertionError' $(HOLD_DIR)/model-fault/gen.log

# The ECO's reference netlist against the patched RTL
hold-equiv-synth: $(HOLD_DESIGN)
	$(HOLD_MAKE) equiv-synth

# Release 1.4's spare list, and the spare flop that can hold ADAPT_HOLD
$(HOLD_SPARES): $(SPARE_LAYOUT)/$(TOP).def $(SPARE_LAYOUT)/scan_chains.txt scripts/spare_list.py
	mkdir -p $(dir $@)
	python3 scripts/spare_list.py --def $(SPARE_LAYOUT)/$(TOP).def --chains $(SPARE_LAYOUT)/scan_chains.txt > $@.tmp
	mv $@.tmp $@

hold-flop: $(HOLD_SPARES)
	status=0; \
	python3 scripts/hold_flop.py --spares $(HOLD_SPARES) --def $(SPARE_LAYOUT)/$(TOP).def > $(HOLD_FLOP).tmp || status=$$?; \
	mv $(HOLD_FLOP).tmp $(HOLD_FLOP); \
	grep -e '^flop spare_' -e '^STOP' $(HOLD_FLOP) || tail -n 5 $(HOLD_FLOP); \
	exit $$status

# The query must choose a flop planted on the CTRL gate's leaf, refuse a list that disagrees with the
# layout, and stop on release 1.4 as it stands
hold-flop-fault: $(HOLD_SPARES)
	tests/faults/hold_flop/run.sh $(HOLD_SPARES) $(SPARE_LAYOUT)/$(TOP).def

# The scan scripts must count a used spare flop on a chain as a design flop and fail one left off the chains
used-spare-fault:
	tests/faults/used_spare/run.sh $(SPARE_LAYOUT)/$(TOP).v $(SPARE_LAYOUT)/scan_chains.txt

# The clock wiring check must pass release 1.4 against itself and fail on a moved clock wire
clock-wiring-fault:
	tests/faults/clock_wiring/run.sh $(SPARE_LAYOUT)/$(TOP).def

# The metal-only stage. Only its first step, the flop choice, is written, because no release so far
# has a spare flop that it can take.
hold-layout: hold-flop
	@echo "hold-layout: a spare flop qualifies, but the stage's connection and routing steps are not written yet"
	@exit 1

# The four-state bench, the reset check and the equivalence of the ECO's RTL, and the own checks'
# planted faults
hold-finish:
	status=0; \
	$(MAKE) --no-print-directory hold-sim || status=1; \
	$(MAKE) --no-print-directory hold-model || status=1; \
	$(MAKE) --no-print-directory hold-sim-fault || status=1; \
	$(MAKE) --no-print-directory hold-model-fault || status=1; \
	$(MAKE) --no-print-directory hold-xcheck || status=1; \
	$(MAKE) --no-print-directory hold-equiv-synth || status=1; \
	$(MAKE) --no-print-directory hold-flop-fault || status=1; \
	$(MAKE) --no-print-directory used-spare-fault || status=1; \
	$(MAKE) --no-print-directory clock-wiring-fault || status=1; \
	exit $$status

# Release 1.5 from release 1.4's final design: the reference netlist, the layout stage, the whole
# sign-off of its configuration, then hold-finish
signoff-hold: $(HOLD_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory hold-synth || status=1; \
	$(MAKE) --no-print-directory hold-layout || status=1; \
	$(HOLD_SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(HOLD_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory hold-finish || status=1; \
	exit $$status
