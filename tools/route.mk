# Make include for the routing and finishing steps of the smu block. It follows the clock stage of
# tools.mk and takes BUILD, LAYOUT_ENV, LAYPNR, the file lists and write_sum from there.

# Options of the router that bear on run time: a file that stops the route once it is created
# (touch it when the violations stop falling), and a limit in seconds for trial runs
ROUTE_STOP_FILE = $(BUILD)/route.stop
ROUTE_TIME_LIMIT ?=
DETAILED_ROUTE_ARGS = -droute_stop_file $(ROUTE_STOP_FILE) $(if $(ROUTE_TIME_LIMIT),-droute_time_limit $(ROUTE_TIME_LIMIT))

# Both corners are loaded, as in the clock stage, so the same messages pass. ANT-9700: the ASAP7
# technology LEF has no antenna rules, so check_antennas can find nothing, and the antenna step stays
# in the flow for a LEF that has them. DRT-9890: the LEF gives M5 and Pad a density range that no
# step of the router holds. The block gets no metal fill, and sign-off runs the deck without its
# density rules.
ROUTE_ALLOW := $(CLOCK_ALLOW),ANT-9700,DRT-9890

.PHONY: route eco slew final

route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
slew: $(BUILD)/slew.odb
final: $(BUILD)/final/$(DESIGN_TOP).gds

# Global route, repair on the global routes, antennas, detailed route. The run stops before detailed
# routing if any gcell overflows once the repairs are routed, with the congestion report in
# reports/route and the route kept in groute.odb.
$(BUILD)/route.sum: $(BUILD)/clock.odb FORCE
	$(call write_sum,$< $(FLOW_FILES) $(HOOK_FILES) flow/smu/route.tcl constraints/func.sdc,$(THREADS) $(PLATFORM_DIR) $(ROUTE_ALLOW) $(DETAILED_ROUTE_ARGS))

$(BUILD)/route.odb: $(BUILD)/route.sum
	mkdir -p $(BUILD)/logs
	rm -f $(ROUTE_STOP_FILE)
	start=$$(date +%s); $(LAYOUT_ENV) DETAILED_ROUTE_ARGS='$(DETAILED_ROUTE_ARGS)' $(LAYPNR) --allow $(ROUTE_ALLOW) \
	    flow/smu/route.tcl > $(BUILD)/logs/route.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/route.log; \
	         cat $(BUILD)/reports/route/global/summary.txt $(BUILD)/reports/route/repaired/summary.txt 2>/dev/null; exit 1; }; \
	    echo "run_time_s $$(( $$(date +%s) - start ))" >> $(BUILD)/reports/route/summary.txt
	grep -h -E 'GRT-9011|DRT-0199|LPN-0001\] (global|detailed)_route' $(BUILD)/logs/route.log | tail -8 || true
	cat $(BUILD)/reports/route/global/summary.txt $(BUILD)/reports/route/repaired/summary.txt \
	    $(BUILD)/reports/route/summary.txt

# Timing repair on the extracted wires of the route, with the new cells' nets routed again
$(BUILD)/eco.sum: $(BUILD)/route.odb FORCE
	$(call write_sum,$< $(BUILD)/route.spef $(FLOW_FILES) $(HOOK_FILES) flow/smu/eco.tcl constraints/func.sdc,$(THREADS) $(PLATFORM_DIR) $(ROUTE_ALLOW) $(DETAILED_ROUTE_ARGS))

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	rm -f $(ROUTE_STOP_FILE)
	start=$$(date +%s); $(LAYOUT_ENV) DETAILED_ROUTE_ARGS='$(DETAILED_ROUTE_ARGS)' $(LAYPNR) --allow $(ROUTE_ALLOW) \
	    flow/smu/eco.tcl > $(BUILD)/logs/eco.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/eco.log; exit 1; }; \
	    echo "run_time_s $$(( $$(date +%s) - start ))" >> $(BUILD)/reports/eco/summary.txt
	grep -h -E 'RSZ-00(32|39|51)|LPN-0001\] (global|detailed)_route' $(BUILD)/logs/eco.log | tail -8 || true
	cat $(BUILD)/reports/route/summary.txt $(BUILD)/reports/eco/summary.txt

