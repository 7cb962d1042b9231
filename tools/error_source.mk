# Error source ECO of release 1.3 on gatesyn and laypnr: synthesis of the
# patched bank, the metal-only stage on the bank's final release 1.2
# database, the finish and GDS steps of ORFS after it, the bank's views, and
# the top's GDS merged again with the changed bank.

PYTHON_EXE ?= python3
SOURCE_NAME := error_source
SOURCE_HOME := build/eco/$(SOURCE_NAME)
SOURCE_BANK_SYNTH := $(SOURCE_HOME)/rfu_bank/synth

# Patched bank: the reference of equivalence
$(SOURCE_BANK_SYNTH)/inputs.sha256: synth-force error-source-src
	@$(call update_stamp,$@,files="$(call eco_design_files,rfu_bank_$(SOURCE_NAME))" && test -n "$$files" && \
	  ls $(SYNTH_LIBS) > /dev/null && sha256sum $$files constraints/rfu_bank.flow.sdc tools/synth.tcl tools/synth.mk && \
	  echo $(SYNTH_LIBS) && gatesyn --version)

$(SOURCE_BANK_SYNTH)/rfu_bank.v: $(SOURCE_BANK_SYNTH)/inputs.sha256
	rm -rf $(SOURCE_BANK_SYNTH)/stages $@
	SYNTH_TOP=rfu_bank SYNTH_OUT=$(SOURCE_BANK_SYNTH) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_SDC=constraints/rfu_bank.flow.sdc SYNTH_FILES="$(call eco_design_files,rfu_bank_$(SOURCE_NAME))" \
	  SYNTH_BLACKBOXES="" SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl > $(SOURCE_BANK_SYNTH)/synth.log 2>&1 || \
	  { tail -20 $(SOURCE_BANK_SYNTH)/synth.log; exit 1; }
	grep -h "FLOW-040\|worst slack" $(SOURCE_BANK_SYNTH)/synth.log $(SOURCE_BANK_SYNTH)/results.txt

.PHONY: error-source-synth
error-source-synth: $(SOURCE_BANK_SYNTH)/rfu_bank.v

# Metal-only stage: the bank's final 1.2 database and SDC are copied into
# the ORFS variant error_source, the ECO script writes its 5_route.odb, and
# the stock finish and GDS steps follow. A stamp of the inputs' content
# decides a rerun.
SOURCE_START := $(call spare_results,rfu_bank)
SOURCE_RESULTS := $(call pnr_work,rfu_bank)/results/asap7/rfu_bank/$(SOURCE_NAME)
SOURCE_LOGS := $(call pnr_work,rfu_bank)/logs/asap7/rfu_bank/$(SOURCE_NAME)
SOURCE_STAMP = $(call pnr_work,rfu_bank)/stamps/$(SOURCE_NAME)_$(1).sha256
source_orfs = $(call pnr_orfs,rfu_bank) FLOW_VARIANT=$(SOURCE_NAME)
SOURCE_INPUTS = $(SOURCE_START)/6_final.odb $(SOURCE_START)/6_final.sdc eco/$(SOURCE_NAME)/bank_metal_eco.tcl \
  flow/rfu_bank/config.mk tools/error_source.mk tools/pnr.mk

