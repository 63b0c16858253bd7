# Make include for the hand-off views of the smu block. It follows tools.mk and takes BUILD, LAYOUT_ENV,
# LAYPNR, FLOW_FILES, CLOCK_ALLOW and write_sum from there.

# Views that must be written, or all. Left empty, the target writes what the stage allows and lists the rest.
VIEWS ?=
VIEW_NAMES := netlist scan sdc pins lef lib gds spef spares
VIEW_FILES_netlist := $(DESIGN_TOP).v $(DESIGN_TOP)_physical.v
VIEW_FILES_scan := scan_chains.txt
VIEW_FILES_sdc := $(DESIGN_TOP)_func.sdc $(DESIGN_TOP)_shift.sdc
VIEW_FILES_pins := pins.txt east_pins.txt
VIEW_FILES_lef := $(DESIGN_TOP).lef
VIEW_FILES_lib := $(DESIGN_TOP)_ss.lib $(DESIGN_TOP)_ff.lib
VIEW_FILES_gds := $(DESIGN_TOP).gds
VIEW_FILES_spef := $(DESIGN_TOP).spef
VIEW_FILES_spares := spare_cells.txt
VIEWS_NEEDED := $(if $(filter all,$(VIEWS)),$(VIEW_NAMES),$(VIEWS))

# The finished layout when there is one, else the clock stage. GDS and SPEF come only from the finished
# layout, so asking for them before it exists stops here, ahead of any work.
VIEWS_FINAL := $(firstword $(wildcard $(BUILD)/final/$(DESIGN_TOP).odb $(BUILD)/final.odb))
VIEWS_STAGE := $(if $(VIEWS_FINAL),final,clock)
VIEWS_DB := $(if $(VIEWS_FINAL),$(VIEWS_FINAL),$(BUILD)/clock.odb)
VIEWS_GDS := $(if $(VIEWS_FINAL),$(wildcard $(basename $(VIEWS_FINAL)).gds))
VIEWS_ALLOW := $(CLOCK_ALLOW)

ifneq ($(filter views,$(MAKECMDGOALS)),)
ifneq ($(filter-out $(VIEW_NAMES) all,$(VIEWS)),)
$(error VIEWS names $(filter-out $(VIEW_NAMES) all,$(VIEWS)), and the views are $(VIEW_NAMES))
endif
ifeq ($(VIEWS_STAGE),clock)
ifneq ($(filter gds spef,$(VIEWS_NEEDED)),)
$(error $(filter gds spef,$(VIEWS_NEEDED)) cannot be written yet, since $(BUILD) has no final stage)
endif
endif
endif

.PHONY: views

$(BUILD)/views.sum: $(VIEWS_DB) $(VIEWS_GDS) FORCE
	$(call write_sum,$(VIEWS_DB) $(VIEWS_GDS) $(FLOW_FILES) flow/smu/views.tcl flow/smu/east_pins.txt scripts/scan_chains.py scripts/spare_inventory.py scripts/check_floorplan.py constraints/func.sdc constraints/shift.sdc,$(THREADS) $(PLATFORM_DIR) $(VIEWS_ALLOW) $(VIEWS_STAGE))

# One laypnr session for the layout views and the functional constraints, one for the shift constraints,
# one for each corner's timing model and a last one for the index. With both corners loaded, the FF model
# would take the SS clock-to-output. The scan chain description is traced from the netlist view just
# before the index session, so that the index lists it. The spare cell inventory is written there too,
# from the stage's DEF.
$(BUILD)/views/index.txt: $(BUILD)/views.sum
	rm -rf $(BUILD)/views $(BUILD)/views_work
	mkdir -p $(BUILD)/views $(BUILD)/logs
	start=$$(date +%s); for session in layout shift ss ff index; do \
	    if [ $$session = index ]; then \
	        $(PYTHON) scripts/scan_chains.py $(BUILD)/views/$(DESIGN_TOP).v --top $(DESIGN_TOP) \
	            --description $(BUILD)/views/scan_chains.txt > $(BUILD)/logs/views_scan.log 2>&1 \
	            || { cat $(BUILD)/logs/views_scan.log; exit 1; }; \
	        $(PYTHON) scripts/spare_inventory.py --def $(basename $(VIEWS_DB)).def --out $(BUILD)/views/spare_cells.txt \
	            $(foreach lef,asap7_tech_1x_201209 $(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_1x_220121a) fakeram_256x128 \
	            fakeram7_64x256,--lef $(PLATFORM_DIR)/lef/$(lef).lef) > $(BUILD)/logs/views_spares.log 2>&1 \
	            || { cat $(BUILD)/logs/views_spares.log; exit 1; }; \
	    fi; \
	    $(LAYOUT_ENV) VIEWS_SESSION=$$session VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DB=$(VIEWS_DB) VIEWS_GDS=$(VIEWS_GDS) \
	        $(LAYPNR) --allow $(VIEWS_ALLOW) flow/smu/views.tcl > $(BUILD)/logs/views_$$session.log 2>&1 \
	        || { grep -E 'ERROR|Error' $(BUILD)/logs/views_$$session.log; exit 1; }; \
	done; echo "views from the $(VIEWS_STAGE) stage in $$(( $$(date +%s) - start )) s"

views: $(BUILD)/views/index.txt
	@sed -n '/^Not written/,/^$$/p' $<
	@status=0; for file in $(foreach view,$(VIEWS_NEEDED),$(VIEW_FILES_$(view))); do \
	    [ -f $(BUILD)/views/$$file ] || { echo "views: $$file was asked for and is not written"; status=1; }; \
	done; exit $$status
