# Synthesis and equivalence of the three levels, included by the Makefile at
# the project's root and run from there.

SYNTH_LEVELS := rfu_bank rfu_frontend rfu_top

# Part: empty for the 1.0 GHz part of releases 1.0 to 1.3, 1100mhz for the
# 1.1 GHz grade (release 1.4), sram_gating and 1100mhz_sram_gating for the two
# parts of release 1.5, hold_recovery and 1100mhz_hold_recovery for those of
# release 1.6. A part has its own design descriptions and layout settings
# (NAME_PART), builds into a folder of its own, and takes its sources from the
# copy of its release. The grade's parts of 1.4 and 1.5 share the grade's
# constraints, and each part of 1.6 has its own.
GRADE ?=
grade_suffix := $(if $(GRADE),_$(GRADE))
sdc_suffix := $(if $(filter 1100mhz 1100mhz_sram_gating,$(GRADE)),_1100mhz,$(grade_suffix))
GRADE_BUILD := build$(if $(GRADE),/$(if $(filter 1100mhz,$(GRADE)),grade,part)_$(GRADE))
grade_sources := $(if $(or $(findstring sram_gating,$(GRADE)),$(findstring hold_recovery,$(GRADE))),sram-gating-src,$(if $(GRADE),error-source-src))
SYNTH_THREADS ?= 4
EQCHECK_WALL_S ?= 1800

# Libraries at SS. RVT comes first, because the first library sets the units
# and the flops are taken from it, then LVT logic without its flops, then the
# SRAM macros (in ns and pF). SLVT is left out while timing allows.
FLOW_HOME ?= /opt/orfs/flow
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := \
  $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)) \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)) \
  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(ASAP7_NLDM)/$(macro).lib)

# A placed netlist may also hold SLVT cells and flops of other Vt and size
EQCHECK_LIBS := $(SYNTH_LIBS) \
  $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib*) \
  $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*))

# The top sees its partitions as hardened blocks
SYNTH_BLACKBOXES_rfu_bank :=
SYNTH_BLACKBOXES_rfu_frontend :=
SYNTH_BLACKBOXES_rfu_top := rfu_bank rfu_frontend

# RTL of a level: the files of its design description, without the macro models
design_files = $(shell python3 -c 'import json; d = json.load(open("designs/$(1)$(grade_suffix).json")); \
  print(" ".join(f for f in d["files"] if "rtl/models/" not in f))')

# A rule reruns when the content of its inputs changes. Each stamp holds the
# hashes of the inputs and is rewritten only when they differ.
define update_stamp
mkdir -p $(dir $(1)) && { $(2); } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth equiv $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-,$(SYNTH_LEVELS)) synth-force
synth: $(addprefix synth-,$(SYNTH_LEVELS))
equiv: $(addprefix equiv-,$(SYNTH_LEVELS))
synth-force:

define synth_level
synth-$(1): $(GRADE_BUILD)/$(1)/synth/$(1).v

$(GRADE_BUILD)/$(1)/synth/inputs.sha256: synth-force $(grade_sources)
	@$$(call update_stamp,$$@,files="$$(call design_files,$(1))" && test -n "$$$$files" && \
	  ls $(SYNTH_LIBS) > /dev/null && sha256sum $$$$files constraints/$(1)$(sdc_suffix).flow.sdc tools/synth.tcl tools/synth.mk && \
	  echo $(SYNTH_LIBS) $(SYNTH_BLACKBOXES_$(1)) && gatesyn --version)

$(GRADE_BUILD)/$(1)/synth/$(1).v: $(GRADE_BUILD)/$(1)/synth/inputs.sha256
	rm -rf $(GRADE_BUILD)/$(1)/synth/stages $$@
	SYNTH_TOP=$(1) SYNTH_OUT=$(GRADE_BUILD)/$(1)/synth SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_SDC=constraints/$(1)$(sdc_suffix).flow.sdc SYNTH_FILES="$$(call design_files,$(1))" \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl > $(GRADE_BUILD)/$(1)/synth/synth.log 2>&1 || \
	  { tail -20 $(GRADE_BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|worst slack" $(GRADE_BUILD)/$(1)/synth/synth.log $(GRADE_BUILD)/$(1)/synth/results.txt

# Equivalence of a level's netlist (by default the synthesized one) with its
# RTL, in functional mode: scan_en held at 0 and the scan outputs left out.
EQUIV_NETLIST_$(1) ?= $(GRADE_BUILD)/$(1)/synth/$(1).v
EQUIV_HINTS_$(1) ?= $(GRADE_BUILD)/$(1)/synth/stages

equiv-$(1): $(GRADE_BUILD)/eqcheck/$(1)/pass
eqcheck-$(1): equiv-$(1)

$(GRADE_BUILD)/eqcheck/$(1)/inputs.sha256: synth-force $$(EQUIV_NETLIST_$(1))
	@$$(call update_stamp,$$@,files="$$(call design_files,$(1))" && test -n "$$$$files" && \
	  sha256sum $$$$files $$(EQUIV_NETLIST_$(1)) tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py && \
	  echo $(EQCHECK_LIBS) $(SYNTH_BLACKBOXES_$(1)) $(EQCHECK_WALL_S) && eqcheck --version)

$(GRADE_BUILD)/eqcheck/$(1)/pass: $(GRADE_BUILD)/eqcheck/$(1)/inputs.sha256
	rm -rf $(GRADE_BUILD)/eqcheck/$(1)/in $(GRADE_BUILD)/eqcheck/$(1)/pass
	mkdir -p $(GRADE_BUILD)/eqcheck/$(1)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) \
	  --remove-port scan_out --findings $(GRADE_BUILD)/eqcheck/$(1)/in/ref.findings \
	  -o $(GRADE_BUILD)/eqcheck/$(1)/in/ref.v $$(call design_files,$(1)) > $(GRADE_BUILD)/eqcheck/$(1)/ref.log 2>&1
	python3 tools/eqcheck/drop_ports.py $$(EQUIV_NETLIST_$(1)) $(GRADE_BUILD)/eqcheck/$(1)/in/$(1).v scan_out
	if [ -d "$$(EQUIV_HINTS_$(1))" ]; then cp -r $$(EQUIV_HINTS_$(1)) $(GRADE_BUILD)/eqcheck/$(1)/in/stages; fi
	sed -e 's|@TOP@|$(1)|g' -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	  -e "s|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	  -e "s|@HINTS@|$$$$(test -d $(GRADE_BUILD)/eqcheck/$(1)/in/stages && echo "'in/stages'")|" \
	  tools/eqcheck/job.yaml.in > $(GRADE_BUILD)/eqcheck/$(1)/job.yaml
	cd $$$$(realpath $(GRADE_BUILD)/eqcheck/$(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep "Verdict" eqcheck.out; exit $$$$status
	touch $$@
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
