# ECO bench runs in the four-state simulator (poppy), on the patched copy

ECO_SIM_DIR := $(ECO_BUILD)/sim
ECO_SIM_DESIGN := designs/rfu_top_$(ECO).json
ECO_SIM_RUNS := $(shell python3 -c "import json; print(' '.join(a.split()[0].split('=')[1] for a in json.load(open('$(ECO_SIM_DESIGN)'))['bench']['plusargs']))")

.PHONY: eco-sim $(addprefix eco-sim-,$(ECO_SIM_RUNS))
eco-sim: $(addprefix eco-sim-,$(ECO_SIM_RUNS))

$(ECO_SIM_DIR)/files.f: $(ECO_SIM_DESIGN)
	@mkdir -p $(ECO_SIM_DIR)
	python3 -c "import json; d=json.load(open('$<')); print('\n'.join(d['files'] + d['bench']['files']))" > $@
	echo "-v $(SIM_CELLS)" >> $@

$(addprefix eco-sim-,$(ECO_SIM_RUNS)): eco-sim-%: eco-src $(ECO_SIM_DIR)/files.f
	poppy sim -f $(ECO_SIM_DIR)/files.f --top rfu_tb --seed 1 --threads 2 +test=$* > $(ECO_SIM_DIR)/$*.log 2>&1 || { tail -20 $(ECO_SIM_DIR)/$*.log; exit 1; }
	@tail -1 $(ECO_SIM_DIR)/$*.log | grep -qx 'BENCH PASS' || { echo "eco-sim-$*: no BENCH PASS"; tail -20 $(ECO_SIM_DIR)/$*.log; exit 1; }
	@echo "eco-sim-$*: BENCH PASS"

# Directed error index case of the bank-port bench at 512 buckets a bank, on a
# copy of the patched RTL, and the same case at 1,024 on the patched copy
# itself. Both runs keep their files in the 512 folder.
ECO_512_SRC := $(ECO_BUILD)/src512
ECO_512_SIM := $(ECO_BUILD)/sim512
ECO_BANK_DESIGN := designs/rfu_bank_$(ECO).json
ECO_BANK_CASE := error_index_high_bit

.PHONY: eco-bank-512 eco-bank-1024
eco-bank-512: eco-src
	rm -rf $(ECO_512_SRC) && cp -r $(ECO_SRC) $(ECO_512_SRC)
	sed -i 's/^\( *localparam int BUCKETS_PER_BANK = \)1024;/\1512;/' $(ECO_512_SRC)/rtl/rfu_pkg.sv
	@grep -q '^ *localparam int BUCKETS_PER_BANK = 512;' $(ECO_512_SRC)/rtl/rfu_pkg.sv || { echo "eco-bank-512: BUCKETS_PER_BANK not set to 512"; exit 1; }
	@mkdir -p $(ECO_512_SIM)
	python3 -c "import json; d=json.load(open('$(ECO_BANK_DESIGN)')); \
	  print('\n'.join(f.replace('$(ECO_SRC)/', '$(ECO_512_SRC)/') for f in d['files'] if '/models/' not in f))" > $(ECO_512_SIM)/files.f
	printf '%s\n' $(addprefix $(ECO_512_SRC)/rtl/models/,fakeregfile_64x64.sv fakeram_256x64.sv) \
	  $(ECO_512_SRC)/tb/rfu_bank_tb.sv "-v $(SIM_CELLS)" >> $(ECO_512_SIM)/files.f
	poppy sim -f $(ECO_512_SIM)/files.f --top rfu_bank_tb --seed 1 --threads 2 +test=$(ECO_BANK_CASE) \
	  > $(ECO_512_SIM)/$(ECO_BANK_CASE).log 2>&1 || { tail -20 $(ECO_512_SIM)/$(ECO_BANK_CASE).log; exit 1; }
	@tail -1 $(ECO_512_SIM)/$(ECO_BANK_CASE).log | grep -qx 'BENCH PASS' || { echo "$@: no BENCH PASS"; tail -20 $(ECO_512_SIM)/$(ECO_BANK_CASE).log; exit 1; }
	@echo "$@: BENCH PASS"

eco-bank-1024: eco-src
	@mkdir -p $(ECO_512_SIM)
	python3 -c "import json; d=json.load(open('$(ECO_BANK_DESIGN)')); print('\n'.join(d['files']))" > $(ECO_512_SIM)/files_1024.f
	printf '%s\n' $(ECO_SRC)/tb/rfu_bank_tb.sv "-v $(SIM_CELLS)" >> $(ECO_512_SIM)/files_1024.f
	poppy sim -f $(ECO_512_SIM)/files_1024.f --top rfu_bank_tb --seed 1 --threads 2 +test=$(ECO_BANK_CASE) \
	  > $(ECO_512_SIM)/$(ECO_BANK_CASE).1024.log 2>&1 || { tail -20 $(ECO_512_SIM)/$(ECO_BANK_CASE).1024.log; exit 1; }
	@tail -1 $(ECO_512_SIM)/$(ECO_BANK_CASE).1024.log | grep -qx 'BENCH PASS' || { echo "$@: no BENCH PASS"; tail -20 $(ECO_512_SIM)/$(ECO_BANK_CASE).1024.log; exit 1; }
	@echo "$@: BENCH PASS"
