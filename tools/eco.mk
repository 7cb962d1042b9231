# ECO error_index on gatesyn and laypnr: synthesis of the patched bank and of
# the patch logic, the ECO stage on the bank's final 1.0 database, and the
# finish, GDS and views of the changed bank through the ORFS steps.

ECO_NAME := error_index
ECO_HOME := build/eco/$(ECO_NAME)
ECO_COPY := $(ECO_HOME)/src
ECO_BANK_SYNTH := $(ECO_HOME)/rfu_bank/synth
ECO_PATCH_SYNTH := $(ECO_HOME)/patch

# RTL of the patched copy, without the macro models
eco_design_files = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); \
  print(" ".join(f for f in d["files"] if "/rtl/models/" not in f))')

.PHONY: eco-synth eco-patch-synth
eco-synth: $(ECO_BANK_SYNTH)/rfu_bank.v
eco-patch-synth: $(ECO_PATCH_SYNTH)/rfu_bank_error_index_patch.v

# Patched bank: the reference of equivalence and the names of the new registers
$(ECO_BANK_SYNTH)/inputs.sha256: synth-force eco-src
	@$(call update_stamp,$@,files="$(call eco_design_files,rfu_bank_error_index)" && test -n "$$files" && \
	  ls $(SYNTH_LIBS) > /dev/null && sha256sum $$files constraints/rfu_bank.flow.sdc tools/synth.tcl tools/synth.mk && \
	  echo $(SYNTH_LIBS) && gatesyn --version)

$(ECO_BANK_SYNTH)/rfu_bank.v: $(ECO_BANK_SYNTH)/inputs.sha256
	rm -rf $(ECO_BANK_SYNTH)/stages $@
	SYNTH_TOP=rfu_bank SYNTH_OUT=$(ECO_BANK_SYNTH) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_SDC=constraints/rfu_bank.flow.sdc SYNTH_FILES="$(call eco_design_files,rfu_bank_error_index)" \
	  SYNTH_BLACKBOXES="" SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl > $(ECO_BANK_SYNTH)/synth.log 2>&1 || \
	  { tail -20 $(ECO_BANK_SYNTH)/synth.log; exit 1; }
	grep -h "FLOW-040\|worst slack" $(ECO_BANK_SYNTH)/synth.log $(ECO_BANK_SYNTH)/results.txt

# Patch logic, with the same libraries, cells and register policy
ECO_PATCH_FILES = $(ECO_COPY)/rtl/rfu_pkg.sv eco/$(ECO_NAME)/bank_patch.sv

$(ECO_PATCH_SYNTH)/inputs.sha256: synth-force eco-src
	@$(call update_stamp,$@,sha256sum $(ECO_PATCH_FILES) eco/$(ECO_NAME)/bank_patch.sdc tools/synth.tcl tools/eco.mk && \
	  echo $(SYNTH_LIBS) && gatesyn --version)

$(ECO_PATCH_SYNTH)/rfu_bank_error_index_patch.v: $(ECO_PATCH_SYNTH)/inputs.sha256
	rm -rf $(ECO_PATCH_SYNTH)/stages $@
	SYNTH_TOP=rfu_bank_error_index_patch SYNTH_OUT=$(ECO_PATCH_SYNTH) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_SDC=eco/$(ECO_NAME)/bank_patch.sdc SYNTH_FILES="$(ECO_PATCH_FILES)" \
	  SYNTH_BLACKBOXES="" SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl > $(ECO_PATCH_SYNTH)/synth.log 2>&1 || \
	  { tail -20 $(ECO_PATCH_SYNTH)/synth.log; exit 1; }
	grep -h "worst slack" $(ECO_PATCH_SYNTH)/results.txt

# ECO stage: the bank's final 1.0 database and SDC are copied into the ORFS
# variant error_index of the bank, the ECO script writes its 5_route.odb, and
# the stock finish and GDS steps run on it. A stamp of the inputs' content
# decides a rerun.
ECO_VARIANT_RESULTS := $(call pnr_work,rfu_bank)/results/asap7/rfu_bank/$(ECO_NAME)
ECO_START := $(call pnr_results,rfu_bank)
ECO_STAMP := $(call pnr_work,rfu_bank)/stamps/eco_$(ECO_NAME).sha256
eco_orfs = $(call pnr_orfs,rfu_bank) FLOW_VARIANT=$(ECO_NAME)
ECO_INPUTS = $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(ECO_PATCH_SYNTH)/rfu_bank_error_index_patch.v \
  $(ECO_BANK_SYNTH)/rfu_bank.v eco/$(ECO_NAME)/bank_eco.tcl flow/rfu_bank/config.mk tools/eco.mk tools/pnr.mk

