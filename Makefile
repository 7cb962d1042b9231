# Sharda-RFU build: bench, synthesis, layout and sign-off of every level

LEVELS := rfu_bank rfu_frontend rfu_top
SIGNOFF_JOBS ?= 4

.PHONY: all ci bench mutants coverage early equiv-placed-rfu_bank check-floorplan signoff model help
all: bench synth

include tools/toolset.mk
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk
include tools/spare.mk
include tools/error_source.mk
include tools/grade.mk
include tools/sram_gating.mk
include tools/hold_recovery.mk
-include model/murphi/model.mk

# Bench, design and lock checks of every level
bench: $(addprefix bench-,$(LEVELS))
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$*.bench

# Mutants and coverage of the whole design, by the top's bench
mutants:
	signoff run signoff/rfu_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/rfu_top.mutants
coverage:
	signoff run signoff/rfu_top.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/rfu_top.coverage

# Constraints and taps before routing
early: early-rfu_bank early-rfu_frontend early-rfu_top
early-rfu_bank: pnr-rfu_bank-def
	signoff run signoff/rfu_bank.toml --early build/rfu_bank/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/rfu_bank.early
early-rfu_frontend: synth-rfu_frontend
	signoff run signoff/rfu_frontend.toml --early build/rfu_frontend/synth/rfu_frontend.v -j $(SIGNOFF_JOBS) --out build/signoff/rfu_frontend.early
early-rfu_top: synth-rfu_top
	signoff run signoff/rfu_top.toml --early build/rfu_top/synth/rfu_top.v -j $(SIGNOFF_JOBS) --out build/signoff/rfu_top.early

# Floorplan and scan targets of the placed bank, and its netlist against the RTL
check-floorplan: pnr-rfu_bank-check
equiv-placed-rfu_bank: $(PNR_BUILD)/rfu_bank/pnr/place.v
	$(MAKE) equiv-rfu_bank EQUIV_NETLIST_rfu_bank=$(abspath $<) EQUIV_HINTS_rfu_bank=

# What CI runs on every landing
ci: toolset bench eco-bench eco-bank-512 eco-bank-1024 error-source-bench error-source-bank error-source-hand-mutants coverage mutants synth check-floorplan equiv-placed-rfu_bank early grade-early \
  sram-gating-bench sram-gating-hand-mutants part-hold_recovery-early

# Whole sign-off of every level from synthesis: layouts, views, typical views
# and the merged GDS first, then the partitions' runs, the top's run (which
# reads the partitions' reports) and the own checks. Release 1.5
# is both parts (1.0 GHz and the 1.1 GHz grade) laid out again from the copy
# whose SRAM clock pins are gated, held to release 1.3's pins and outlines.
# Release 1.4 is the 1.1 GHz grade: release 1.3's function laid out again at
# every level for a 909 ps clock, whose pins and outlines are held to release
# 1.3's, so 1.3 is built first for both. Release 1.3 is release 1.2 with the error source ECO
# made from the bank's spare cells in metal and vias only. Release 1.2 is
# release 1.1 with spare cells added to the routed layout of every level.
# Release 1.1 is release 1.0 with the error index ECO applied to the routed
# bank. SIGNOFF_RELEASE = 1.0 to 1.5 runs that release's configurations on its
# layouts. Release 1.6, the default, lays out both parts again from the 1.5
# copy with the descriptor's hold budget of 1.6, the scan chains ordered along
# the clock tree and the 60 ps clock transition held at every pin of the tree.
# SIGNOFF_ARGS = --record writes the figures to runs/signoff.csv.
SIGNOFF_RELEASE ?= 1.6
SIGNOFF_LOGS = build/signoff-logs/$(SIGNOFF_RELEASE)
SIGNOFF_ARGS ?=
signoff_configs_1.0 := rfu_bank rfu_frontend rfu_top
signoff_configs_1.1 := rfu_bank_error_index rfu_frontend rfu_top_error_index
signoff_configs_1.2 := rfu_bank_spare_cells rfu_frontend_spare_cells rfu_top_spare_cells
signoff_configs_1.3 := rfu_bank_error_source rfu_frontend_spare_cells rfu_top_error_source
signoff_configs_1.4 := rfu_bank_1100mhz rfu_frontend_1100mhz rfu_top_1100mhz
signoff_configs_1.5 := rfu_bank_sram_gating rfu_frontend_sram_gating rfu_top_sram_gating \
  rfu_bank_1100mhz_sram_gating rfu_frontend_1100mhz_sram_gating rfu_top_1100mhz_sram_gating
