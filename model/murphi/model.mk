# Murphi models of update ordering and hazards, run outside CI

MURPHI_DIR := model/murphi
MURPHI_BUILD ?= /var/cache/smu/murphi
MURPHI_THREADS ?= 2
MURPHI_CFLAGS := -O2 -mcx16
MURPHI_LIMIT := 300
MURPHI_MODELS := messages pipeline
RUMUR_FLAGS = --deadlock-detection stuck --threads $(MURPHI_THREADS)

# seeded mis-designs, each must give a counterexample
MURPHI_VARIANTS := \
  messages:DR1_SYMMETRIC_WAIT=true \
  messages:DR2_REREAD_FLAGGED=true \
  messages:DR3_SIBLINGS_ONLY=true \
  pipeline:DR1_SYMMETRIC_WAIT=true \
  pipeline:DR2_REREAD_FLAGGED=true \
  pipeline:DR3_SIBLINGS_ONLY=true \
  pipeline:DR4_REREAD_STRUCTURE=true \
  pipeline:UNCHECKED_ROOT_READ=true \
  pipeline:ALLOCATOR_NO_WAIT=true \
  pipeline:FORWARDS=1

.PHONY: model model-variants rumur

rumur:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MURPHI_BUILD)/%: $(MURPHI_DIR)/%.m | rumur
	@mkdir -p $(MURPHI_BUILD)
	rumur $(RUMUR_FLAGS) --output $@.c $<
	$(CC) $(MURPHI_CFLAGS) -o $@ $@.c -lpthread

model: $(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS))
	@for m in $(MURPHI_MODELS); do \
	  timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$$m > $(MURPHI_BUILD)/$$m.log 2>&1; \
	  grep -q 'No error found' $(MURPHI_BUILD)/$$m.log || { echo "$$m: FAIL, see $(MURPHI_BUILD)/$$m.log"; exit 1; }; \
	  echo "$$m: pass,$$(grep -h 'states, ' $(MURPHI_BUILD)/$$m.log)"; \
	done

model-variants: | rumur
	@mkdir -p $(MURPHI_BUILD)
	@for v in $(MURPHI_VARIANTS); do \
	  m=$${v%%:*}; setting=$${v#*:}; name=$${setting%%=*}; value=$${setting#*=}; \
	  b=$(MURPHI_BUILD)/$$m-$$name; \
	  sed "s/^\(  $$name\): [^;]*;/\1: $$value;/" $(MURPHI_DIR)/$$m.m > $$b.m; \
	  grep -q "^  $$name: $$value;" $$b.m || { echo "$$m: no constant $$name"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) --output $$b.c $$b.m >/dev/null || exit 1; \
	  $(CC) $(MURPHI_CFLAGS) -o $$b $$b.c -lpthread || exit 1; \
	  if timeout $(MURPHI_LIMIT) $$b > $$b.log 2>&1; then echo "$$m $$setting: no counterexample"; exit 1; fi; \
	  echo "$$m $$setting: $$(grep -m1 -E 'Assertion failed|Invariant|deadlock' $$b.log | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //')"; \
	done
