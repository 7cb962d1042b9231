# Bench runs in the four-state simulator (poppy), beside sign-off's Verilator runs

SIM_RUNS := $(shell python3 -c "import json; print(' '.join(a.split()[0].split('=')[1] for a in json.load(open('designs/rfu_top.json'))['bench']['plusargs']))")
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))
sim: $(addprefix sim-,$(SIM_RUNS))

build/sim/files.f: designs/rfu_top.json
	@mkdir -p build/sim
	python3 -c "import json; d=json.load(open('$<')); print('\n'.join(d['files'] + d['bench']['files']))" > $@
	echo "-v $(SIM_CELLS)" >> $@

# Each run passes only on BENCH PASS as its last line
$(addprefix sim-,$(SIM_RUNS)): sim-%: build/sim/files.f
	poppy sim -f $< --top rfu_tb --seed 1 --threads 2 +test=$* > build/sim/$*.log 2>&1 || { tail -20 build/sim/$*.log; exit 1; }
	@tail -1 build/sim/$*.log | grep -qx 'BENCH PASS' || { echo "sim-$*: no BENCH PASS"; tail -20 build/sim/$*.log; exit 1; }
	@echo "sim-$*: BENCH PASS"
