# Runs of the SRAM gating copy in the four-state simulator (poppy), where the
# wrappers' assertions on the gated clocks are live: every run of the top's
# bench, the bank-port runs, and a copy whose read gate misses accesses,
# which must fail those assertions

SRAM_GATING_SIM := $(SRAM_GATING_SRC)-sim
SRAM_GATING_TOP_DESIGN := designs/rfu_top_sram_gating.json
SRAM_GATING_BANK_DESIGN := designs/rfu_bank_sram_gating.json
SRAM_GATING_RUNS := $(SIM_RUNS)
SRAM_GATING_BANK_RUNS := random error_index_high_bit error_lookup

.PHONY: sram-gating-sim sram-gating-bank sram-gating-assert-check
sram-gating-sim: $(addprefix sram-gating-sim-,$(SRAM_GATING_RUNS)) sram-gating-bank
sram-gating-bank: $(addprefix sram-gating-bank-,$(SRAM_GATING_BANK_RUNS))

$(SRAM_GATING_SIM)/top.f: $(SRAM_GATING_TOP_DESIGN)
	@mkdir -p $(SRAM_GATING_SIM)
	python3 -c "import json; d=json.load(open('$<')); print('\n'.join(d['files'] + d['bench']['files']))" > $@
	echo "-v $(SIM_CELLS)" >> $@

$(SRAM_GATING_SIM)/bank.f: $(SRAM_GATING_BANK_DESIGN)
	@mkdir -p $(SRAM_GATING_SIM)
	python3 -c "import json; d=json.load(open('$<')); print('\n'.join(d['files']))" > $@
	printf '%s\n' $(SRAM_GATING_SRC)/tb/rfu_bank_tb.sv "-v $(SIM_CELLS)" >> $@

# Each run passes only on BENCH PASS as its last line, with no failed assertion
$(addprefix sram-gating-sim-,$(SRAM_GATING_RUNS)): sram-gating-sim-%: sram-gating-src error-source-src $(SRAM_GATING_SIM)/top.f
	poppy sim -f $(SRAM_GATING_SIM)/top.f --top rfu_tb --seed 1 --threads 2 +test=$* \
	  > $(SRAM_GATING_SIM)/$*.log 2>&1 || { tail -20 $(SRAM_GATING_SIM)/$*.log; exit 1; }
	@! grep -q 'assertion failed' $(SRAM_GATING_SIM)/$*.log || { echo "$@: assertion failed"; exit 1; }
	@tail -1 $(SRAM_GATING_SIM)/$*.log | grep -qx 'BENCH PASS' || { echo "$@: no BENCH PASS"; tail -20 $(SRAM_GATING_SIM)/$*.log; exit 1; }
	@echo "$@: BENCH PASS"

$(addprefix sram-gating-bank-,$(SRAM_GATING_BANK_RUNS)): sram-gating-bank-%: sram-gating-src error-source-src $(SRAM_GATING_SIM)/bank.f
	poppy sim -f $(SRAM_GATING_SIM)/bank.f --top rfu_bank_tb --seed 1 --threads 2 $(if $(filter random,$*),+seed=1,+test=$*) \
	  > $(SRAM_GATING_SIM)/bank.$*.log 2>&1 || { tail -20 $(SRAM_GATING_SIM)/bank.$*.log; exit 1; }
	@! grep -q 'assertion failed' $(SRAM_GATING_SIM)/bank.$*.log || { echo "$@: assertion failed"; exit 1; }
	@tail -1 $(SRAM_GATING_SIM)/bank.$*.log | grep -qx 'BENCH PASS' || { echo "$@: no BENCH PASS"; tail -20 $(SRAM_GATING_SIM)/bank.$*.log; exit 1; }
	@echo "$@: BENCH PASS"

