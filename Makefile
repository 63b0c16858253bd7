# Sweetgrass-SMU, block smu

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/smu
SIGNOFF_OUT ?= build/signoff
THREADS ?= 8
PYTHON ?= python3

.PHONY: all ci model cases test-model add-mod-proof function mutants picture signoff own-checks check-targets gate-check handoff clean

all: place

# Flow recipes (synthesis, floorplan, placement, clock trees, routing, views, equivalence)
include tools/tools.mk
include tools/route.mk
include tools/views.mk

# Murphi models of the update ordering, run outside CI
include model/murphi/model.mk

# Reset and scan simulations
include tools/sim.mk
include tools/wrapper_equiv.mk

# Reference model and the files it generates
cases:
	$(PYTHON) model/write_consts.py
	$(PYTHON) model/perm_vectors.py
	$(PYTHON) model/cases.py

test-model:
	$(PYTHON) -m pytest -q model/test_model.py

# Engine unit benches: the node port's drain and allocator, and the engine on every case
.PHONY: unit-engine
unit-engine:
	ENGINE_BUILD=$(CHECK_BUILD)/engine tests/unit/run_engine.sh all

# Formal proof that the prefix adder of the permutation core equals the plain two-adder form
add-mod-proof:
	BUILD_DIR=$(CHECK_BUILD)/add_mod tests/unit/run_add_mod.sh

# Sign-off checks that need only the sources
# Since RTL freeze the coverage check runs on every landing too
function:
	signoff run signoff/smu.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/function -j $(THREADS)

mutants:
	signoff run signoff/smu.toml --only mutants --out $(SIGNOFF_OUT)/mutants -j $(THREADS)

# Whole sign-off, then the project's own checks and the check of the hand-off views.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: final
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/smu.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views VIEWS=all && $(MAKE) check-views || status=1; exit $$status

# Every hand-off view, from the final layout
handoff: final
	$(MAKE) views VIEWS=all

own-checks: final
	$(MAKE) xcheck
	$(MAKE) random-start
	$(MAKE) gate-check
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD)/final/smu.v XCHECK_PLUSARGS=+stitched
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final/smu.v
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/final/smu.def
	$(MAKE) hold-buffers
	$(MAKE) check-targets

# Layout targets that sign-off does not measure: SLVT share, lane network density and overflow, hold buffers,
# spare cells. The hold buffer report comes from make hold-buffers, which own-checks runs first.
LEF_DIR = $(PLATFORM_DIR)/lef
LEF_ARGS = --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,--lef $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(LEF_DIR)/fakeram_256x128.lef --lef $(LEF_DIR)/fakeram7_64x256.lef
check-targets: final
	$(PYTHON) scripts/check_targets.py --def $(BUILD)/final/smu.def --settings flow/smu/setup.tcl \
	    --congestion $(BUILD)/reports/slew/congestion.rpt --sdc constraints/func.sdc --sdc constraints/shift.sdc \
	    --hold-buffers $(BUILD)/reports/eco/hold_buffers.txt $(LEF_ARGS)

# Hand-off views against the final layout, and the scan chain description against the shift simulation
.PHONY: check-views
check-views:
	rm -f $(CHECK_BUILD)/scan/chain_order.txt $(CHECK_BUILD)/scan/sim.log
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final/smu.v \
	    || echo "check-views: the shift simulation failed, so the scan check fails too"
	$(PYTHON) scripts/check_views.py --views $(BUILD)/views --def $(BUILD)/final/smu.def \
	    --east-pins flow/smu/east_pins.txt --sdc constraints/func.sdc --platform $(PLATFORM_DIR) \
	    --scan-order $(CHECK_BUILD)/scan/chain_order.txt --scan-log $(CHECK_BUILD)/scan/sim.log --work $(BUILD)/views_check \
	    $(LEF_ARGS)

# Clock gates closed once the core is quiet, and register group gates open only on a load, on the
# bench's runs (an open gate shows at no port)
gate-check:
	THREADS=$(THREADS) BUILD_DIR=$(CHECK_BUILD)/gates tests/unit/run_gates.sh

# What CI runs on every landing, in three independent strands side by side: the sign-off checks that
# need only the sources, the simulations and proofs, and the flow through placement with its checks
.PHONY: ci-function ci-simulation ci-layout
ci:
	$(MAKE) -j 3 ci-function ci-simulation ci-layout

ci-function:
	$(MAKE) function
	$(MAKE) mutants

ci-simulation:
	$(MAKE) test-model
	$(MAKE) unit-engine
	$(MAKE) add-mod-proof
	$(MAKE) xcheck
	$(MAKE) random-start

ci-layout:
	$(MAKE) place-ci
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)

# Layout picture of the routed stage, before fill, for the README
PICTURE_STAGE ?= eco
picture: $(BUILD)/$(PICTURE_STAGE).odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(BUILD)/$(PICTURE_STAGE).png \
	    PICTURE_UM_PER_PIXEL=0.16 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
	    > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/$(PICTURE_STAGE).png -resize 300x480 -colors 64 runs/layout.png