own_releases_1.5 := 1.5 1.5-1100mhz
signoff_configs_1.6 := rfu_bank_hold_recovery rfu_frontend_hold_recovery rfu_top_hold_recovery \
  rfu_bank_1100mhz_hold_recovery rfu_frontend_1100mhz_hold_recovery rfu_top_1100mhz_hold_recovery
own_releases_1.6 := 1.6 1.6-1100mhz
signoff_inputs := toolset synth pnr-rfu_bank-views pnr-rfu_frontend-views \
  pnr-rfu_top-typical-views pnr-rfu_top-final $(PNR_BUILD)/rfu_top/pnr/final.def \
  $(if $(filter 1.1 1.2 1.3 1.4 1.5 1.6,$(SIGNOFF_RELEASE)),eco-start-check eco-top) \
  $(if $(filter 1.2 1.3 1.4 1.5 1.6,$(SIGNOFF_RELEASE)),spare-start-check spare-layout) \
  $(if $(filter 1.3 1.4 1.5 1.6,$(SIGNOFF_RELEASE)),source-start-check error-source-synth error-source-top) \
  $(if $(filter 1.4,$(SIGNOFF_RELEASE)),grade-layouts) \
  $(if $(filter 1.5,$(SIGNOFF_RELEASE)),sram-gating-layouts) \
  $(if $(filter 1.6,$(SIGNOFF_RELEASE)),hold-recovery-layouts)

.PHONY: signoff-inputs
signoff-inputs: $(signoff_inputs)

signoff: signoff-inputs
	@test -n "$(signoff_configs_$(SIGNOFF_RELEASE))" || { echo "no release $(SIGNOFF_RELEASE)"; exit 1; }
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	for config in $(signoff_configs_$(SIGNOFF_RELEASE)); do \
	  echo "signoff: $$config"; \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$config.log 2>&1 || status=1; \
	done; \
	for release in $(or $(own_releases_$(SIGNOFF_RELEASE)),$(SIGNOFF_RELEASE)); do \
	  $(MAKE) --no-print-directory own-checks OWN_RELEASE=$$release > $(SIGNOFF_LOGS)/own-checks.$$release.log 2>&1 || status=1; \
	done; \
	if [ "$(SIGNOFF_RELEASE)" != 1.0 ]; then \
	  $(MAKE) --no-print-directory eco-start-check > $(SIGNOFF_LOGS)/start-after.log 2>&1 || status=1; \
	  echo "release 1.0 start after the ECO: $$(tail -n 1 $(SIGNOFF_LOGS)/start-after.log)"; \
	fi; \
	if [ "$(SIGNOFF_RELEASE)" != 1.0 ] && [ "$(SIGNOFF_RELEASE)" != 1.1 ]; then \
	  $(MAKE) --no-print-directory spare-start-check > $(SIGNOFF_LOGS)/spare-start-after.log 2>&1 || status=1; \
	  echo "release 1.1 start after the spare cells: $$(tail -n 1 $(SIGNOFF_LOGS)/spare-start-after.log)"; \
	fi; \
	if [ "$(SIGNOFF_RELEASE)" = 1.4 ]; then \
	  $(MAKE) --no-print-directory grade-check-partitions > $(SIGNOFF_LOGS)/partition-floorplans.log 2>&1 || status=1; \
	  echo "floorplan and scan targets of the grade's partitions: $$(tail -n 1 $(SIGNOFF_LOGS)/partition-floorplans.log)"; \
	fi; \
	if [ "$(SIGNOFF_RELEASE)" = 1.5 ]; then \
	  for part in $(GATING_PARTS); do \
	    $(MAKE) --no-print-directory part-$$part-check-partitions > $(SIGNOFF_LOGS)/partition-floorplans.$$part.log 2>&1 || status=1; \
	    echo "floorplan and scan targets of the $$part partitions: $$(tail -n 1 $(SIGNOFF_LOGS)/partition-floorplans.$$part.log)"; \
	  done; \
	  $(MAKE) --no-print-directory sram-gating-release-checks > $(SIGNOFF_LOGS)/sram-gating-checks.log 2>&1 || status=1; \
	  echo "SRAM gating: $$(tail -n 1 $(SIGNOFF_LOGS)/sram-gating-checks.log)"; \
	fi; \
	if [ "$(SIGNOFF_RELEASE)" = 1.6 ]; then \
	  for part in $(RECOVERY_PARTS); do \
	    $(MAKE) --no-print-directory part-$$part-check-partitions > $(SIGNOFF_LOGS)/partition-floorplans.$$part.log 2>&1 || status=1; \
	    echo "floorplan and scan targets of the $$part partitions: $$(tail -n 1 $(SIGNOFF_LOGS)/partition-floorplans.$$part.log)"; \
	  done; \
	  $(MAKE) --no-print-directory hold-recovery-release-checks > $(SIGNOFF_LOGS)/hold-recovery-checks.log 2>&1 || status=1; \
	  echo "hold and clock tree: $$(tail -n 1 $(SIGNOFF_LOGS)/hold-recovery-checks.log)"; \
	fi; \
	if [ "$(SIGNOFF_RELEASE)" = 1.3 ] || [ "$(SIGNOFF_RELEASE)" = 1.4 ] || [ "$(SIGNOFF_RELEASE)" = 1.5 ] || [ "$(SIGNOFF_RELEASE)" = 1.6 ]; then \
	  $(MAKE) --no-print-directory source-start-check > $(SIGNOFF_LOGS)/source-start-after.log 2>&1 || status=1; \
	  echo "release 1.2 start after the error source ECO: $$(tail -n 1 $(SIGNOFF_LOGS)/source-start-after.log)"; \
	  $(MAKE) --no-print-directory error-source-masks > $(SIGNOFF_LOGS)/masks.log 2>&1 || status=1; \
	  echo "bank masks of 1.3 against 1.2: $$(tail -n 1 $(SIGNOFF_LOGS)/masks.log)"; \
	fi; \
	for config in $(signoff_configs_$(SIGNOFF_RELEASE)); do echo "$$config: $$(tail -n 1 $(SIGNOFF_LOGS)/$$config.log)"; done; \
	for release in $(or $(own_releases_$(SIGNOFF_RELEASE)),$(SIGNOFF_RELEASE)); do \
	  echo "own checks $$release: $$(tail -n 1 $(SIGNOFF_LOGS)/own-checks.$$release.log)"; done; \
	exit $$status

