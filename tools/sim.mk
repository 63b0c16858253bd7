# Make include for the four-state reset check and the scan shift test

# Unit scripts under tests/unit/ take the simulator from the environment
SIMULATOR ?= poppy sim
export SIMULATOR

BUILD ?= build/smu
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_BUILD ?= build/checks
SIM_THREADS ?= 2
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(CHECK_BUILD)/cache

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v

.PHONY: xcheck xcheck-netlist scan-shift random-start

# One bench run. A PASS line alone is not enough, because an assertion that fails inside the
# design only shows in the exit status.
# $(1) folder, $(2) top, $(3) result word, $(4) extra options, $(5) log name
define run_bench
	status=0; $(SIMULATOR) $(SIM_OPTIONS) $(4) -f $(1)/files.f --top $(2) > $(1)/$(5).log 2>&1 || status=$$?; \
	grep -E '^(  |idle|shifting|chain|ERROR|$(3))' $(1)/$(5).log || tail -20 $(1)/$(5).log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(1)/$(5).log; then \
	    grep -q '^$(3) FAIL' $(1)/$(5).log || echo "$(3) FAIL: the simulator reported errors and ended with status $$status, see $(1)/$(5).log"; \
	    exit 1; \
	fi
endef

define newline


endef

# LVT and SLVT cells are renamed to RVT in a copy of the netlist, because the kit's models cover
# RVT only. The logic of the twins is the same.
define rvt_copy
	sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(1) > $(2)
endef

# Reset check on the RTL, from an all-X start and then from random starts. The RTL lets a case
# default or an if turn X into a known value, so a register without reset can pass from X. A
# random start gives it a legal wrong value, which the bench sees against the reset values.
DESIGN_ROOT ?= .
DESIGN_FILES = $(addprefix $(DESIGN_ROOT)/,$(shell $(PYTHON) -c \
	'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_ROOT)/design.json))
SRAM_MODELS = $(sort $(wildcard $(DESIGN_ROOT)/rtl/models/*.sv))
ICG_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SEEDS ?= 1 2 3 4

xcheck:
	mkdir -p $(CHECK_BUILD)/xcheck
	printf '%s\n' $(DESIGN_FILES) $(SRAM_MODELS) $(ICG_MODEL) tests/xcheck/smu_xcheck_tb.sv > $(CHECK_BUILD)/xcheck/files.f
	@echo "start from X"
	$(call run_bench,$(CHECK_BUILD)/xcheck,smu_xcheck_tb,XCHECK,,sim)
	$(foreach seed,$(XCHECK_SEEDS),@echo "random start, seed $(seed)"$(newline)$(call \
	    run_bench,$(CHECK_BUILD)/xcheck,smu_xcheck_tb,XCHECK,--two-state=random:$(seed) --two-state-module smu,random_$(seed))$(newline))

# The top-level bench on the RTL from random starts. No assertion may fire before the first reset
# has acted, and every run must pass.
RANDOM_START_TESTS ?= regs crossing core_reset
RANDOM_START_SEEDS ?= 1 2 3 4
TB_FILES = $(DESIGN_ROOT)/tb/smu_tb_axi.sv $(DESIGN_ROOT)/tb/smu_tb_monitor.sv $(DESIGN_ROOT)/tb/smu_tb.sv

random-start:
	mkdir -p $(CHECK_BUILD)/random-start
	printf '%s\n' $(DESIGN_FILES) $(SRAM_MODELS) $(ICG_MODEL) $(TB_FILES) > $(CHECK_BUILD)/random-start/files.f
	$(foreach test,$(RANDOM_START_TESTS),$(foreach seed,$(RANDOM_START_SEEDS),@echo "test $(test), random start $(seed)"$(newline)$(call \
	    run_bench,$(CHECK_BUILD)/random-start,smu_tb,BENCH,--two-state=random:$(seed) --two-state-module smu +test=$(test) +seed=$(seed),$(test)_$(seed))$(newline)))

# The same bench on the synthesized netlist, without timing. A netlist with stitched chains takes
# XCHECK_PLUSARGS=+stitched, which leaves scan_out unchecked.
XCHECK_NETLIST ?= $(BUILD)/synth/smu.v
XCHECK_PLUSARGS ?=

xcheck-netlist:
	test -f $(XCHECK_NETLIST) || { echo "XCHECK FAIL: no netlist $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(CHECK_BUILD)/xcheck-netlist
	$(call rvt_copy,$(XCHECK_NETLIST),$(CHECK_BUILD)/xcheck-netlist/smu.v)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_BUILD)/xcheck-netlist/smu.v tests/xcheck/smu_xcheck_tb.sv \
	    > $(CHECK_BUILD)/xcheck-netlist/files.f
	$(call run_bench,$(CHECK_BUILD)/xcheck-netlist,smu_xcheck_tb,XCHECK,-nospecify $(XCHECK_PLUSARGS),sim)

# Scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(BUILD)/place.v

scan-shift:
	test -f $(SCAN_NETLIST) || { echo "SCAN FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(CHECK_BUILD)/scan
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --include $(CHECK_BUILD)/scan/scan_chains.svh \
	    --order $(CHECK_BUILD)/scan/chain_order.txt || { echo "SCAN FAIL: the chains do not trace"; exit 1; }
	$(call rvt_copy,$(SCAN_NETLIST),$(CHECK_BUILD)/scan/smu.v)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_BUILD)/scan/smu.v tests/scan/smu_scan_tb.sv \
	    > $(CHECK_BUILD)/scan/files.f
	$(call run_bench,$(CHECK_BUILD)/scan,smu_scan_tb,SCAN,-nospecify +incdir+$(CHECK_BUILD)/scan,sim)
