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

# The placed database as a netlist, for the equivalence check
$(PLACED_NETLIST): $(PLACED_DB)
	rm -f $@
	echo "write_verilog $(abspath $@)" \
		| $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -db $< -exit /dev/stdin > $(@:.v=_netlist.log) 2>&1 \
		|| { tail -n 20 $(@:.v=_netlist.log); exit 1; }
	test -s $@