# The ECO starts from release 1.0: the rebuilt final DEFs, netlists and
# partition views must be the released files. make signoff checks this before
# the ECO and again after every run.
.PHONY: eco-start-check
eco-start-check:
	sha256sum --strict -c eco/error_index/release-1.0.sha256
	@echo "eco-start-check: PASS"

# The spare cells start from release 1.1: its rebuilt final DEFs, netlists
# and partition views must be the released files. The netlists and views
# equal release 1.1's hand-off manifest, and the DEFs, which that manifest
# does not hold, were recorded from the same build. The list was written by
# sha256sum.
.PHONY: spare-start-check
spare-start-check:
	sha256sum --strict -c eco/spare_cells/release-1.1.sha256
	@echo "spare-start-check: PASS"

# The error source ECO starts from release 1.2: its rebuilt final DEFs,
# netlists and partition views must be the released files. The netlists and
# views equal release 1.2's hand-off manifest, and the DEFs, which that
# manifest does not hold, were recorded from the same build. The list was
# written by sha256sum.
.PHONY: source-start-check
source-start-check:
	sha256sum --strict -c eco/error_source/release-1.2.sha256
	@echo "source-start-check: PASS"

# Clock arrivals of the routed 1.0 bank by branch, depth and place, and hold
# between early and late sinks, one corner a session (plan, Clock tree)
.PHONY: clock-spread
clock-spread: pnr-rfu_bank-final
	for corner in SS FF; do \
	  CLOCK_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(call pnr_results,rfu_bank) \
	    $(OPENROAD_VIEWER) -exit -no_splash -threads 4 flow/scripts/clock_spread.tcl \
	    > build/rfu_bank/clock_spread.$$corner.txt 2>&1 || exit 1; \
	done
	tail -n 5 build/rfu_bank/clock_spread.SS.txt build/rfu_bank/clock_spread.FF.txt

# Picture of the changed bank with the ECO's cells highlighted
.PHONY: eco-image
eco-image: eco-layout
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE=build/eco/error_index/layout_bank_eco_full.png \
	  DEF=$(call pnr_work,rfu_bank)/results/asap7/rfu_bank/error_index/6_final.def \
	  $(OPENROAD_VIEWER) -exit -no_splash -gui eco/error_index/eco_image.tcl > build/eco/error_index/layout_image.log 2>&1
	convert build/eco/error_index/layout_bank_eco_full.png -resize 640x640 doc/layout_bank_eco.png