.PHONY: eco-layout
eco-layout: pnr-rfu_bank-final $(ECO_PATCH_SYNTH)/rfu_bank_error_index_patch.v $(ECO_BANK_SYNTH)/rfu_bank.v
	@mkdir -p $(call pnr_work,rfu_bank)/stamps
	@hash=$$(cat $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_VARIANT_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(ECO_STAMP) 2>/dev/null)" ]; then \
	  echo "rfu_bank $(ECO_NAME): inputs unchanged"; \
	else \
	  rm -rf $(ECO_STAMP) $(ECO_VARIANT_RESULTS) && mkdir -p $(ECO_VARIANT_RESULTS) && \
	  cp $(ECO_START)/6_final.odb $(ECO_VARIANT_RESULTS)/6_eco_start.odb && \
	  cp $(ECO_START)/6_final.sdc $(ECO_VARIANT_RESULTS)/6_eco_start.sdc && \
	  $(eco_orfs) run RUN_SCRIPT=$(abspath eco/$(ECO_NAME)/bank_eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	    ECO_PATCH_NETLIST=$(abspath $(ECO_PATCH_SYNTH)/rfu_bank_error_index_patch.v) \
	    ECO_BANK_NETLIST=$(abspath $(ECO_BANK_SYNTH)/rfu_bank.v) > /dev/null && \
	  $(eco_orfs) do-finish do-gds > $(call pnr_work,rfu_bank)/eco_$(ECO_NAME)_finish.log 2>&1 && \
	  echo $$hash > $(ECO_STAMP); \
	fi
	@test -f $(ECO_STAMP)

# Views of the changed bank, one corner a session, from the final SDC without
# set_driving_cell, as for release 1.0 (pnr-rfu_bank-views). They and the top's
# merged GDS are written again only when the content of their inputs changes,
# since the GDS carries its date and a later make handoff must find the files
# that sign-off read.
ECO_BANK_VIEWS := $(ECO_HOME)/rfu_bank/views
ECO_VIEWS_STAMP := $(call pnr_work,rfu_bank)/stamps/eco_$(ECO_NAME)_views.sha256
ECO_VIEWS_INPUTS = $(addprefix $(ECO_VARIANT_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef) \
  flow/rfu_top/typical_views.tcl eco/$(ECO_NAME)/compare_lef.py tools/eco.mk tools/pnr.mk

.PHONY: eco-views eco-views-build
eco-views: eco-layout
	@hash=$$(cat $(ECO_VIEWS_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_HOME)/rfu_top/views/rfu_bank_typical.lib ] && [ "$$hash" = "$$(cat $(ECO_VIEWS_STAMP) 2>/dev/null)" ]; then \
	  echo "rfu_bank $(ECO_NAME) views: inputs unchanged"; \
	else \
	  rm -f $(ECO_VIEWS_STAMP) && $(MAKE) --no-print-directory eco-views-build && echo $$hash > $(ECO_VIEWS_STAMP); \
	fi
	@test -f $(ECO_VIEWS_STAMP)

eco-views-build:
	mkdir -p $(ECO_BANK_VIEWS)
	cp $(ECO_VARIANT_RESULTS)/6_final.odb $(ECO_VARIANT_RESULTS)/6_views.odb
	sed -e '/^set_driving_cell/{:join' -e '/\\$$/{N;b join' -e '}' -e 'd' -e '}' \
	  $(ECO_VARIANT_RESULTS)/6_final.sdc > $(ECO_VARIANT_RESULTS)/6_views.sdc
	! grep -q set_driving_cell $(ECO_VARIANT_RESULTS)/6_views.sdc
	cp $(ECO_VARIANT_RESULTS)/6_final.spef $(ECO_VARIANT_RESULTS)/6_views.spef
	$(eco_orfs) CORNERS=slow ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_bank)/eco_views_slow.log 2>&1
	$(eco_orfs) CORNERS=fast ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_bank)/eco_views_fast.log 2>&1
	cp $(ECO_VARIANT_RESULTS)/rfu_bank_slow.lib $(ECO_VARIANT_RESULTS)/rfu_bank_fast.lib \
	  $(ECO_VARIANT_RESULTS)/rfu_bank.lef $(ECO_BANK_VIEWS)/
	mkdir -p $(ECO_HOME)/rfu_top/views
	LEVEL=rfu_bank PARTITION_RESULTS=$(abspath $(ECO_VARIANT_RESULTS)) PARTITION_MACROS="$(pnr_macros_rfu_bank)" \
	  VIEW=$(ECO_HOME)/rfu_top/views/rfu_bank_typical.lib FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_EXE) -exit -no_init flow/rfu_top/typical_views.tcl > $(ECO_HOME)/rfu_top/views/rfu_bank_typical.log 2>&1
	test -s $(ECO_HOME)/rfu_top/views/rfu_bank_typical.lib
	python3 eco/$(ECO_NAME)/compare_lef.py $(PNR_BUILD)/rfu_bank/views/rfu_bank.lef $(ECO_BANK_VIEWS)/rfu_bank.lef

