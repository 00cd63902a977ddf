# Testbench builds and runs in poppy and Verilator, included by the Makefile

SIM_BUILD   ?= build/tb
SIM_THREADS ?= 4
PDK_ROOT    ?= /opt/pdk

# The bench's runs as design.json lists them, a comma list of tests each
SIM_TESTS     ?= $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1].split()[0] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_PERIOD_NS := 8.695

# Further plusargs of every run, such as the test case folder of a patched copy
SIM_PLUSARGS ?=

# SRAM models: the kit's behavioral cores behind the project's wrappers with access checks
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS := \
	tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CELL_MODEL_DIR)/sg13g2_stdcell.v \
	$(CELL_MODEL_DIR)/sg13g2_udp.v

# RTL_FILES comes from design.json through the Makefile; SIM_RTL_DIR points at a patched copy
SIM_RTL_DIR ?= rtl
SIM_RTL_FILES ?= $(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
SIM_RTL = $(patsubst rtl/%,$(SIM_RTL_DIR)/%,$(SIM_RTL_FILES))

BENCH_FILES  := tb/fbrx_tb_pkg.sv tb/axil_master.sv tb/fbrx_align_tb.sv
XCHECK_FILES := tb/fbrx_tb_pkg.sv tb/reset_xcheck_tb.sv

# A run passes when its last line, Verilator's own lines aside, is BENCH PASS and nothing failed before
define bench_verdict
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
	! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' -e '^Error' $(1)
endef

# Verilator, built as sign-off builds the bench; SIM_TESTS=readback picks one run

SIM_VERILATOR_DIR := $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN := $(SIM_VERILATOR_DIR)/Vfbrx_align_tb

$(SIM_VERILATOR_BIN): $(BENCH_FILES) $(SIM_RTL)
	mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-DFUNCTIONAL -j $(SIM_THREADS) --top-module fbrx_align_tb -Mdir $(SIM_VERILATOR_DIR) \
		-o Vfbrx_align_tb $(BENCH_FILES) $(SIM_RTL) $(SIM_MODELS) > $(SIM_VERILATOR_DIR)/build.log 2>&1 || \
		{ tail -n 40 $(SIM_VERILATOR_DIR)/build.log; exit 1; }

.PHONY: sim-verilator
sim-verilator: $(SIM_VERILATOR_BIN)
	mkdir -p $(SIM_VERILATOR_DIR)/logs
	@failed=0; \
	for test in $(SIM_TESTS); do \
		log=$(SIM_VERILATOR_DIR)/logs/$$test.log; \
		start=$$(date +%s.%N); \
		timeout 120 $(SIM_VERILATOR_BIN) +test=$$test +period_ns=$(SIM_PERIOD_NS) $(SIM_PLUSARGS) > $$log 2>&1 || true; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
		if $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; failed=1; fi; \
		printf '%-12s %-5s %6.2f s\n' $$test $$verdict $$seconds; \
	done; \
	exit $$failed

# poppy, four-state

SIM_POPPY_DIR := $(SIM_BUILD)/poppy

# The log of run $(2) of the four-state simulator in the bench build folder $(1)
sim_log = $(1)/poppy/logs/$(2).log

$(SIM_POPPY_DIR)/bench.f: $(BENCH_FILES) $(SIM_RTL)
	mkdir -p $(SIM_POPPY_DIR)
	printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL $(BENCH_FILES) $(SIM_RTL) $(SIM_MODELS) > $@

.PHONY: sim
sim: $(SIM_POPPY_DIR)/bench.f
	mkdir -p $(SIM_POPPY_DIR)/logs
	@failed=0; \
	for test in $(SIM_TESTS); do \
		log=$(SIM_POPPY_DIR)/logs/$$test.log; \
		start=$$(date +%s.%N); \
		status=0; \
		timeout 900 poppy sim -f $(SIM_POPPY_DIR)/bench.f --top fbrx_align_tb --threads $(SIM_THREADS) \
			--cache $(SIM_POPPY_DIR)/cache +test=$$test +period_ns=$(SIM_PERIOD_NS) $(SIM_PLUSARGS) > $$log 2>&1 || status=$$?; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
		if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; failed=1; fi; \
		printf '%-12s %-5s %6.2f s\n' $$test $$verdict $$seconds; \
	done; \
	exit $$failed

# Deliberate faults: each patch in tests/faults/ goes onto a copy of rtl/, and its run must fail

SIM_FAULTS := stream_tlast:workload kept_half:readback

.PHONY: sim-fault
sim-fault:
	@failed=0; \
	for fault in $(SIM_FAULTS); do \
		name=$${fault%%:*}; \
		test=$${fault#*:}; \
		dir=$(SIM_BUILD)/fault-$$name; \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp -r rtl $$dir/rtl; \
		patch -s -p1 -d $$dir < tests/faults/$$name.patch; \
		$(MAKE) --no-print-directory sim SIM_BUILD=$$dir SIM_RTL_DIR=$$dir/rtl SIM_TESTS=$$test || failed=1; \
		grep -m 2 '^ERROR [0-9]' $$dir/poppy/logs/$$test.log || true; \
	done; \
	exit $$failed

# Unknown control outputs after reset; xcheck-fault runs the same check on a copy of rtl/ with
# tests/faults/xcheck_reset.patch and must fail

.PHONY: xcheck
xcheck:
	mkdir -p $(SIM_BUILD)/xcheck
	printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL $(XCHECK_FILES) $(SIM_RTL) $(SIM_MODELS) \
		> $(SIM_BUILD)/xcheck/xcheck.f
	status=0; \
	timeout 300 poppy sim -f $(SIM_BUILD)/xcheck/xcheck.f --top reset_xcheck_tb --threads $(SIM_THREADS) \
		> $(SIM_BUILD)/xcheck/xcheck.log 2>&1 || status=$$?; \
	grep -e ERROR -e XCHECK $(SIM_BUILD)/xcheck/xcheck.log | head -n 20 || true; \
	[ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(SIM_BUILD)/xcheck/xcheck.log

.PHONY: xcheck-fault
xcheck-fault:
	rm -rf $(SIM_BUILD)/xcheck-fault
	mkdir -p $(SIM_BUILD)/xcheck-fault
	cp -r rtl $(SIM_BUILD)/xcheck-fault/rtl
	patch -s -p1 -d $(SIM_BUILD)/xcheck-fault < tests/faults/xcheck_reset.patch
	$(MAKE) --no-print-directory xcheck SIM_RTL_DIR=$(SIM_BUILD)/xcheck-fault/rtl \
		SIM_BUILD=$(SIM_BUILD)/xcheck-fault