# Pictures of every level of release 1.2 with the spare cells highlighted
.PHONY: spare-images
spare-images: spare-layout
	mkdir -p $(SPARE_HOME)/images
	for level in rfu_bank rfu_frontend rfu_top; do \
	  case $$level in \
	    rfu_top) def=$(call spare_results,rfu_top)/final.def; \
	      lefs="$(abspath $(SPARE_HOME))/rfu_bank/views/rfu_bank.lef $(abspath $(SPARE_HOME))/rfu_frontend/views/rfu_frontend.lef";; \
	    *) def=$(PNR_BUILD)/$$level/pnr/results/asap7/$$level/$(SPARE_VARIANT)/6_final.def; lefs="";; \
	  esac; \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE=$(SPARE_HOME)/images/$$level.png DEF=$$def PARTITION_LEFS="$$lefs" \
	    $(OPENROAD_VIEWER) -exit -no_splash -gui eco/spare_cells/spare_image.tcl > $(SPARE_HOME)/images/$$level.log 2>&1 || exit 1; \
	  convert $(SPARE_HOME)/images/$$level.png -resize 800x800 doc/layout_$${level#rfu_}_spares.png || exit 1; \
	done

# Pictures of the release 1.3 bank: the used spares and the new nets, over
# the die and around the register block
.PHONY: error-source-image
error-source-image: error-source-layout
	for view in die block; do \
	  case $$view in die) area="";; block) area="15 24 42 51";; esac; \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE=$(SOURCE_HOME)/layout_$$view.png AREA="$$area" \
	    DEF=$(SOURCE_RESULTS)/6_final.def \
	    $(OPENROAD_VIEWER) -exit -no_splash -gui eco/error_source/eco_image.tcl > $(SOURCE_HOME)/layout_$$view.log 2>&1 || exit 1; \
	done
	convert $(SOURCE_HOME)/layout_die.png -resize 640x640 -colors 64 doc/layout_bank_error_source.png
	convert $(SOURCE_HOME)/layout_block.png -resize 640x640 -colors 64 doc/layout_bank_error_source_block.png

# Layout pictures in doc/, from the routed layouts of every level
.PHONY: images
images: pnr-rfu_bank-final pnr-rfu_frontend-final pnr-rfu_top-image
	for level in rfu_bank rfu_frontend; do \
	  (cd $(PNR_BUILD)/$$level/pnr && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	    DEF=results/asap7/$$level/base/6_final.def IMAGE=layout_final.png \
	    $(OPENROAD_VIEWER) -exit -no_splash -gui $(CURDIR)/flow/scripts/layout_image.tcl > layout_final.log 2>&1) || exit 1; \
	  convert $(PNR_BUILD)/$$level/pnr/layout_final.png -resize 480x480 doc/layout_$${level#rfu_}.png || exit 1; \
	done
	cp $(PNR_BUILD)/rfu_top/pnr/layout.png doc/layout_top.png

# Picture of the 1.1 GHz grade's routed top with its partitions, after make
# grade-layouts
GRADE_TOP_DEF := $(GRADE_HOME)/rfu_top/pnr/results/asap7/rfu_top/spare_cells/final.def
.PHONY: grade-image
grade-image:
	test -s $(GRADE_TOP_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(GRADE_TOP_DEF) IMAGE=$(GRADE_HOME)/layout_top.png \
	  PARTITION_LEFS="$(foreach level,rfu_frontend rfu_bank,$(abspath $(GRADE_HOME))/eco/spare_cells/$(level)/views/$(level).lef)" \
	  $(OPENROAD_VIEWER) -exit -no_splash -gui flow/rfu_top/layout_image.tcl > $(GRADE_HOME)/layout_top.log 2>&1
	convert $(GRADE_HOME)/layout_top.png -resize 480x480 doc/layout_top_1100mhz.png

# Pictures of release 1.5: the routed top of the 1.0 GHz part, and its bank
# with each SRAM clock pin's gate, buffer and gated nets highlighted, over the
# die and over the first pair of register files
GATING_PART_HOME := build/part_sram_gating
GATING_TOP_DEF := $(GATING_PART_HOME)/rfu_top/pnr/results/asap7/rfu_top/spare_cells/final.def
GATING_BANK_DEF := $(GATING_PART_HOME)/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.def
.PHONY: sram-gating-images
sram-gating-images: part-sram_gating-layouts
	mkdir -p $(GATING_PART_HOME)/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(GATING_TOP_DEF) IMAGE=$(GATING_PART_HOME)/images/top.png \
	  PARTITION_LEFS="$(foreach level,rfu_frontend rfu_bank,$(abspath $(GATING_PART_HOME))/eco/spare_cells/$(level)/views/$(level).lef)" \
	  $(OPENROAD_VIEWER) -exit -no_splash -gui flow/rfu_top/layout_image.tcl > $(GATING_PART_HOME)/images/top.log 2>&1
	for view in die pins; do \
	  case $$view in die) area="";; pins) area="36 58 66 73";; esac; \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(GATING_BANK_DEF) IMAGE=$(GATING_PART_HOME)/images/bank_$$view.png \
	    AREA="$$area" $(OPENROAD_VIEWER) -exit -no_splash -gui eco/sram_gating/gate_image.tcl \
	    > $(GATING_PART_HOME)/images/bank_$$view.log 2>&1 || exit 1; \
	  grep -qx "gates highlighted: 9" $(GATING_PART_HOME)/images/bank_$$view.log || exit 1; \
	done
	convert $(GATING_PART_HOME)/images/top.png -resize 480x480 doc/layout_top_sram_gating.png
	convert $(GATING_PART_HOME)/images/bank_die.png -resize 640x640 -colors 64 doc/layout_bank_sram_gating.png
	convert $(GATING_PART_HOME)/images/bank_pins.png -resize 640x640 -colors 64 doc/layout_bank_sram_gating_pins.png

