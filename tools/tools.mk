# Make include for the synthesis, layout and equivalence steps of the smu block.
# Each stage keeps a sum of its inputs' contents and runs again only when that sum changes.

BUILD ?= build/smu
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_TOP := smu
SYNTH_LEAK_PRICE ?= 0.15
EQUIV_BUDGET_S ?= 3600
comma := ,
space := $(subst ,, )

# Packages first, the constants package ahead of the others. RTL_DIR names a patched copy for an ECO.
RTL_DIR ?= rtl
RTL_PACKAGES := $(RTL_DIR)/smu_consts_pkg.sv $(filter-out $(RTL_DIR)/smu_consts_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*_pkg.sv)))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))
FLOW_FILES := $(sort $(wildcard flow/lib/*.tcl)) flow/smu/setup.tcl flow/smu/cells.tcl flow/smu/scan.tcl
HOOK_FILES := $(sort $(wildcard tools/hooks/*.tcl))
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBERTY := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) THREADS=$(THREADS) FLOW_HOOKS=tools/hooks
LAYPNR := laypnr -threads $(THREADS) -no_splash --no-guess -exit

.PHONY: synth floorplan place place-ci clock early equiv check-floorplan FORCE

synth: $(BUILD)/synth/$(DESIGN_TOP).v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
clock: $(BUILD)/clock.odb

# CI needs the stitched netlist of global placement and a legal placement for the early and floorplan
# checks, which the placement stage gives in about a minute more
place-ci: place

# Content sums: a sum file is rewritten only when its text changes, so its date moves only then
define write_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/synth.sum: FORCE
	$(call write_sum,$(RTL_FILES) tools/synth.tcl flow/smu/cells.tcl constraints/func.sdc,$(THREADS) $(SYNTH_LEAK_PRICE) $(PLATFORM_DIR))

$(BUILD)/synth/$(DESIGN_TOP).v: $(BUILD)/synth.sum
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) THREADS=$(THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	    gatesyn tools/synth.tcl $(BUILD)/synth $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/synth/synth.log || true

# Floorplan, power grid and scan flops
$(BUILD)/floorplan.sum: $(BUILD)/synth/$(DESIGN_TOP).v FORCE
	$(call write_sum,$< $(FLOW_FILES) $(HOOK_FILES) flow/smu/floorplan.tcl flow/smu/pdn.tcl flow/smu/east_pins.txt constraints/func.sdc,$(THREADS) $(PLATFORM_DIR))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	mkdir -p $(BUILD)/logs
	$(LAYOUT_ENV) NETLIST=$(BUILD)/synth/$(DESIGN_TOP).v $(LAYPNR) flow/smu/floorplan.tcl \
	    > $(BUILD)/logs/floorplan.log 2>&1 || { grep -E 'ERROR|Error' $(BUILD)/logs/floorplan.log; exit 1; }
	grep -E '^core |^perm region|^scan:' $(BUILD)/logs/floorplan.log || true

# Global placement, scan chains, detailed placement
$(BUILD)/place.sum: $(BUILD)/floorplan.odb FORCE
	$(call write_sum,$< $(FLOW_FILES) $(HOOK_FILES) flow/smu/place.tcl constraints/func.sdc,$(THREADS) $(PLATFORM_DIR))

$(BUILD)/place.odb: $(BUILD)/place.sum
	start=$$(date +%s); $(LAYOUT_ENV) $(LAYPNR) flow/smu/place.tcl > $(BUILD)/logs/place.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/place.log; exit 1; }; \
	    echo "run_time_s $$(( $$(date +%s) - start ))" >> $(BUILD)/reports/place/summary.txt
	grep -h -E '^threshold:|^scan: chain 15' $(BUILD)/logs/place.log || true
	cat $(BUILD)/reports/place/summary.txt

# Clock trees, their repairs at both corners and detailed placement. The FF issue of the RVT SIMPLE
# library gives XOR2 and XNOR2 a third arc (non-unate, no condition) that the SS cells lack. laypnr
# passes it by with STA-1122 and times the two conditional arcs, which both issues have. STA-1556
# notes that commands naming no corner take the first (SS); the flow names the corner where it counts.
CLOCK_ALLOW := STA-1122,STA-1556

$(BUILD)/clock.sum: $(BUILD)/place.odb FORCE
	$(call write_sum,$< $(FLOW_FILES) $(HOOK_FILES) flow/smu/clock.tcl constraints/func.sdc,$(THREADS) $(PLATFORM_DIR) $(CLOCK_ALLOW))

$(BUILD)/clock.odb: $(BUILD)/clock.sum
	start=$$(date +%s); $(LAYOUT_ENV) $(LAYPNR) --allow $(CLOCK_ALLOW) flow/smu/clock.tcl > $(BUILD)/logs/clock.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/clock.log; exit 1; }; \
	    echo "run_time_s $$(( $$(date +%s) - start ))" >> $(BUILD)/reports/clock/summary.txt
	grep -h -E '^clock:|^threshold:' $(BUILD)/logs/clock.log || true
	cat $(BUILD)/reports/clock/summary.txt

# Setup endpoints below zero at SS by class, on a saved stage (CLASSES_STAGE: global or place)
CLASSES_STAGE ?= global
.PHONY: slack-classes
slack-classes: $(BUILD)/place.odb
	$(LAYOUT_ENV) STAGE=$(CLASSES_STAGE) CLASSES_OUT=$(BUILD)/reports/classes_$(CLASSES_STAGE) $(LAYPNR) \
	    scripts/slack_classes.tcl > $(BUILD)/logs/classes_$(CLASSES_STAGE).log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/classes_$(CLASSES_STAGE).log; exit 1; }
	cat $(BUILD)/reports/classes_$(CLASSES_STAGE)/classes.txt

# Setup slack of the east ready and valid inputs and of the lane network's adder stages, on the ECO database
.PHONY: path-slack
path-slack: $(BUILD)/eco.odb
	$(LAYOUT_ENV) $(LAYPNR) --allow $(ROUTE_ALLOW) scripts/path_slack.tcl > $(BUILD)/logs/path_slack.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/path_slack.log; exit 1; }
	cat $(BUILD)/reports/eco/path_slack.txt

# scan_en in scan shift mode: worst setup and hold at SS and FF, on the ECO database
.PHONY: scan-enable
scan-enable: $(BUILD)/eco.odb
	$(LAYOUT_ENV) $(LAYPNR) --allow $(ROUTE_ALLOW) scripts/scan_enable_slack.tcl > $(BUILD)/logs/scan_enable.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/scan_enable.log; exit 1; }
	cat $(BUILD)/reports/eco/scan_enable.txt

# Setup slack of every clock gate enable at SS on a saved stage, worst first (GATES_STAGE: clock or eco)
GATES_STAGE ?= clock
.PHONY: gate-enables
gate-enables: $(BUILD)/$(GATES_STAGE).odb
	$(LAYOUT_ENV) STAGE=$(GATES_STAGE) $(LAYPNR) --allow $(ROUTE_ALLOW) scripts/gate_enable_slack.tcl \
	    > $(BUILD)/logs/gate_enables_$(GATES_STAGE).log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/gate_enables_$(GATES_STAGE).log; exit 1; }
	head -40 $(BUILD)/reports/$(GATES_STAGE)/gate_enables.txt

# Clock arrival of every clock sink at SS, TT and FF, one corner a session, and the latency of each
# clock gate's group (LATENCY_STAGE: clock or eco)
LATENCY_STAGE ?= eco
LATENCY_CORNERS := ss tt ff
.PHONY: clock-latency
clock-latency: $(BUILD)/$(LATENCY_STAGE).odb
	for corner in $(LATENCY_CORNERS); do \
	    $(LAYOUT_ENV) STAGE=$(LATENCY_STAGE) CORNER=$$corner $(LAYPNR) --allow $(ROUTE_ALLOW) scripts/clock_latency.tcl \
	        > $(BUILD)/logs/clock_latency_$(LATENCY_STAGE)_$$corner.log 2>&1 \
	        || { grep -E 'ERROR|Error' $(BUILD)/logs/clock_latency_$(LATENCY_STAGE)_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/clock_groups.py $(foreach corner,$(LATENCY_CORNERS),$(corner)=$(BUILD)/reports/$(LATENCY_STAGE)/clock_sinks_$(corner).csv) \
	    --out $(BUILD)/reports/$(LATENCY_STAGE)/clock_groups.csv | tee $(BUILD)/reports/$(LATENCY_STAGE)/clock_skew.txt

# Constraints and taps of the placed block
early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/place.def -j $(THREADS)

# The routed DEF can be checked the same way (CHECK_DEF=$(BUILD)/final/smu.def)
CHECK_DEF ?= $(BUILD)/place.def
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --floorplan-def $(BUILD)/floorplan.def \
	    --netlist $(BUILD)/synth/$(DESIGN_TOP).v --settings flow/smu/setup.tcl --pins flow/smu/east_pins.txt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Equivalence of the netlist after global placement and scan stitching with the RTL, scan off.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
$(BUILD)/equiv.sum: $(BUILD)/place.odb FORCE
	$(call write_sum,$(RTL_FILES) $(BUILD)/global.v tools/equiv.yaml.in tools/netlist_for_equiv.py,$(THREADS) $(EQUIV_BUDGET_S))

$(BUILD)/equiv/passed: $(BUILD)/equiv.sum
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out --threads $(THREADS) \
	    --findings $(BUILD)/equiv/in/findings.txt -o $(BUILD)/equiv/in/ref.v $(RTL_FILES) > $(BUILD)/equiv/ref.log 2>&1 \
	    || { tail -20 $(BUILD)/equiv/ref.log; exit 1; }
	python3 tools/netlist_for_equiv.py $(BUILD)/global.v $(BUILD)/equiv/in/netlist.v scan_out
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    -e "s|@GOLDEN_X@|free|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBERTY),'$(lib)'))|" \
	    tools/equiv.yaml.in > $(BUILD)/equiv/job.yaml
	cd $$(realpath $(BUILD)/equiv); status=0; eqcheck --config job.yaml > run.txt 2>&1 || status=$$?; \
	    grep -h Verdict run.txt || true; exit $$status
	touch $@

equiv: $(BUILD)/equiv/passed