.PHONY: error-source-layout
error-source-layout: spare-layout-rfu_bank
	@mkdir -p $(call pnr_work,rfu_bank)/stamps
	@hash=$$(cat $(SOURCE_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(SOURCE_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(call SOURCE_STAMP,layout) 2>/dev/null)" ]; then \
	  echo "rfu_bank $(SOURCE_NAME): inputs unchanged"; \
	else \
	  rm -rf $(call SOURCE_STAMP,layout) $(SOURCE_RESULTS) && mkdir -p $(SOURCE_RESULTS) && \
	  cp $(SOURCE_START)/6_final.odb $(SOURCE_RESULTS)/6_eco_start.odb && \
	  cp $(SOURCE_START)/6_final.sdc $(SOURCE_RESULTS)/6_eco_start.sdc && \
	  { $(source_orfs) run RUN_SCRIPT=$(abspath eco/$(SOURCE_NAME)/bank_metal_eco.tcl) RUN_LOG_NAME_STEM=5_eco > /dev/null || \
	    { grep -h "ECO\|ERROR" $(SOURCE_LOGS)/5_eco.log | tail -20; exit 1; }; } && \
	  $(source_orfs) do-finish do-gds > $(call pnr_work,rfu_bank)/$(SOURCE_NAME)_finish.log 2>&1 && \
	  echo $$hash > $(call SOURCE_STAMP,layout); \
	fi
	@test -f $(call SOURCE_STAMP,layout)
	@grep -h "^ECO:" $(SOURCE_LOGS)/5_eco.log

# Views of the changed bank, one corner a session, from the final SDC
# without set_driving_cell. The LEF must equal release 1.2's byte for byte.
SOURCE_VIEWS := $(SOURCE_HOME)/rfu_bank/views
SOURCE_VIEWS_INPUTS = $(addprefix $(SOURCE_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef) \
  flow/rfu_top/typical_views.tcl tools/error_source.mk tools/pnr.mk

.PHONY: error-source-views error-source-views-build
error-source-views: error-source-layout spare-views-rfu_bank
	@hash=$$(cat $(SOURCE_VIEWS_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(SOURCE_VIEWS)/rfu_bank_typical.lib ] && [ "$$hash" = "$$(cat $(call SOURCE_STAMP,views) 2>/dev/null)" ]; then \
	  echo "rfu_bank $(SOURCE_NAME) views: inputs unchanged"; \
	else \
	  rm -f $(call SOURCE_STAMP,views) && $(MAKE) --no-print-directory error-source-views-build && \
	  echo $$hash > $(call SOURCE_STAMP,views); \
	fi
	@test -f $(call SOURCE_STAMP,views)
	cmp $(call spare_views,rfu_bank)/rfu_bank.lef $(SOURCE_VIEWS)/rfu_bank.lef

error-source-views-build:
	rm -rf $(SOURCE_VIEWS) && mkdir -p $(SOURCE_VIEWS)
	cp $(SOURCE_RESULTS)/6_final.odb $(SOURCE_RESULTS)/6_views.odb
	sed -e '/^set_driving_cell/{:join' -e '/\\$$/{N;b join' -e '}' -e 'd' -e '}' \
	  $(SOURCE_RESULTS)/6_final.sdc > $(SOURCE_RESULTS)/6_views.sdc
	! grep -q set_driving_cell $(SOURCE_RESULTS)/6_views.sdc
	cp $(SOURCE_RESULTS)/6_final.spef $(SOURCE_RESULTS)/6_views.spef
	$(source_orfs) CORNERS=slow ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_bank)/$(SOURCE_NAME)_views_slow.log 2>&1
	$(source_orfs) CORNERS=fast ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_bank)/$(SOURCE_NAME)_views_fast.log 2>&1
	cp $(addprefix $(SOURCE_RESULTS)/,rfu_bank_slow.lib rfu_bank_fast.lib rfu_bank.lef) $(SOURCE_VIEWS)/
	LEVEL=rfu_bank PARTITION_RESULTS=$(abspath $(SOURCE_RESULTS)) PARTITION_MACROS="$(pnr_macros_rfu_bank)" \
	  VIEW=$(SOURCE_VIEWS)/rfu_bank_typical.lib FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_EXE) -exit -no_init flow/rfu_top/typical_views.tcl > $(SOURCE_VIEWS)/rfu_bank_typical.log 2>&1
	test -s $(SOURCE_VIEWS)/rfu_bank_typical.lib

# The top of release 1.3 is the 1.2 top with the changed bank: its database
# is copied into the variant error_source and its GDS merged again with the
# 1.2 front end's and the changed bank's
SOURCE_TOP_START := $(call spare_results,rfu_top)
SOURCE_TOP_RESULTS := $(call pnr_work,rfu_top)/results/asap7/rfu_top/$(SOURCE_NAME)
SOURCE_TOP_INPUTS = $(addprefix $(SOURCE_TOP_START)/,6_final.odb 6_final.def 6_final.v 6_final.sdc final.def) \
  $(call spare_results,rfu_frontend)/6_final.gds $(SOURCE_RESULTS)/6_final.gds \
  $(addprefix $(SOURCE_VIEWS)/,rfu_bank.lef rfu_bank_slow.lib rfu_bank_fast.lib) flow/rfu_top/config.mk \
  tools/error_source.mk tools/pnr.mk

.PHONY: error-source-top error-source-top-build
error-source-top: error-source-views spare-layout-rfu_top
	@mkdir -p $(call pnr_work,rfu_top)/stamps
	@hash=$$(cat $(SOURCE_TOP_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(SOURCE_TOP_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(call pnr_work,rfu_top)/stamps/$(SOURCE_NAME)_top.sha256 2>/dev/null)" ]; then \
	  echo "rfu_top $(SOURCE_NAME): inputs unchanged"; \
	else \
	  rm -f $(call pnr_work,rfu_top)/stamps/$(SOURCE_NAME)_top.sha256 && $(MAKE) --no-print-directory error-source-top-build && \
	  echo $$hash > $(call pnr_work,rfu_top)/stamps/$(SOURCE_NAME)_top.sha256; \
	fi
	@test -f $(call pnr_work,rfu_top)/stamps/$(SOURCE_NAME)_top.sha256

error-source-top-build:
	rm -rf $(SOURCE_TOP_RESULTS) && mkdir -p $(SOURCE_TOP_RESULTS) $(call pnr_work,rfu_top)/logs/asap7/rfu_top/$(SOURCE_NAME)
	cp $(addprefix $(SOURCE_TOP_START)/,6_final.odb 6_final.def 6_final.v 6_final.sdc final.def) $(SOURCE_TOP_RESULTS)/
	$(call pnr_orfs,rfu_top) FLOW_VARIANT=$(SOURCE_NAME) \
	  BANK_VIEWS=$(abspath $(SOURCE_VIEWS)) FRONTEND_VIEWS=$(abspath $(call spare_views,rfu_frontend)) \
	  ADDITIONAL_GDS="$(abspath $(call spare_results,rfu_frontend))/6_final.gds $(abspath $(SOURCE_RESULTS))/6_final.gds" \
	  do-gds > $(SOURCE_HOME)/rfu_top_gds.log 2>&1
	test -s $(SOURCE_TOP_RESULTS)/6_final.gds

# Masks of the fix: the GDS layers of the bank that differ between 1.2 and
# 1.3, by a layer-by-layer comparison
.PHONY: error-source-masks
error-source-masks: error-source-layout
	$(PYTHON_EXE) eco/$(SOURCE_NAME)/compare_layers.py $(call spare_results,rfu_bank)/6_final.gds \
	  $(SOURCE_RESULTS)/6_final.gds --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $(SOURCE_HOME)/masks.csv \
	  --metal-only

# Slack of the changed endpoints, before (variant spare_cells) and after the
# fix, from the flow's final parasitics with both corners loaded
.PHONY: error-source-report
error-source-report: error-source-layout
	for variant in spare_cells $(SOURCE_NAME); do \
	  $(call pnr_orfs,rfu_bank) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(abspath eco/$(SOURCE_NAME)/changed_paths.tcl) \
	    RUN_LOG_NAME_STEM=changed_paths > /dev/null 2>&1 || exit 1; \
	  grep "ps\|unconstrained" $(call pnr_work,rfu_bank)/logs/asap7/rfu_bank/$$variant/changed_paths.log \
	    | grep -v "^read" > $(SOURCE_HOME)/changed_paths.$$variant.txt; \
	done
	paste -d'|' $(SOURCE_HOME)/changed_paths.spare_cells.txt $(SOURCE_HOME)/changed_paths.$(SOURCE_NAME).txt
