# SRAM wrappers of release 1.1 proved against those of release 1.0, with the macro models built in

WRAPPER_EQUIV_RELEASE := a6dc53b
WRAPPER_EQUIV_SIZES := 256x128 64x256
WRAPPER_EQUIV_BUDGET_S ?= 1800
WRAPPER_EQUIV_DIR = $(BUILD)/wrapper_equiv

wrapper_equiv_work = $(WRAPPER_EQUIV_DIR)/$*
wrapper_equiv_model = $(wildcard rtl/models/*_$*.sv)
wrapper_equiv_sources = tools/wrapper_equiv_shim.sv rtl/smu_sram_$*.sv rtl/smu_clock_gate.sv $(wrapper_equiv_model)

# The macros' own Liberty views stay out, or they would replace the models. The models hold up to
# 32,768 bits, over gatesyn's default memory limit of 4,096, so the limit is raised to build them
# from flops.
WRAPPER_EQUIV_LIBERTY = $(filter-out $(LIB_DIR)/fakeram%,$(LIBERTY))
WRAPPER_EQUIV_MEMORY_BITS := 32768

.PHONY: wrapper-equiv $(addprefix wrapper-equiv-,$(WRAPPER_EQUIV_SIZES))

wrapper-equiv: $(addprefix wrapper-equiv-,$(WRAPPER_EQUIV_SIZES))

# eqcheck takes only a gate netlist as the candidate, so the 1.1 wrapper is synthesized and that
# netlist is proved against the RTL of both releases. The two passes together make the 1.1 RTL equal
# to the 1.0 RTL. The clock gate stays a cell (clock_gates is left at as_cells), so the proof shows
# that the gated clock acts as the macro's enable instead of assuming it. The memory rows have no
# reset, so registers are free, and settle_ticks 0 compares the outputs from the first clock.
$(addprefix wrapper-equiv-,$(WRAPPER_EQUIV_SIZES)): wrapper-equiv-%:
	test -n "$(wrapper_equiv_model)" || { echo "wrapper-equiv: no model for $*"; exit 1; }
	rm -rf $(wrapper_equiv_work)
	mkdir -p $(wrapper_equiv_work)/in $(wrapper_equiv_work)/release_1.0

# Release 1.0 wrapper
	git show $(WRAPPER_EQUIV_RELEASE):rtl/smu_sram_$*.sv > $(wrapper_equiv_work)/release_1.0/smu_sram_$*.sv

# References
	gatesyn ref --top wrapper_equiv_sram_$* $(addprefix --lib ,$(WRAPPER_EQUIV_LIBERTY)) --threads $(THREADS) \
	    --findings $(wrapper_equiv_work)/in/release_1.0.findings -o $(wrapper_equiv_work)/in/release_1.0.v \
	    tools/wrapper_equiv_shim.sv $(wrapper_equiv_work)/release_1.0/smu_sram_$*.sv $(wrapper_equiv_model) \
	    > $(wrapper_equiv_work)/ref_1.0.log 2>&1 || { tail -20 $(wrapper_equiv_work)/ref_1.0.log; exit 1; }
	gatesyn ref --top wrapper_equiv_sram_$* $(addprefix --lib ,$(WRAPPER_EQUIV_LIBERTY)) --threads $(THREADS) \
	    --findings $(wrapper_equiv_work)/in/release_1.1.findings -o $(wrapper_equiv_work)/in/release_1.1.v \
	    $(wrapper_equiv_sources) > $(wrapper_equiv_work)/ref_1.1.log 2>&1 \
	    || { tail -20 $(wrapper_equiv_work)/ref_1.1.log; exit 1; }

# Netlist of 1.1
	gatesyn --top wrapper_equiv_sram_$* $(addprefix --lib ,$(WRAPPER_EQUIV_LIBERTY)) \
	    --mem-max-bits $(WRAPPER_EQUIV_MEMORY_BITS) --registers keep --same-polarity --provable \
	    --threads $(THREADS) --stages $(wrapper_equiv_work)/in/stages -o $(wrapper_equiv_work)/in/netlist.v \
	    $(wrapper_equiv_sources) > $(wrapper_equiv_work)/synth.log 2>&1 \
	    || { tail -20 $(wrapper_equiv_work)/synth.log; exit 1; }

# Jobs
	for golden in release_1.0 release_1.1; do \
	    sed -e "s|@GOLDEN@|$$golden|g" -e 's|@TOP@|wrapper_equiv_sram_$*|' -e 's|@THREADS@|$(THREADS)|' \
	        -e 's|@BUDGET@|$(WRAPPER_EQUIV_BUDGET_S)|' \
	        -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(WRAPPER_EQUIV_LIBERTY),'$(lib)'))|" \
	        tools/wrapper_equiv.yaml.in > $(wrapper_equiv_work)/$$golden.yaml; \
	done

# Proofs, in the real folder with the inputs in in/. Only exit 0 passes.
	cd $$(realpath $(wrapper_equiv_work)); status=0; \
	for golden in release_1.0 release_1.1; do \
	    start=$$(date +%s); result=0; \
	    eqcheck --config $$golden.yaml > $$golden.txt 2>&1 || result=$$?; \
	    grep -h Verdict $$golden.txt || tail -5 $$golden.txt; \
	    echo "wrapper-equiv $*: 1.1 netlist against $$golden, exit $$result after $$(( $$(date +%s) - start )) s"; \
	    [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status