# Pictures of release 1.6: the routed top of the 1.0 GHz part with its
# partitions, and the lower end of its south channel with the clock pin row
RECOVERY_PART_HOME := build/part_hold_recovery
RECOVERY_TOP_DEF := $(RECOVERY_PART_HOME)/rfu_top/pnr/results/asap7/rfu_top/spare_cells/final.def
.PHONY: hold-recovery-image
hold-recovery-image: part-hold_recovery-layouts
	mkdir -p $(RECOVERY_PART_HOME)/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(RECOVERY_TOP_DEF) IMAGE=$(RECOVERY_PART_HOME)/images/top.png \
	  PARTITION_LEFS="$(foreach level,rfu_frontend rfu_bank,$(abspath $(RECOVERY_PART_HOME))/eco/spare_cells/$(level)/views/$(level).lef)" \
	  $(OPENROAD_VIEWER) -exit -no_splash -gui flow/rfu_top/layout_image.tcl > $(RECOVERY_PART_HOME)/images/top.log 2>&1
	convert $(RECOVERY_PART_HOME)/images/top.png -resize 480x480 doc/layout_top_hold_recovery.png
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(RECOVERY_TOP_DEF) IMAGE=doc/layout_top_clock_pin.png \
	  PARTITION_LEFS="$(foreach level,rfu_frontend rfu_bank,$(abspath $(RECOVERY_PART_HOME))/eco/spare_cells/$(level)/views/$(level).lef)" \
	  $(OPENROAD_VIEWER) -exit -no_splash -gui flow/scripts/clock_pin_image.tcl > $(RECOVERY_PART_HOME)/images/clock_pin.log 2>&1

# Placed cells of each level and of the whole unit, from the sign-off runs'
# DEFs of the release
.PHONY: cell-counts
cell-counts:
	python3 flow/scripts/cell_counts.py $(foreach level,$(LEVELS),--level $(level)=build/signoff/$(filter $(level)%,$(signoff_configs_$(SIGNOFF_RELEASE)))/layout/final.def)