# Two bad copies must fail the assertions in the forwarding case: one whose
# read gates stay shut when a read meets a write to the same register file
# (tests/cases/sram_gating_missed_access.patch) fails the check that an
# enabled edge passes, and one whose write gates open on every bucket write
# (tests/cases/sram_gating_open_gate.patch) the check that other edges are
# blocked
SRAM_GATING_BAD_COPIES := missed_access:read_clock_passed open_gate:write_clock_blocked
sram-gating-assert-check: sram-gating-src error-source-src $(SRAM_GATING_SIM)/top.f
	@failed=""; \
	for copy in $(SRAM_GATING_BAD_COPIES); do \
	  name=$${copy%%:*}; expected=$${copy##*:}; work=$(SRAM_GATING_BUILD)/$$name; \
	  rm -rf $$work && mkdir -p $$work && cp -r $(SRAM_GATING_SRC)/rtl $$work/ && \
	  patch -s -p1 -d $$work < tests/cases/sram_gating_$$name.patch && \
	  sed "s#$(SRAM_GATING_SRC)/rtl/#$$work/rtl/#" $(SRAM_GATING_SIM)/top.f > $$work/top.f || exit 1; \
	  poppy sim -f $$work/top.f --top rfu_tb --seed 1 --threads 2 +test=bucket_forwarding > $$work/bucket_forwarding.log 2>&1; \
	  status=$$?; failures=$$(grep -c "$$expected" $$work/bucket_forwarding.log); \
	  echo "$$name copy: exit $$status, $$failures failures of $$expected"; \
	  if [ $$status -eq 0 ] || [ $$failures -eq 0 ]; then failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sram-gating-assert-check: FAIL ($${failed# })"; exit 1; fi; \
	echo "sram-gating-assert-check: PASS"

# The wrappers' own bench (eco/sram_gating/memory_gates_tb.sv): no macro read
# without its enable or in shift. Two mutants of the gated wrappers survive
# the top's bench, and each is a bad copy here that must fail this one: the
# member table enabled in shift (tests/cases/sram_gating_member_shift_enable.patch)
# and a list memory enabled in idle cycles (sram_gating_list_idle_enable.patch).
SRAM_GATING_WRAPPERS := build/eco/sram_gating/wrappers
gating_wrapper_files = $(1)/rfu_clock_gate.sv $(1)/rfu_member_ram.sv $(1)/rfu_list_ram.sv \
  rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv eco/sram_gating/memory_gates_tb.sv -v $(SIM_CELLS)
SRAM_GATING_HAND_MUTANTS := member_shift_enable list_idle_enable

.PHONY: sram-gating-wrappers sram-gating-hand-mutants
sram-gating-wrappers: sram-gating-src
	@mkdir -p $(SRAM_GATING_WRAPPERS)
	poppy sim $(call gating_wrapper_files,$(SRAM_GATING_SRC)/rtl) --top rfu_memory_gates_tb --seed 1 \
	  > $(SRAM_GATING_WRAPPERS)/bench.log 2>&1 || { tail -20 $(SRAM_GATING_WRAPPERS)/bench.log; exit 1; }
	@! grep -q 'assertion failed' $(SRAM_GATING_WRAPPERS)/bench.log || { echo "$@: assertion failed"; exit 1; }
	@tail -1 $(SRAM_GATING_WRAPPERS)/bench.log | grep -qx 'BENCH PASS' || { echo "$@: no BENCH PASS"; tail -20 $(SRAM_GATING_WRAPPERS)/bench.log; exit 1; }
	@echo "$@: BENCH PASS"

sram-gating-hand-mutants: sram-gating-wrappers
	@failed=""; \
	for name in $(SRAM_GATING_HAND_MUTANTS); do \
	  work=$(SRAM_GATING_WRAPPERS)/$$name; \
	  rm -rf $$work && mkdir -p $$work && cp -r $(SRAM_GATING_SRC)/rtl $$work/ && \
	  patch -s -p1 -d $$work < tests/cases/sram_gating_$$name.patch || exit 1; \
	  poppy sim $(call gating_wrapper_files,$$work/rtl) --top rfu_memory_gates_tb --seed 1 > $$work/bench.log 2>&1; \
	  if tail -1 $$work/bench.log | grep -qx 'BENCH PASS'; then echo "$$name: not caught"; failed="$$failed $$name"; \
	  else echo "$$name: caught ($$(grep -c '^ERROR' $$work/bench.log) errors)"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sram-gating-hand-mutants: FAIL ($${failed# })"; exit 1; fi; \
	echo "sram-gating-hand-mutants: PASS"
