# Murphi models of the bank pipeline, for make model (not run in CI)

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := bank_pipeline
RUMUR ?= rumur
MURPHI_CC ?= gcc
MURPHI_TIME_LIMIT ?= 300

# Each fault is a small sed edit of bank_pipeline.m that the checks must catch
MURPHI_FAULTS := window will_write
MURPHI_FAULT_window := '/elsif Forwards(b6) then/,+1d'
MURPHI_FAULT_will_write := 's/return Writes(stage);/return stage.valid \& stage.index = WATCHED;/'

.PHONY: model murphi-rumur $(MURPHI_MODELS:%=murphi-%) $(MURPHI_FAULTS:%=murphi-fault-%)

model: $(MURPHI_MODELS:%=murphi-%) $(MURPHI_FAULTS:%=murphi-fault-%)

murphi-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

# Generated verifier, one thread
$(MURPHI_BUILD)/%.m: $(MURPHI_DIR)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MURPHI_BUILD)/fault_%.m: $(MURPHI_DIR)/bank_pipeline.m
	@mkdir -p $(@D)
	sed -e $(MURPHI_FAULT_$*) $< > $@
	@! cmp -s $< $@ || { echo "model: fault $* no longer matches bank_pipeline.m"; exit 1; }

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m | murphi-rumur
	$(RUMUR) --threads 1 --pack-state off --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread

# The model must pass within the time limit
$(MURPHI_MODELS:%=murphi-%): murphi-%: $(MURPHI_BUILD)/%.bin
	@echo "model: checking $*"
	@timeout $(MURPHI_TIME_LIMIT) $< > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -n 40 $(MURPHI_BUILD)/$*.log; \
	  echo "model: $* FAILED (exit $$status, 124 is the time limit), see $(MURPHI_BUILD)/$*.log"; exit 1; fi
	@grep -q 'No error found' $(MURPHI_BUILD)/$*.log \
	  || { echo "model: $* gave no verdict, see $(MURPHI_BUILD)/$*.log"; exit 1; }
	@grep -E '^[[:space:]]*[0-9]+ states, ' $(MURPHI_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $* passed, /'

# A faulted copy must fail on a property, which shows that the checks can fail
$(MURPHI_FAULTS:%=murphi-fault-%): murphi-fault-%: $(MURPHI_BUILD)/fault_%.bin
	@if timeout $(MURPHI_TIME_LIMIT) $< > $(MURPHI_BUILD)/fault_$*.log 2>&1; then \
	  echo "model: fault $* passed, so the checks miss it"; exit 1; fi
	@grep -q '^[[:space:]]*invariant ".*" failed' $(MURPHI_BUILD)/fault_$*.log \
	  || { echo "model: fault $* did not fail on a property, see $(MURPHI_BUILD)/fault_$*.log"; exit 1; }
	@echo "model: fault $* caught: $$(grep -m 1 'invariant ".*" failed' $(MURPHI_BUILD)/fault_$*.log | sed 's/^[[:space:]]*//')"

.SECONDARY: $(foreach name,$(MURPHI_MODELS) $(MURPHI_FAULTS:%=fault_%),$(MURPHI_BUILD)/$(name).m $(MURPHI_BUILD)/$(name).c)
