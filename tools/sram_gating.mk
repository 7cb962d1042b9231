# Release 1.5 on gatesyn and laypnr: both parts laid out again from the SRAM
# gating copy. A make of its own, with GRADE set to the part, builds every
# level into the part's folder, as for the 1.1 GHz grade: synthesis, the
# partitions' layouts, their spare cells and views, then the top's layout and
# spare cells. Pins and outlines are held to release 1.3's, whose layouts are
# built first.

GATING_PARTS := sram_gating 1100mhz_sram_gating
part_make = $(MAKE) --no-print-directory GRADE=$(1)
part_home = build/$(if $(filter 1100mhz,$(1)),grade,part)_$(1)

define gating_part_rules
.PHONY: part-$(1)-synth part-$(1)-partitions part-$(1)-top part-$(1)-layouts part-$(1)-check-floorplan \
  part-$(1)-early part-$(1)-check-partitions part-$(1)-equiv

part-$(1)-synth: sram-gating-src
	$$(call part_make,$(1)) synth

part-$(1)-partitions: part-$(1)-synth error-source-views spare-views-rfu_frontend
	$$(call part_make,$(1)) spare-views
part-$(1)-top: part-$(1)-partitions error-source-top
	$$(call part_make,$(1)) spare-layout-rfu_top
part-$(1)-layouts: part-$(1)-top

# The part's bank through global placement: the floorplan and scan targets,
# and sign-off's early run on the placed DEF
part-$(1)-check-floorplan: part-$(1)-synth
	$$(call part_make,$(1)) pnr-rfu_bank-check
part-$(1)-early: part-$(1)-check-floorplan
	signoff run signoff/rfu_bank_$(1).toml --early $(call part_home,$(1))/rfu_bank/placed.def \
	  -j $(SIGNOFF_JOBS) --out build/signoff/rfu_bank_$(1).early

part-$(1)-check-partitions: part-$(1)-synth
	$$(call part_make,$(1)) pnr-rfu_bank-check pnr-rfu_frontend-check

part-$(1)-equiv: part-$(1)-synth
	$$(call part_make,$(1)) equiv
endef

$(foreach part,$(GATING_PARTS),$(eval $(call gating_part_rules,$(part))))

.PHONY: sram-gating-layouts
sram-gating-layouts: $(addprefix part-,$(addsuffix -layouts,$(GATING_PARTS)))

# Equivalence of each part's synthesized partitions with the 1.3 copy, whose
# SRAMs take clk. In a copy of the candidate each SRAM clock pin goes back to
# its gate's clock, and the SRAM's enable pin takes the gate's enable
# (tools/eqcheck/ungate_macros.py). The proof then compares every register
# and every macro pin, and shows that each gate opens on exactly the enable of
# the ungated SRAM. The gates' pulses are left to timing and to the wrappers'
# assertions.
GATING_EQUIV_LEVELS := rfu_bank rfu_frontend
gating_equiv_dir = build/eqcheck_sram_gating/$(1)/$(2)
gating_reference_files = $(shell python3 -c 'import json; d = json.load(open("designs/$(1)_1100mhz.json")); \
  print(" ".join(f for f in d["files"] if "rtl/models/" not in f))')

define gating_equiv_rule
.PHONY: part-$(1)-equiv-1.3-$(2)
part-$(1)-equiv-1.3-$(2): part-$(1)-synth error-source-src
	rm -rf $(call gating_equiv_dir,$(1),$(2)) && mkdir -p $(call gating_equiv_dir,$(1),$(2))/in
	gatesyn ref --top $(2) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(call gating_equiv_dir,$(1),$(2))/in/ref.findings -o $(call gating_equiv_dir,$(1),$(2))/in/ref.v \
	  $$(call gating_reference_files,$(2)) > $(call gating_equiv_dir,$(1),$(2))/ref.log 2>&1
	python3 tools/eqcheck/drop_ports.py $(call part_home,$(1))/$(2)/synth/$(2).v $(call gating_equiv_dir,$(1),$(2))/gated.v scan_out
	python3 tools/eqcheck/ungate_macros.py $(call gating_equiv_dir,$(1),$(2))/gated.v $(call gating_equiv_dir,$(1),$(2))/in/$(2).v \
	  > $(call gating_equiv_dir,$(1),$(2))/ungate.log
	tail -n 1 $(call gating_equiv_dir,$(1),$(2))/ungate.log
	cp -r $(call part_home,$(1))/$(2)/synth/stages $(call gating_equiv_dir,$(1),$(2))/in/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	  -e "s|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)|" -e 's|,]|]|' -e "s|@HINTS@|'in/stages'|" \
	  tools/eqcheck/job.yaml.in > $(call gating_equiv_dir,$(1),$(2))/job.yaml
	cd $$$$(realpath $(call gating_equiv_dir,$(1),$(2))) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep "Verdict" eqcheck.out; exit $$$$status
endef

$(foreach part,$(GATING_PARTS),$(foreach level,$(GATING_EQUIV_LEVELS),$(eval $(call gating_equiv_rule,$(part),$(level)))))

.PHONY: sram-gating-equiv-1.3
sram-gating-equiv-1.3: $(foreach part,$(GATING_PARTS),$(foreach level,$(GATING_EQUIV_LEVELS),part-$(part)-equiv-1.3-$(level)))

