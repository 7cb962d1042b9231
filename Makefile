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
ci: toolset bench coverage mutants synth check-floorplan equiv-placed-rfu_bank early

# Whole sign-off of every level from synthesis: layouts, views, typical views
# and the merged GDS first, then the partitions' runs, the top's run (which
# reads the partitions' reports) and the own checks. SIGNOFF_ARGS = --record
# writes the figures to runs/signoff.csv.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_ARGS ?=
signoff_inputs := toolset synth pnr-rfu_bank-views pnr-rfu_frontend-views \
  pnr-rfu_top-typical-views pnr-rfu_top-final $(PNR_BUILD)/rfu_top/pnr/final.def

.PHONY: signoff-inputs
signoff-inputs: $(signoff_inputs)

signoff: signoff-inputs
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	for level in $(LEVELS); do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1 || status=1; \
	for level in $(LEVELS); do echo "$$level: $$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log)"; done; \
	echo "own checks: $$(tail -n 1 $(SIGNOFF_LOGS)/own-checks.log)"; \
	exit $$status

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

# Placed cells of each level and of the whole unit, from the sign-off runs' DEFs
.PHONY: cell-counts
cell-counts:
	python3 flow/scripts/cell_counts.py $(foreach level,$(LEVELS),--level $(level)=build/signoff/$(level)/layout/final.def)
