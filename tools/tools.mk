# Synthesis and equivalence commands, included by the Makefile

SYNTH_TOOL   ?= gatesyn
EQUIV_TOOL   ?= eqcheck
TOOL_THREADS ?= 4

#
# Synthesis
#

SYNTH_ARGS = top $(TOP) \
	files "$(RTL_FILES)" \
	include "$(RTL_INCLUDES)" \
	parameters "$(RTL_PARAMETERS)" \
	liberty "$(STDCELL_LIB_SLOW)" \
	macro_liberty "$(MACRO_LIBS_SLOW)" \
	tech_lef $(TECH_LEF) \
	sdc $(FUNC_SDC) \
	sdc_dir $(SIGNOFF_SDC_DIR) \
	threads $(TOOL_THREADS)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@scripts/content_stamp $@ $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl \
		-- "$$($(SYNTH_TOOL) --version)" '$(SYNTH_ARGS)' 'units $(UNIT_MODULES)'

# Old results go first, so that a failed run leaves nothing to be taken for a result
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	start=$$(date +%s); \
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_ARGS) out $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s wall clock" | tee $(SYNTH_DIR)/reports/time.txt
	grep -E '\[(FLOW-04[012]|PROOF-001|OUT-012)\]' $(SYNTH_DIR)/synth.log || true
	test -s $@
	if grep '\[OUT-012\]' $(SYNTH_DIR)/synth.log | grep -v -e 'cell sg13g2_slgcp_1,' -e 'cell sg13g2_dlygate4sd3_1,'; then \
		echo "synthesis: the netlist holds barred cells"; exit 1; fi

# A second run keeps the units' borders, only to count their cells by name
$(SYNTH_UNIT_CELLS): $(SYNTH_DIR)/inputs.sha256 | $(SYNTH_NETLIST)
	rm -rf $@ $(SYNTH_DIR)/units
	start=$$(date +%s); \
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_ARGS) units "$(UNIT_MODULES)" out $(SYNTH_DIR)/units \
		> $(SYNTH_DIR)/units.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/units.log; exit 1; }; \
	echo "synthesis with unit borders: $$(( $$(date +%s) - start )) s wall clock"
	scripts/unit_cells.py $(SYNTH_DIR)/units/$(TOP).v --top $(TOP) \
		$(addprefix --liberty ,$(STDCELL_LIB_SLOW)) $(addprefix --macro-liberty ,$(MACRO_LIBS_SLOW)) \
		--out $@

#
# Equivalence of a netlist with the RTL
#

# The checker refuses a path through a link and inputs in its working folder. Each job runs in
# the real path of its folder, with every input copied into in/ below it.
EQUIV_BUDGET_S      ?= 900
EQUIV_CONSTANTS     := scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS := scan_out

# equiv_job(folder, netlist)
define equiv_job
$(1)/inputs.sha256: $(2) $(SYNTH_NETLIST) FORCE
	@scripts/content_stamp $$@ $(DESIGN_JSON) $(RTL_FILES) $(2) $(SYNTH_NETLIST) \
		tools/equiv/job.yaml.in tools/equiv/make_job.py \
		-- "$$$$($(EQUIV_TOOL) --version)" "$$$$($(SYNTH_TOOL) --version)" \
		'$(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW)' '$(CLOCK_PORTS)' '$(EQUIV_CONSTANTS)' \
		'$(EQUIV_REMOVED_PORTS)' '$(RTL_PARAMETERS)' 'budget $(EQUIV_BUDGET_S)'