# The same proof on the bank of the copy whose read gates miss the reads that
# meet a write-back (tests/cases/sram_gating_missed_access.patch), synthesized
# for the 1.0 GHz part: either the copy is refused before the proof (a gate
# that opens on another net than its SRAM's enable) or eqcheck must find the
# difference. The missed-access copy is refused.
GATING_MISSED := build/eco/sram_gating/missed_access_rtl
GATING_MISSED_EQUIV := build/eqcheck_sram_gating/missed_access
gating_missed_files = $(patsubst $(SRAM_GATING_SRC)/rtl/%,$(GATING_MISSED)/rtl/%,$(call design_files,rfu_bank_sram_gating))

.PHONY: sram-gating-equiv-bad
sram-gating-equiv-bad: sram-gating-src error-source-src
	rm -rf $(GATING_MISSED) $(GATING_MISSED_EQUIV) && mkdir -p $(GATING_MISSED) $(GATING_MISSED_EQUIV)/in $(GATING_MISSED_EQUIV)/synth
	cp -r $(SRAM_GATING_SRC)/rtl $(GATING_MISSED)/
	patch -s -p1 -d $(GATING_MISSED) < tests/cases/sram_gating_missed_access.patch
	SYNTH_TOP=rfu_bank SYNTH_OUT=$(GATING_MISSED_EQUIV)/synth SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_SDC=constraints/rfu_bank_sram_gating.flow.sdc SYNTH_FILES="$(gating_missed_files)" \
	  SYNTH_BLACKBOXES= SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl > $(GATING_MISSED_EQUIV)/synth/synth.log 2>&1
	gatesyn ref --top rfu_bank $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(GATING_MISSED_EQUIV)/in/ref.findings -o $(GATING_MISSED_EQUIV)/in/ref.v \
	  $(call gating_reference_files,rfu_bank) > $(GATING_MISSED_EQUIV)/ref.log 2>&1
	python3 tools/eqcheck/drop_ports.py $(GATING_MISSED_EQUIV)/synth/rfu_bank.v $(GATING_MISSED_EQUIV)/gated.v scan_out
	@if ! python3 tools/eqcheck/ungate_macros.py $(GATING_MISSED_EQUIV)/gated.v $(GATING_MISSED_EQUIV)/in/rfu_bank.v \
	  > $(GATING_MISSED_EQUIV)/ungate.log 2>&1; then \
	  tail -n 1 $(GATING_MISSED_EQUIV)/ungate.log; \
	  echo "sram-gating-equiv-bad: PASS (the copy is refused before the proof)"; exit 0; \
	fi; \
	cp -r $(GATING_MISSED_EQUIV)/synth/stages $(GATING_MISSED_EQUIV)/in/stages && \
	sed -e 's|@TOP@|rfu_bank|g' -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	  -e "s|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)|" -e 's|,]|]|' -e "s|@HINTS@|'in/stages'|" \
	  tools/eqcheck/job.yaml.in > $(GATING_MISSED_EQUIV)/job.yaml || exit 1; \
	cd $$(realpath $(GATING_MISSED_EQUIV)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep "Verdict\|Found difference" eqcheck.out | head -3; \
	if [ $$status -eq 1 ]; then echo "sram-gating-equiv-bad: PASS"; \
	else echo "sram-gating-equiv-bad: FAIL (exit $$status, where a difference was expected)"; exit 1; fi

# Each part's top LEF for the chip, as the hand-off writes it, against
# release 1.3's: outline and pins must be equal
GATING_TOP_LEF_13 := build/eco/error_source/rfu_top/views/rfu_top.lef
.PHONY: sram-gating-top-lef
sram-gating-top-lef:
	$(MAKE) --no-print-directory pnr-rfu_top-views-error_source
	@failed=""; \
	for part in $(GATING_PARTS); do \
	  $(MAKE) --no-print-directory GRADE=$$part pnr-rfu_top-views-spare_cells > build/top_lef_$$part.log 2>&1 || exit 1; \
	  lef=build/part_$$part/eco/spare_cells/rfu_top/views/rfu_top.lef; \
	  python3 eco/error_index/compare_lef.py $(GATING_TOP_LEF_13) $$lef > build/top_lef_$$part.compare 2>&1 || failed="$$failed $$part"; \
	  echo "$$part: $$(tail -n 1 build/top_lef_$$part.compare)"; \
	done; \
	if [ -n "$$failed" ]; then echo "sram-gating-top-lef: FAIL ($${failed# })"; exit 1; fi; \
	echo "sram-gating-top-lef: PASS"

# Function checks of release 1.5 for make signoff: every run of the copy in
# the simulator with the assertions live, the wrappers' own bench with its
# two bad copies, the assertions and the proof seen
# failing on the copy that misses accesses, the proofs against the 1.3 copy,
# and the gate check on bad copies of each part's netlists
.PHONY: sram-gating-release-checks
sram-gating-release-checks:
	@failed=""; \
	for target in sram-gating-sim sram-gating-assert-check sram-gating-hand-mutants sram-gating-equiv-1.3 sram-gating-equiv-bad sram-gating-top-lef; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for release in 1.5 1.5-1100mhz; do \
	  $(MAKE) --no-print-directory -f tools/checks.mk OWN_RELEASE=$$release sram-gates-bad || failed="$$failed sram-gates-bad-$$release"; \
	done; \
	if [ -n "$$failed" ]; then echo "sram-gating-release-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "sram-gating-release-checks: PASS"