# The top of release 1.1 is the 1.0 top with the changed bank: its database is
# copied into the variant error_index and its GDS merged again with the
# front end's and the changed bank's
ECO_TOP_RESULTS := $(call pnr_work,rfu_top)/results/asap7/rfu_top/$(ECO_NAME)
ECO_TOP_GDS := $(ECO_HOME)/rfu_top/6_final.gds

ECO_TOP_STAMP := $(call pnr_work,rfu_top)/stamps/eco_$(ECO_NAME)_top.sha256
ECO_TOP_INPUTS = $(addprefix $(call pnr_results,rfu_top)/,6_final.odb 6_final.def 6_final.v 6_final.sdc) \
  $(PNR_BUILD)/rfu_top/pnr/final.def $(call pnr_results,rfu_frontend)/6_final.gds $(ECO_VARIANT_RESULTS)/6_final.gds \
  $(addprefix $(ECO_BANK_VIEWS)/,rfu_bank.lef rfu_bank_slow.lib rfu_bank_fast.lib) flow/rfu_top/config.mk tools/eco.mk tools/pnr.mk

.PHONY: eco-top eco-top-build
eco-top: eco-views pnr-rfu_top-final $(PNR_BUILD)/rfu_top/pnr/final.def
	@mkdir -p $(call pnr_work,rfu_top)/stamps
	@hash=$$(cat $(ECO_TOP_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_TOP_GDS) ] && [ "$$hash" = "$$(cat $(ECO_TOP_STAMP) 2>/dev/null)" ]; then \
	  echo "rfu_top $(ECO_NAME): inputs unchanged"; \
	else \
	  rm -f $(ECO_TOP_STAMP) && $(MAKE) --no-print-directory eco-top-build && echo $$hash > $(ECO_TOP_STAMP); \
	fi
	@test -f $(ECO_TOP_STAMP)

eco-top-build:
	rm -rf $(ECO_TOP_RESULTS) && mkdir -p $(ECO_TOP_RESULTS) $(call pnr_work,rfu_top)/logs/asap7/rfu_top/$(ECO_NAME)
	cp $(call pnr_results,rfu_top)/6_final.odb $(call pnr_results,rfu_top)/6_final.def \
	  $(call pnr_results,rfu_top)/6_final.v $(call pnr_results,rfu_top)/6_final.sdc $(ECO_TOP_RESULTS)/
	cp $(PNR_BUILD)/rfu_top/pnr/final.def $(ECO_HOME)/rfu_top/final.def
	$(call pnr_orfs,rfu_top) FLOW_VARIANT=$(ECO_NAME) BANK_VIEWS=$(abspath $(ECO_BANK_VIEWS)) \
	  ADDITIONAL_GDS="$(call pnr_results,rfu_frontend)/6_final.gds $(abspath $(ECO_VARIANT_RESULTS))/6_final.gds" \
	  do-gds > $(ECO_HOME)/rfu_top/gds.log 2>&1
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_GDS)

# Slack of the changed endpoints, before (variant base) and after the ECO,
# from the flow's final parasitics with both corners loaded
.PHONY: eco-report
eco-report: eco-layout
	for variant in base $(ECO_NAME); do \
	  $(call pnr_orfs,rfu_bank) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(abspath eco/$(ECO_NAME)/changed_paths.tcl) \
	    RUN_LOG_NAME_STEM=changed_paths > /dev/null 2>&1 || exit 1; \
	  grep "ps" $(call pnr_work,rfu_bank)/logs/asap7/rfu_bank/$$variant/changed_paths.log > $(ECO_HOME)/changed_paths.$$variant.txt; \
	done
	paste -d'|' $(ECO_HOME)/changed_paths.base.txt $(ECO_HOME)/changed_paths.$(ECO_NAME).txt
