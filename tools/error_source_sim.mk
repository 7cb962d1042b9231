# Bank-port runs of the error source copy in the four-state simulator (poppy):
# random traffic, the error index case and the cases of the lookup bit

ERROR_SOURCE_SIM := $(ERROR_SOURCE_SRC)-sim
ERROR_SOURCE_BANK_DESIGN := designs/rfu_bank_error_source.json
ERROR_SOURCE_BANK_RUNS := random error_index_high_bit error_lookup

.PHONY: error-source-bank $(addprefix error-source-bank-,$(ERROR_SOURCE_BANK_RUNS))
error-source-bank: $(addprefix error-source-bank-,$(ERROR_SOURCE_BANK_RUNS))

$(ERROR_SOURCE_SIM)/bank.f: $(ERROR_SOURCE_BANK_DESIGN)
	@mkdir -p $(ERROR_SOURCE_SIM)
	python3 -c "import json; d=json.load(open('$<')); print('\n'.join(d['files']))" > $@
	printf '%s\n' $(ERROR_SOURCE_SRC)/tb/rfu_bank_tb.sv "-v $(SIM_CELLS)" >> $@

# Each run passes only on BENCH PASS as its last line
$(addprefix error-source-bank-,$(ERROR_SOURCE_BANK_RUNS)): error-source-bank-%: error-source-src $(ERROR_SOURCE_SIM)/bank.f
	poppy sim -f $(ERROR_SOURCE_SIM)/bank.f --top rfu_bank_tb --seed 1 --threads 2 $(if $(filter random,$*),+seed=1,+test=$*) \
	  > $(ERROR_SOURCE_SIM)/bank.$*.log 2>&1 || { tail -20 $(ERROR_SOURCE_SIM)/bank.$*.log; exit 1; }
	@tail -1 $(ERROR_SOURCE_SIM)/bank.$*.log | grep -qx 'BENCH PASS' || { echo "$@: no BENCH PASS"; tail -20 $(ERROR_SOURCE_SIM)/bank.$*.log; exit 1; }
	@grep '^case ' $(ERROR_SOURCE_SIM)/bank.$*.log || true
	@echo "$@: BENCH PASS"

# Hand mutants of the changed logic (eco/error_source/mutants.py), each run
# on the bank-port cases of the lookup bit and the top's ECC case. Every
# mutant must fail at least one run, and the unchanged copy must pass both.
ERROR_SOURCE_MUTANTS := $(ERROR_SOURCE_BUILD)/mutants
ERROR_SOURCE_TOP_DESIGN := designs/rfu_top_error_source.json

.PHONY: error-source-hand-mutants
error-source-hand-mutants: error-source-src
	python3 eco/error_source/mutants.py $(ERROR_SOURCE_SRC)/rtl --out $(ERROR_SOURCE_MUTANTS)/rtl > /dev/null
	@mkdir -p $(ERROR_SOURCE_MUTANTS)/logs
	@survivors=""; control=""; \
	for dir in $(ERROR_SOURCE_MUTANTS)/rtl/*/; do \
	  name=$$(basename $$dir); log=$(ERROR_SOURCE_MUTANTS)/logs/$$name; \
	  python3 -c "import json; d=json.load(open('$(ERROR_SOURCE_BANK_DESIGN)')); print('\n'.join(d['files']))" \
	    | sed "s#$(ERROR_SOURCE_SRC)/rtl/#$$dir#" > $$log.bank.f; \
	  printf '%s\n' $(ERROR_SOURCE_SRC)/tb/rfu_bank_tb.sv "-v $(SIM_CELLS)" >> $$log.bank.f; \
	  python3 -c "import json; d=json.load(open('$(ERROR_SOURCE_TOP_DESIGN)')); print('\n'.join(d['files'] + d['bench']['files']))" \
	    | sed "s#$(ERROR_SOURCE_SRC)/rtl/#$$dir#" > $$log.top.f; \
	  echo "-v $(SIM_CELLS)" >> $$log.top.f; \
	  failed=""; \
	  poppy sim -f $$log.bank.f --top rfu_bank_tb --seed 1 --threads 2 +test=error_lookup > $$log.bank.log 2>&1; \
	  tail -1 $$log.bank.log | grep -qx 'BENCH PASS' || failed="$$failed bank:error_lookup"; \
	  poppy sim -f $$log.top.f --top rfu_tb --seed 1 --threads 2 +test=ecc_inject > $$log.top.log 2>&1; \
	  tail -1 $$log.top.log | grep -qx 'BENCH PASS' || failed="$$failed top:ecc_inject"; \
	  echo "$$name: $${failed:- no run failed}"; \
	  if [ $$name = none ]; then [ -z "$$failed" ] || control="$$failed"; \
	  elif [ -z "$$failed" ]; then survivors="$$survivors $$name"; fi; \
	done; \
	if [ -n "$$control" ] || [ -n "$$survivors" ]; then \
	  echo "error-source-hand-mutants: FAIL (control:$${control:- passed}; survivors:$${survivors:- none})"; exit 1; fi; \
	echo "error-source-hand-mutants: PASS"
