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
