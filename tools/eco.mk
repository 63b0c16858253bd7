# Make include for the release 1.3 metal-only change on the final 1.2 layout. It follows route.mk and
# takes BUILD, ECO_BUILD, ECO_SRC, LAYOUT_ENV, LAYPNR, ROUTE_ALLOW, FLOW_FILES and write_sum from there.

ECO_ENV = $(LAYOUT_ENV) ECO_BUILD=$(ECO_BUILD)

# A make run on the change's folder itself (its views) finds the change's files built
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: eco-synth eco-rewire eco-route eco-final

# Synthesis of the patched RTL, the reference of the change's equivalence check
eco-synth: eco-src
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl

eco-rewire: $(ECO_BUILD)/rewired.def
eco-route: $(ECO_BUILD)/routed.def
eco-final: $(ECO_BUILD)/final/$(DESIGN_TOP).gds

# Spare cells rewired on the final 1.2 database; the changed nets lose their wiring
$(ECO_BUILD)/rewire.sum: $(BUILD)/final/$(DESIGN_TOP).gds FORCE
	$(call write_sum,$(BUILD)/final/$(DESIGN_TOP).odb $(FLOW_FILES) eco/full_irq.tcl,$(THREADS) $(PLATFORM_DIR))

$(ECO_BUILD)/rewired.def: $(ECO_BUILD)/rewire.sum
	mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) $(LAYPNR) eco/full_irq.tcl > $(ECO_BUILD)/logs/rewire.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(ECO_BUILD)/logs/rewire.log; exit 1; }
	grep '^eco:' $(ECO_BUILD)/logs/rewire.log

# The changed nets routed with every other net held, and their wiring spliced into the rewired DEF
$(ECO_BUILD)/route.sum: $(ECO_BUILD)/rewired.def FORCE
	$(call write_sum,$< $(ECO_BUILD)/changed_nets.txt $(FLOW_FILES) eco/route_changed.tcl eco/splice_def.py,$(THREADS) $(PLATFORM_DIR) $(ROUTE_ALLOW))

$(ECO_BUILD)/routed.def: $(ECO_BUILD)/route.sum
	rm -rf $(ECO_BUILD)/route
	mkdir -p $(ECO_BUILD)/route
	start=$$(date +%s); $(ECO_ENV) ECO_DEF_IN=$(ECO_BUILD)/rewired.def ECO_NETS=$(ECO_BUILD)/changed_nets.txt \
	    ECO_DEF_OUT=$(ECO_BUILD)/route/scratch.def ECO_REPORTS=$(ECO_BUILD)/route \
	    $(LAYPNR) --allow $(ROUTE_ALLOW) eco/route_changed.tcl > $(ECO_BUILD)/logs/route.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(ECO_BUILD)/logs/route.log; exit 1; }; \
	    echo "eco route run_time_s $$(( $$(date +%s) - start ))"
	$(PYTHON) eco/splice_def.py $(ECO_BUILD)/rewired.def $(ECO_BUILD)/route/scratch.def $(ECO_BUILD)/changed_nets.txt $@

# Database of the change, then the release's own finishing stage in the change's folder: fillers
# (every site is filled already, so none is added), final database, DEF, netlist and GDS
$(ECO_BUILD)/eco.sum: $(ECO_BUILD)/routed.def FORCE
	$(call write_sum,$< $(FLOW_FILES) eco/database.tcl,$(THREADS) $(PLATFORM_DIR))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sum
	$(ECO_ENV) $(LAYPNR) eco/database.tcl > $(ECO_BUILD)/logs/database.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(ECO_BUILD)/logs/database.log; exit 1; }
	grep -h '^spares:' $(ECO_BUILD)/logs/database.log

$(ECO_BUILD)/final.sum: $(ECO_BUILD)/eco.odb FORCE
	$(call write_sum,$< $(FLOW_FILES) $(HOOK_FILES) flow/smu/finish.tcl flow/lib/merge_gds.py,$(THREADS) $(PLATFORM_DIR) $(ROUTE_ALLOW))

$(ECO_BUILD)/final/$(DESIGN_TOP).gds: $(ECO_BUILD)/final.sum
	$(LAYOUT_ENV) BUILD=$(ECO_BUILD) $(LAYPNR) --allow $(ROUTE_ALLOW) flow/smu/finish.tcl > $(ECO_BUILD)/logs/finish.log 2>&1 \
	    || { grep -E 'ERROR|Error|merge_gds' $(ECO_BUILD)/logs/finish.log; exit 1; }
	grep -h -E 'DPL-0001|^merge_gds:' $(ECO_BUILD)/logs/finish.log || true
endif