# Drivers over the slew or capacitance limit on the extracted wires sized up, and their nets routed again
$(BUILD)/slew.sum: $(BUILD)/eco.odb FORCE
	$(call write_sum,$< $(BUILD)/eco.spef $(FLOW_FILES) $(HOOK_FILES) flow/smu/slew.tcl constraints/func.sdc,$(THREADS) $(PLATFORM_DIR) $(ROUTE_ALLOW) $(DETAILED_ROUTE_ARGS))

$(BUILD)/slew.odb: $(BUILD)/slew.sum
	rm -f $(ROUTE_STOP_FILE)
	start=$$(date +%s); $(LAYOUT_ENV) DETAILED_ROUTE_ARGS='$(DETAILED_ROUTE_ARGS)' $(LAYPNR) --allow $(ROUTE_ALLOW) \
	    flow/smu/slew.tcl > $(BUILD)/logs/slew.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/slew.log; exit 1; }; \
	    echo "run_time_s $$(( $$(date +%s) - start ))" >> $(BUILD)/reports/slew/summary.txt
	grep -h -E '^slew ECO:|LPN-0001\] (global|detailed)_route' $(BUILD)/logs/slew.log | tail -12 || true
	cat $(BUILD)/reports/slew/summary.txt

# Fillers, final database, DEF and netlist, and the GDS
$(BUILD)/final.sum: $(BUILD)/slew.odb FORCE
	$(call write_sum,$< $(FLOW_FILES) $(HOOK_FILES) flow/smu/finish.tcl flow/lib/merge_gds.py,$(THREADS) $(PLATFORM_DIR) $(ROUTE_ALLOW))

$(BUILD)/final/$(DESIGN_TOP).gds: $(BUILD)/final.sum
	start=$$(date +%s); $(LAYOUT_ENV) $(LAYPNR) --allow $(ROUTE_ALLOW) flow/smu/finish.tcl > $(BUILD)/logs/finish.log 2>&1 \
	    || { grep -E 'ERROR|Error|merge_gds' $(BUILD)/logs/finish.log; exit 1; }; \
	    echo "finish run_time_s $$(( $$(date +%s) - start ))"
	grep -h -E 'DPL-0001|^merge_gds:' $(BUILD)/logs/finish.log || true

# Hold buffers of the ECO stage by path class (shift links, ports, functional paths, macro inputs).
# This is a report, so laypnr runs without --no-guess and checks nothing at the end of the run.
.PHONY: hold-buffers
hold-buffers: $(BUILD)/eco.odb
	$(LAYOUT_ENV) laypnr -threads $(THREADS) -no_splash -exit scripts/hold_buffers.tcl > $(BUILD)/logs/hold_buffers.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/hold_buffers.log; exit 1; }
	grep '^hold buffers:' $(BUILD)/logs/hold_buffers.log | tee $(BUILD)/reports/eco/hold_buffers.txt

# Power of a stage's database at the workload activity of a sign-off run (a report, like the one
# above), to judge a change before routing: make stage-power STAGE=clock ACTIVITY=FILE
STAGE ?= clock
ACTIVITY ?= $(SIGNOFF_OUT)/smu/activity/activity.tcl
.PHONY: stage-power
stage-power: $(BUILD)/$(STAGE).odb
	test -f $(ACTIVITY) || { echo "stage-power: $(ACTIVITY) is missing"; exit 1; }
	$(LAYOUT_ENV) STAGE_DB=$(BUILD)/$(STAGE).odb ACTIVITY=$(ACTIVITY) laypnr -threads $(THREADS) -no_splash -exit \
	    scripts/stage_power.tcl > $(BUILD)/logs/stage_power_$(STAGE).log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/logs/stage_power_$(STAGE).log; exit 1; }
	grep -A 11 '^stage_power:' $(BUILD)/logs/stage_power_$(STAGE).log | tee $(BUILD)/reports/$(STAGE)/power.txt
