# Sweetgrass-SMU, block smu

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/smu
SIGNOFF_OUT ?= build/signoff
THREADS ?= 8
PYTHON ?= python3

.PHONY: all ci model cases test-model function mutants eco-function picture signoff own-checks check-targets gate-check handoff clean

all: place

# Release 1.3: the FULL interrupt as a metal-only change of the 1.2 layout, built in its own folder
ECO_NAME := smu_eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src

# Flow recipes (synthesis, floorplan, placement, clock trees, routing, views, equivalence)
include tools/tools.mk
include tools/route.mk
include tools/views.mk
include tools/eco.mk

# Murphi models of the update ordering, run outside CI
include model/murphi/model.mk

# Reset and scan simulations
include tools/sim.mk
include tools/wrapper_equiv.mk

# Release 1.3 sources: the RTL and bench changes are patches, applied to copies in the change's build
# folder (the bench's patch covers its test list in design.json too)
.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO_BUILD)/src.sum: FORCE
	$(call write_sum,$(RTL_FILES) $(sort $(wildcard tb/*.sv)) design.json eco/rtl.patch eco/bench.patch,)

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/bench.patch
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' $@

# Reference model and the files it generates
cases:
	$(PYTHON) model/write_consts.py
	$(PYTHON) model/perm_vectors.py
	$(PYTHON) model/cases.py

test-model:
	$(PYTHON) -m pytest -q model/test_model.py

# Sign-off checks that need only the sources
# Since RTL freeze the coverage check runs on every landing too
function:
	signoff run signoff/smu.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/function -j $(THREADS)

mutants:
	signoff run signoff/smu.toml --only mutants --out $(SIGNOFF_OUT)/mutants -j $(THREADS)

eco-function: eco-src
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_function -j $(THREADS)

# Whole sign-off of the release 1.3 change and of release 1.2, then the project's own checks and the
# check of the hand-off views on both layouts. The two sign-offs run one after the other: side by
# side, each holding some 15 GB at its peak, they ran out of memory on a 47 GB machine (run r25).
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: final eco-final eco-synth
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/$(ECO_NAME).toml -j $(THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/$(ECO_NAME).log 2>&1 || status=1; \
	signoff run signoff/smu.toml -j $(THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/smu.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/$(ECO_NAME).log $(SIGNOFF_OUT)/smu.log; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) views VIEWS=all && $(MAKE) check-views || status=1; \
	$(MAKE) eco-views || status=1; exit $$status

# Every hand-off view, from the final layout
handoff: final
	$(MAKE) views VIEWS=all

own-checks: final
	$(MAKE) xcheck
	$(MAKE) random-start
	$(MAKE) gate-check
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD)/final/smu.v
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final/smu.v
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/final/smu.def
	$(MAKE) check-targets

# The own checks on the layout of the change: four-state reset and scan shift on its netlist, the
# floorplan and scan check, and the targets with each used spare held to the change's list
ECO_CHECK_BUILD := build/checks_$(ECO_NAME)
.PHONY: eco-own-checks eco-views
eco-own-checks: eco-final
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO_BUILD)/final/smu.v CHECK_BUILD=$(ECO_CHECK_BUILD)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_BUILD)/final/smu.v CHECK_BUILD=$(ECO_CHECK_BUILD)
	$(MAKE) check-floorplan CHECK_DEF=$(ECO_BUILD)/final/smu.def
	$(PYTHON) scripts/check_targets.py --def $(ECO_BUILD)/final/smu.def --used-spares eco/spares_used.txt \
	    --settings flow/smu/setup.tcl --congestion $(ECO_BUILD)/route/congestion.rpt \
	    --sdc constraints/func.sdc --sdc constraints/shift.sdc $(LEF_ARGS)

# Hand-off views of release 1.3 from the change's layout, held to it like those of 1.2. The views
# run with BUILD on the change's folder, whose final GDS is taken as built (-o), so that the 1.2
# stage rules never rebuild it there. The change leaves the outline and pins alone, so its LEF equals
# that of 1.2 up to the order of its pins, and its pin lists equal those of 1.2.
eco-views: eco-final
	$(MAKE) views VIEWS=all BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final/smu.gds
	$(MAKE) check-views BUILD=$(ECO_BUILD) CHECK_BUILD=$(ECO_CHECK_BUILD)
	$(PYTHON) scripts/same_lef.py $(BUILD)/views/smu.lef $(ECO_BUILD)/views/smu.lef
	for view in pins.txt east_pins.txt; do \
	    cmp $(BUILD)/views/$$view $(ECO_BUILD)/views/$$view || { echo "eco-views: $$view differs from 1.2"; exit 1; }; \
	done

# Layout targets that sign-off does not measure: SLVT share, lane network density and overflow, spare cells
LEF_DIR = $(PLATFORM_DIR)/lef
LEF_ARGS = --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,--lef $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(LEF_DIR)/fakeram_256x128.lef --lef $(LEF_DIR)/fakeram7_64x256.lef
check-targets: final
	$(PYTHON) scripts/check_targets.py --def $(BUILD)/final/smu.def --settings flow/smu/setup.tcl \
	    --congestion $(BUILD)/reports/route/congestion.rpt --sdc constraints/func.sdc --sdc constraints/shift.sdc $(LEF_ARGS)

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

# Clock gates closed once the core is quiet, on the bench's runs (an open S-box gate shows at no port)
gate-check:
	THREADS=$(THREADS) BUILD_DIR=$(CHECK_BUILD)/gates tests/unit/run_gates.sh

# What CI runs on every landing, release 1.3's patched design and bench included
ci: test-model function mutants eco-function xcheck random-start place-ci equiv early check-floorplan

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)

# Layout picture of the release 1.3 change: the final layout with the changed nets' wiring alone
.PHONY: eco-picture
eco-picture: eco-final
	mkdir -p $(ECO_BUILD)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_BUILD)/final/smu.def PICTURE_NETS=$(ECO_BUILD)/changed_nets.txt \
	    PICTURE_PNG=$(ECO_BUILD)/final/changed_nets.png PICTURE_UM_PER_PIXEL=0.16 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/eco_picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
	convert $(ECO_BUILD)/final/changed_nets.png -resize 300x480 -colors 64 runs/layout_eco1.png

# Layout picture of the routed stage, before fill, for the README
PICTURE_STAGE ?= eco
picture: $(BUILD)/$(PICTURE_STAGE).odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(BUILD)/$(PICTURE_STAGE).png \
	    PICTURE_UM_PER_PIXEL=0.16 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
	    > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/$(PICTURE_STAGE).png -resize 300x480 -colors 64 runs/layout.png
