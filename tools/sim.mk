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

# Sustained workload on the final netlists of all three levels, the top with
# the partitions' own netlists under it. WORKLOAD_ON=rtl runs the same bench
# on the RTL. The log passes with BENCH PASS and four BANK lines whose
# latencies are all one value of at most 16 cycles. OWN_RELEASE picks the
# netlists as for the own checks. Releases 1.1 and 1.2 run the patched bench
# of the ECO copy, which reads the test cases written again by the patched
# model, releases 1.3 and 1.4 that of the error source copy, and both parts
# of releases 1.5 and 1.6 that of the SRAM gating copy.
OWN_RELEASE ?= 1.5
WORKLOAD_ON ?= final
WORKLOAD_DIR = $(if $(filter rtl,$(WORKLOAD_ON)),build/sim/workload,build/workload)/$(OWN_RELEASE)
WORKLOAD_LOG = $(WORKLOAD_DIR)/workload.$(WORKLOAD_ON).log
WORKLOAD_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
WORKLOAD_MODELS := $(addprefix rtl/models/,fakeram_256x128.sv fakeregfile_128x64.sv fakeram_256x64.sv)
ifneq ($(filter 1.5 1.5-1100mhz 1.6 1.6-1100mhz,$(OWN_RELEASE)),)
WORKLOAD_SOURCES := sram-gating-src
WORKLOAD_RTL_FILES := build/eco/sram_gating/sim/files.f
WORKLOAD_BENCH := build/eco/sram_gating/src/tb/rfu_tb.sv
else ifneq ($(filter 1.3 1.4,$(OWN_RELEASE)),)
WORKLOAD_SOURCES := error-source-src
WORKLOAD_RTL_FILES := build/eco/error_source/sim/files.f
WORKLOAD_BENCH := build/eco/error_source/src/tb/rfu_tb.sv
else ifneq ($(filter 1.1 1.2,$(OWN_RELEASE)),)
WORKLOAD_SOURCES := eco-src
WORKLOAD_RTL_FILES := build/eco/error_index/sim/files.f
WORKLOAD_BENCH := build/eco/error_index/src/tb/rfu_tb.sv
else
WORKLOAD_SOURCES :=
WORKLOAD_RTL_FILES := build/sim/files.f
WORKLOAD_BENCH := tb/rfu_tb.sv
endif

build/eco/sram_gating/sim/files.f: designs/rfu_top_sram_gating.json
	@mkdir -p $(dir $@)
	python3 -c "import json; d=json.load(open('$<')); print('\n'.join(d['files'] + d['bench']['files']))" > $@
	echo "-v $(SIM_CELLS)" >> $@

build/eco/error_source/sim/files.f: designs/rfu_top_error_source.json
	@mkdir -p $(dir $@)
	python3 -c "import json; d=json.load(open('$<')); print('\n'.join(d['files'] + d['bench']['files']))" > $@
	echo "-v $(SIM_CELLS)" >> $@

.PHONY: workload-log
workload-log: $(WORKLOAD_SOURCES) $(if $(filter rtl,$(WORKLOAD_ON)),$(WORKLOAD_RTL_FILES))
	@mkdir -p $(WORKLOAD_DIR)
ifeq ($(WORKLOAD_ON),rtl)
	cp $(WORKLOAD_RTL_FILES) $(WORKLOAD_DIR)/files.f
else
	python3 -c "import sys; sys.path.insert(0, 'signoff/own'); from netlist import cell_models; \
	  print('\n'.join('-v ' + path for path in cell_models('$(WORKLOAD_CELLS)', '$(WORKLOAD_DIR)/cells_other_vt.v')))" \
	  > $(WORKLOAD_DIR)/files.f
	printf '%s\n' $(WORKLOAD_MODELS) $(foreach level,rfu_top rfu_frontend rfu_bank,$(call own_netlist,$(level))) \
	  $(WORKLOAD_BENCH) >> $(WORKLOAD_DIR)/files.f
endif
	poppy sim -nospecify --timescale 1ns/1ps -f $(WORKLOAD_DIR)/files.f --top rfu_tb --seed 1 --threads 2 \
	  +test=workload > $(WORKLOAD_LOG) 2>&1 || { tail -20 $(WORKLOAD_LOG); exit 1; }
	@grep -E '^(FIGURE|BANK) ' $(WORKLOAD_LOG)
	@awk '/^BANK / { banks++; if ($$4 == 0 || $$6 != $$8 || $$6 > 16) bad++; seen[$$6] = 1 } \
	  /^BENCH PASS$$/ { pass = 1 } \
	  END { for (value in seen) values++; \
	        if (!pass || banks != 4 || bad || values != 1) { print "workload-log: FAIL"; exit 1 } \
	        print "workload-log: PASS" }' $(WORKLOAD_LOG)