# ECO error_index, release 1.1. The patches in eco/error_index/ are applied
# to a copy of the released RTL, bench and model, and the patched model then
# writes every test case of the copy again. Only files whose content changed
# are replaced, so later stages see no new dates, and each make patches in a
# temporary folder of its own.
ECO := error_index
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/eco/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: eco-src
eco-src:
	@mkdir -p $(ECO_SRC)
	@copy=$$(mktemp -d $(ECO_BUILD)/src.XXXXXX) && mkdir -p $$copy/tests && \
	cp -r rtl tb model $$copy/ && cp -r tests/cases $$copy/tests/ && \
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $$copy < $$patch || exit 1; done && \
	rm -f $$copy/tests/cases/*.hex && \
	python3 -B $$copy/model/rfu_cases.py --out $$copy/tests/cases > /dev/null && \
	rsync -rc --delete $$copy/ $(ECO_SRC)/; status=$$?; rm -rf $$copy; exit $$status

# Function checks of the patched copy: bench at both levels, and coverage and
# mutants by the top's bench
.PHONY: eco-bench eco-coverage eco-mutants
eco-bench: eco-bench-rfu_bank eco-bench-rfu_top
eco-bench-%: eco-src
	signoff run signoff/$*_$(ECO).toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$*_$(ECO).bench
eco-coverage: eco-src
	signoff run signoff/rfu_top_$(ECO).toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/rfu_top_$(ECO).coverage
eco-mutants: eco-src
	signoff run signoff/rfu_top_$(ECO).toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/rfu_top_$(ECO).mutants

include tools/eco_sim.mk

# Error source, release 1.3: bit 29 (lookup) of the error index register. Its
# patches in eco/error_source/ go on after those of the error index, in a copy
# of its own, and the patched model then writes every test case of that copy
# again. Only files whose content changed are replaced, and each make patches
# in a temporary folder of its own, so that two makes cannot collide.
ERROR_SOURCE_DIR := eco/error_source
ERROR_SOURCE_BUILD := build/eco/error_source
ERROR_SOURCE_SRC := $(ERROR_SOURCE_BUILD)/src
ERROR_SOURCE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(ERROR_SOURCE_DIR)/*.patch))

.PHONY: error-source-src
error-source-src:
	@mkdir -p $(ERROR_SOURCE_SRC)
	@copy=$$(mktemp -d $(ERROR_SOURCE_BUILD)/src.XXXXXX) && mkdir -p $$copy/tests && \
	cp -r rtl tb model $$copy/ && cp -r tests/cases $$copy/tests/ && \
	for patch in $(ERROR_SOURCE_PATCHES); do patch -s -p1 -d $$copy < $$patch || exit 1; done && \
	rm -f $$copy/tests/cases/*.hex && \
	python3 -B $$copy/model/rfu_cases.py --out $$copy/tests/cases > /dev/null && \
	rsync -rc --delete $$copy/ $(ERROR_SOURCE_SRC)/; status=$$?; rm -rf $$copy; exit $$status

# Function checks of the copy: bench at both levels, and coverage and mutants
# by the top's bench. The bank's configuration lists the bank-port runs as
# extra benches, which its bench check leaves to coverage and mutants, so
# error-source-bank runs them in the simulator as well.
.PHONY: error-source-bench error-source-coverage error-source-mutants
error-source-bench: error-source-bench-rfu_bank error-source-bench-rfu_top
error-source-bench-%: error-source-src
	signoff run signoff/$*_error_source.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$*_error_source.bench
error-source-coverage: error-source-src
	signoff run signoff/rfu_top_error_source.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/rfu_top_error_source.coverage
error-source-mutants: error-source-src
	signoff run signoff/rfu_top_error_source.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/rfu_top_error_source.mutants

include tools/error_source_sim.mk

# SRAM clock gating, release 1.5: every SRAM clock pin behind a gate of its
# own, opened by its macro's enable. The patch in eco/sram_gating/ goes on
# after those of the error index and the error source, in a copy of its own.
# It changes no bench, case or model, so the cases are written again only to
# keep the copy whole.
SRAM_GATING_BUILD := build/eco/sram_gating
SRAM_GATING_SRC := $(SRAM_GATING_BUILD)/src
SRAM_GATING_PATCHES := $(ERROR_SOURCE_PATCHES) $(sort $(wildcard eco/sram_gating/*.patch))

.PHONY: sram-gating-src
sram-gating-src:
	@mkdir -p $(SRAM_GATING_SRC)
	@copy=$$(mktemp -d $(SRAM_GATING_BUILD)/src.XXXXXX) && mkdir -p $$copy/tests && \
	cp -r rtl tb model $$copy/ && cp -r tests/cases $$copy/tests/ && \
	for patch in $(SRAM_GATING_PATCHES); do patch -s -p1 -d $$copy < $$patch || exit 1; done && \
	rm -f $$copy/tests/cases/*.hex && \
	python3 -B $$copy/model/rfu_cases.py --out $$copy/tests/cases > /dev/null && \
	rsync -rc --delete $$copy/ $(SRAM_GATING_SRC)/; status=$$?; rm -rf $$copy; exit $$status

# Design and bench checks of the copy at the bank and the top, with the
# wrappers' assertions live, as in make sram-gating-sim
.PHONY: sram-gating-bench
sram-gating-bench: sram-gating-bench-rfu_bank sram-gating-bench-rfu_top
sram-gating-bench-%: sram-gating-src error-source-src
	signoff run signoff/$*_sram_gating.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$*_sram_gating.bench

include tools/sram_gating_sim.mk