$(1)/proved: $(1)/inputs.sha256
	rm -f $$@ $(1)/equiv.log $(1)/eqcheck.log $(1)/report.json
	tools/equiv/make_job.py --template tools/equiv/job.yaml.in --out $(1) --top $(TOP) \
		--netlist $(2) --stages $(SYNTH_DIR)/stages \
		$(addprefix --liberty ,$(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW)) \
		$(addprefix --clock ,$(CLOCK_PORTS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--budget $(EQUIV_BUDGET_S) --threads $(TOOL_THREADS)
	$(SYNTH_TOOL) ref --top $(TOP) \
		$(addprefix --lib ,$(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW)) \
		$(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(RTL_PARAMETERS)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_FILES) \
		> $(1)/reference.log 2>&1 || { tail -n 40 $(1)/reference.log; exit 1; }
	start=$$$$(date +%s); \
	cd $$$$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
		|| { status=$$$$?; tail -n 20 equiv.log; echo "equivalence: exit $$$$status, not proved"; exit 1; }; \
	grep -h 'Verdict' equiv.log | tail -n 1; \
	grep -q 'Verdict: EQUIVALENT (exit 0)' equiv.log; \
	echo "equivalence: proved in $$$$(( $$$$(date +%s) - start )) s" | tee proved
endef

$(eval $(call equiv_job,$(EQUIV_SYNTH_DIR),$(SYNTH_NETLIST)))
$(eval $(call equiv_job,$(EQUIV_DIR),$(PLACED_NETLIST)))

# A final netlist, by default the layout's, against the RTL
EQUIV_FINAL_NETLIST ?= $(PNR_ECO)/$(TOP).v
$(eval $(call equiv_job,$(BUILD)/equiv-final,$(EQUIV_FINAL_NETLIST)))

#
# Equivalence of a final netlist with the synthesized netlist of its own RTL
#

# The layout's leaf copies of the clock gates pair with nothing in the RTL, so a final netlist is
# compared with the synthesized netlist, register by register, and that netlist with the RTL.
EQUIV_PAIRED_ARGS = --template tools/equiv/paired.yaml.in --top $(TOP) \
	$(addprefix --liberty ,$(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW)) \
	$(addprefix --clock ,$(CLOCK_PORTS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	--budget $(EQUIV_BUDGET_S) --threads $(TOOL_THREADS)

EQUIV_PAIRED_SCRIPTS := tools/equiv/paired.yaml.in tools/equiv/make_paired_job.py tools/equiv/make_job.py

# equiv_paired_job(folder, final netlist, synthesized netlist, proof of the synthesized netlist)
define equiv_paired_job
$(1)/inputs.sha256: $(2) $(3) FORCE
	@scripts/content_stamp $$@ $(2) $(3) $(EQUIV_PAIRED_SCRIPTS) \
		-- "$$$$($(EQUIV_TOOL) --version)" '$(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW)' '$(CLOCK_PORTS)' \
		'$(EQUIV_CONSTANTS)' '$(EQUIV_REMOVED_PORTS)' 'budget $(EQUIV_BUDGET_S)'

$(1)/proved: $(1)/inputs.sha256 $(4)
	rm -f $$@ $(1)/equiv.log $(1)/eqcheck.log $(1)/report.json
	tools/equiv/make_paired_job.py $(EQUIV_PAIRED_ARGS) --out $(1) --golden $(3) --netlist $(2)
	start=$$$$(date +%s); \
	cd $$$$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
		|| { status=$$$$?; tail -n 20 equiv.log; echo "equivalence: exit $$$$status, not proved"; exit 1; }; \
	grep -h 'Verdict' equiv.log | tail -n 1; \
	grep -q 'Verdict: EQUIVALENT (exit 0)' equiv.log; \
	echo "equivalence: proved in $$$$(( $$$$(date +%s) - start )) s against $(3)" | tee proved
endef

# One NAND2 of a copy of the final netlist becomes an AND2, and the job must find it (exit 1). No
# answer (exit 2) fails too, since the job has to tell a wrong gate from a layout change.
# equiv_paired_fault(folder, final netlist, synthesized netlist)
define equiv_paired_fault
$(1)/inputs.sha256: $(2) $(3) FORCE
	@scripts/content_stamp $$@ $(2) $(3) $(EQUIV_PAIRED_SCRIPTS) tools/equiv/plant_fault.py \
		-- "$$$$($(EQUIV_TOOL) --version)" '$(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW)' '$(CLOCK_PORTS)' \
		'$(EQUIV_CONSTANTS)' '$(EQUIV_REMOVED_PORTS)' 'budget $(EQUIV_BUDGET_S)'

$(1)/refuted: $(1)/inputs.sha256
	rm -f $$@ $(1)/planted.v $(1)/equiv.log $(1)/eqcheck.log $(1)/report.json
	tools/equiv/plant_fault.py $(2) --out $(1)/planted.v
	tools/equiv/make_paired_job.py $(EQUIV_PAIRED_ARGS) --out $(1) --golden $(3) --netlist $(1)/planted.v
	cd $$$$(realpath $(1)) && status=0 && { $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$$$?; }; \
	grep -h 'Verdict' equiv.log | tail -n 1 || true; \
	if [ $$$$status -eq 0 ]; then echo "equivalence: the planted fault passed"; exit 1; fi; \
	if [ $$$$status -ne 1 ]; then echo "equivalence: exit $$$$status on the planted fault, not found"; exit 1; fi; \
	grep -m 1 -h 'diagnosis: suspect' equiv.log || true; \
	grep -h 'Verdict' equiv.log | tail -n 1 > refuted
endef

# The placed database as a netlist, for the equivalence check
$(PLACED_NETLIST): $(PLACED_DB)
	rm -f $@
	echo "write_verilog $(abspath $@)" \
		| $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -db $< -exit /dev/stdin > $(@:.v=_netlist.log) 2>&1 \
		|| { tail -n 20 $(@:.v=_netlist.log); exit 1; }
	test -s $@
