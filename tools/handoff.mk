# Hand-off views of every level of the release OWN_RELEASE, gathered in
# build/handoff/RELEASE with a manifest. Releases 1.5 and 1.6 hand off both
# parts, build/handoff/1.5 and 1.5-1100mhz, build/handoff/1.6 and 1.6-1100mhz.
# From release 1.6 on the hand-off also lists each level's scan chains.

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff/$(OWN_RELEASE)
HANDOFF_WORK ?= $(HANDOFF_ROOT)/build/handoff-work/$(OWN_RELEASE)
HANDOFF_FLAT = $(OWN_BUILD)/flat
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/flow/scripts

.PHONY: handoff handoff-release handoff-layouts handoff-flat-timing pnr-rfu_top-views pnr-rfu_top-views-error_index \
  pnr-rfu_top-views-spare_cells pnr-rfu_top-views-error_source

# Abstract and timing views of the whole top for the chip's floorplan, written
# as the partitions' are. Each corner has its own session, and the SDC drops
# set_driving_cell, whose library is the slow one.
pnr-rfu_top-views: pnr-rfu_top-final
	mkdir -p $(PNR_BUILD)/rfu_top/views
	rm -f $(addprefix $(call pnr_results,rfu_top)/,rfu_top.lef rfu_top_slow.lib rfu_top_fast.lib)
	cp $(call pnr_results,rfu_top)/6_final.odb $(call pnr_results,rfu_top)/6_views.odb
	sed -e '/^set_driving_cell/{:join' -e '/\\$$/{N;b join' -e '}' -e 'd' -e '}' \
	  $(call pnr_results,rfu_top)/6_final.sdc > $(call pnr_results,rfu_top)/6_views.sdc
	! grep -q set_driving_cell $(call pnr_results,rfu_top)/6_views.sdc
	cp $(call pnr_results,rfu_top)/6_final.spef $(call pnr_results,rfu_top)/6_views.spef
	$(call pnr_orfs,rfu_top) CORNERS=slow ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_top)/views_slow.log 2>&1
	$(call pnr_orfs,rfu_top) CORNERS=fast ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_top)/views_fast.log 2>&1
	cp $(addprefix $(call pnr_results,rfu_top)/,rfu_top.lef rfu_top_slow.lib rfu_top_fast.lib) $(PNR_BUILD)/rfu_top/views/

# Views of the top of release 1.1, written as those of 1.0 but from the top's
# variant error_index and with the changed bank's views, since the arcs of the
# scan ports reach into the banks. The top's wiring is that of 1.0, so its SPEF
# is taken from variant base.
HANDOFF_ECO_TOP_VIEWS = $(ECO_HOME)/rfu_top/views

pnr-rfu_top-views-error_index: eco-top
	rm -f $(addprefix $(ECO_TOP_RESULTS)/,rfu_top.lef rfu_top_slow.lib rfu_top_fast.lib)
	cp $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_views.odb
	sed -e '/^set_driving_cell/{:join' -e '/\\$$/{N;b join' -e '}' -e 'd' -e '}' \
	  $(ECO_TOP_RESULTS)/6_final.sdc > $(ECO_TOP_RESULTS)/6_views.sdc
	! grep -q set_driving_cell $(ECO_TOP_RESULTS)/6_views.sdc
	cp $(call pnr_results,rfu_top)/6_final.spef $(ECO_TOP_RESULTS)/6_views.spef
	$(call pnr_orfs,rfu_top) FLOW_VARIANT=$(ECO_NAME) BANK_VIEWS=$(abspath $(ECO_BANK_VIEWS)) CORNERS=slow \
	  ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_top)/views_$(ECO_NAME)_slow.log 2>&1
	$(call pnr_orfs,rfu_top) FLOW_VARIANT=$(ECO_NAME) BANK_VIEWS=$(abspath $(ECO_BANK_VIEWS)) CORNERS=fast \
	  ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_top)/views_$(ECO_NAME)_fast.log 2>&1
	mkdir -p $(HANDOFF_ECO_TOP_VIEWS)
	cp $(addprefix $(ECO_TOP_RESULTS)/,rfu_top.lef rfu_top_slow.lib rfu_top_fast.lib) $(HANDOFF_ECO_TOP_VIEWS)/

# Views of the top of release 1.2, from its variant spare_cells with the 1.2
# partitions' views and its own parasitics
SPARE_TOP_VIEWS = $(SPARE_HOME)/rfu_top/views
SPARE_TOP_RESULTS = $(call spare_results,rfu_top)

pnr-rfu_top-views-spare_cells: spare-layout-rfu_top
	rm -f $(addprefix $(SPARE_TOP_RESULTS)/,rfu_top.lef rfu_top_slow.lib rfu_top_fast.lib)
	cp $(SPARE_TOP_RESULTS)/6_final.odb $(SPARE_TOP_RESULTS)/6_views.odb
	sed -e '/^set_driving_cell/{:join' -e '/\\$$/{N;b join' -e '}' -e 'd' -e '}' \
	  $(SPARE_TOP_RESULTS)/6_final.sdc > $(SPARE_TOP_RESULTS)/6_views.sdc
	! grep -q set_driving_cell $(SPARE_TOP_RESULTS)/6_views.sdc
	cp $(SPARE_TOP_RESULTS)/6_final.spef $(SPARE_TOP_RESULTS)/6_views.spef
	$(spare_orfs_rfu_top) CORNERS=slow ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_top)/views_$(SPARE_VARIANT)_slow.log 2>&1
	$(spare_orfs_rfu_top) CORNERS=fast ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,rfu_top)/views_$(SPARE_VARIANT)_fast.log 2>&1
	mkdir -p $(SPARE_TOP_VIEWS)
	cp $(addprefix $(SPARE_TOP_RESULTS)/,rfu_top.lef rfu_top_slow.lib rfu_top_fast.lib) $(SPARE_TOP_VIEWS)/

# Views of the top of release 1.3, from its variant error_source with the 1.3
# bank's and the 1.2 front end's views. The top's wiring is that of 1.2, so
# its SPEF is taken from variant spare_cells.
SOURCE_TOP_VIEWS = $(SOURCE_HOME)/rfu_top/views

pnr-rfu_top-views-error_source: error-source-top
	rm -f $(addprefix $(SOURCE_TOP_RESULTS)/,rfu_top.lef rfu_top_slow.lib rfu_top_fast.lib)
	cp $(SOURCE_TOP_RESULTS)/6_final.odb $(SOURCE_TOP_RESULTS)/6_views.odb
	sed -e '/^set_driving_cell/{:join' -e '/\\$$/{N;b join' -e '}' -e 'd' -e '}' \
	  $(SOURCE_TOP_RESULTS)/6_final.sdc > $(SOURCE_TOP_RESULTS)/6_views.sdc
	! grep -q set_driving_cell $(SOURCE_TOP_RESULTS)/6_views.sdc
	cp $(SPARE_TOP_RESULTS)/6_final.spef $(SOURCE_TOP_RESULTS)/6_views.spef
	$(call pnr_orfs,rfu_top) FLOW_VARIANT=$(SOURCE_NAME) BANK_VIEWS=$(abspath $(SOURCE_VIEWS)) \
	  FRONTEND_VIEWS=$(abspath $(call spare_views,rfu_frontend)) CORNERS=slow ABSTRACT_SOURCE=6_views \
	  do-generate_abstract > $(call pnr_work,rfu_top)/views_$(SOURCE_NAME)_slow.log 2>&1
	$(call pnr_orfs,rfu_top) FLOW_VARIANT=$(SOURCE_NAME) BANK_VIEWS=$(abspath $(SOURCE_VIEWS)) \
	  FRONTEND_VIEWS=$(abspath $(call spare_views,rfu_frontend)) CORNERS=fast ABSTRACT_SOURCE=6_views \
	  do-generate_abstract > $(call pnr_work,rfu_top)/views_$(SOURCE_NAME)_fast.log 2>&1
	mkdir -p $(SOURCE_TOP_VIEWS)
	cp $(addprefix $(SOURCE_TOP_RESULTS)/,rfu_top.lef rfu_top_slow.lib rfu_top_fast.lib) $(SOURCE_TOP_VIEWS)/

# Layouts and views in two calls, partitions first. The top's stages read the
# partitions' views and GDS but do not depend on their rules, so one call with
# -j could start the top too early. Release 1.1 also starts from the 1.0
# partitions, since the ECO works on the 1.0 bank and the front end is
# unchanged.
handoff_part_1.5 := sram_gating
handoff_part_1.5-1100mhz := 1100mhz_sram_gating
handoff_part_1.6 := hold_recovery
handoff_part_1.6-1100mhz := 1100mhz_hold_recovery
ifneq ($(handoff_part_$(OWN_RELEASE)),)
handoff_part := $(handoff_part_$(OWN_RELEASE))
handoff-layouts:
	$(MAKE) --no-print-directory part-$(handoff_part)-layouts
	$(MAKE) --no-print-directory GRADE=$(handoff_part) pnr-rfu_top-views-spare_cells
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/checks.mk OWN_RELEASE=$(OWN_RELEASE) spare-cells
else ifeq ($(OWN_RELEASE),1.4)
handoff-layouts:
	$(MAKE) --no-print-directory grade-layouts
	$(MAKE) --no-print-directory GRADE=$(GRADE_NAME) pnr-rfu_top-views-spare_cells
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/checks.mk OWN_RELEASE=$(OWN_RELEASE) spare-cells
else ifeq ($(OWN_RELEASE),1.3)
handoff-layouts:
	@test -s $(HANDOFF_ROOT)/build/signoff/rfu_top_error_source/parasitics/SS.spef || \
	  { echo "handoff: the 1.3 top has no parasitics of its own, and its sign-off run has not written them:" \
	    "run make signoff SIGNOFF_RELEASE=1.3 first"; exit 1; }
	$(MAKE) --no-print-directory error-source-views spare-views-rfu_frontend
	$(MAKE) --no-print-directory pnr-rfu_top-views-error_source
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/checks.mk OWN_RELEASE=$(OWN_RELEASE) spare-cells
else ifeq ($(OWN_RELEASE),1.2)
handoff-layouts:
	$(MAKE) --no-print-directory spare-views
	$(MAKE) --no-print-directory pnr-rfu_top-views-spare_cells
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/checks.mk OWN_RELEASE=$(OWN_RELEASE) spare-cells
else ifeq ($(OWN_RELEASE),1.1)
handoff-layouts:
	$(MAKE) --no-print-directory pnr-rfu_bank-views pnr-rfu_frontend-views
	$(MAKE) --no-print-directory pnr-rfu_top-views-error_index $(PNR_BUILD)/rfu_top/views/rfu_frontend_typical.lib
else
handoff-layouts:
	$(MAKE) --no-print-directory pnr-rfu_bank-views pnr-rfu_frontend-views
	$(MAKE) --no-print-directory pnr-rfu_top-views pnr-rfu_top-typical-views
endif

# Flat timing on the parasitics that go into the hand-off. When sign-off's
# extraction is not current for every level, the check is pointed at the
# layout flow's files by emptying own_from_signoff. A FAIL verdict is recorded
# and does not stop the hand-off, but a session that leaves no report does.
handoff-flat-timing: handoff-layouts
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_FLAT)
	rm -f $(HANDOFF_FLAT)/*.rpt $(HANDOFF_WORK)/flat-timing.log
	source=$$(python3 $(HANDOFF_SCRIPTS)/handoff.py parasitics --root $(HANDOFF_ROOT) --release $(OWN_RELEASE)) || exit 1; \
	FLAT_REPORT_DIR=$(HANDOFF_FLAT) $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/checks.mk OWN_RELEASE=$(OWN_RELEASE) flat-timing \
	  $$(test "$$source" = signoff || echo own_from_signoff=) > $(HANDOFF_WORK)/flat-timing.log 2>&1 || true
	grep "^flat-timing" $(HANDOFF_WORK)/flat-timing.log

# Scan chains of release 1.6 and later, traced from the netlists that the
# hand-off ships. At the top only bits SCAN_CHAINS are the top's own chains,
# and the other bits pass to the partitions.
HANDOFF_SCAN = $(HANDOFF_WORK)/scan
handoff_scan := $(filter 1.6 1.6-1100mhz,$(OWN_RELEASE))
handoff_top_chains := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(HANDOFF_ROOT)/flow/rfu_top/config.mk)
handoff_chain_args_rfu_top = --chains $(or $(handoff_top_chains),$(error flow/rfu_top/config.mk sets no SCAN_CHAINS))
handoff_scan_levels := $(addprefix handoff-scan-chains-,$(OWN_LEVELS))

.PHONY: handoff-scan-chains $(handoff_scan_levels)
handoff-scan-chains: $(handoff_scan_levels)
$(handoff_scan_levels): handoff-scan-chains-%: handoff-layouts
	mkdir -p $(HANDOFF_SCAN)
	python3 $(HANDOFF_SCRIPTS)/scan_chains.py $(call own_flow,$*)/6_final.v --level $* $(handoff_chain_args_$*) \
	  --out $(HANDOFF_SCAN)/scan_chains_$*.csv > $(HANDOFF_SCAN)/$*.log 2>&1 || { cat $(HANDOFF_SCAN)/$*.log; exit 1; }
	@cat $(HANDOFF_SCAN)/$*.log

handoff_second_1.5 := 1.5-1100mhz
handoff_second_1.6 := 1.6-1100mhz

handoff: handoff-release
ifneq ($(handoff_second_$(OWN_RELEASE)),)
	$(MAKE) --no-print-directory OWN_RELEASE=$(handoff_second_$(OWN_RELEASE)) handoff-release
endif

handoff-release: handoff-flat-timing workload-log $(if $(handoff_scan),handoff-scan-chains)
	python3 $(HANDOFF_SCRIPTS)/port_budgets.py \
	  $(foreach level,rfu_bank rfu_frontend,$(foreach mode,func shift,$(HANDOFF_ROOT)/constraints/$(level)$(OWN_SDC_SUFFIX).$(mode).sdc)) \
	  > $(HANDOFF_WORK)/port_budgets.csv
	python3 $(HANDOFF_SCRIPTS)/handoff.py collect --root $(HANDOFF_ROOT) --release $(OWN_RELEASE) --out $(HANDOFF_DIR) \
	  --flat $(HANDOFF_FLAT) --budgets $(HANDOFF_WORK)/port_budgets.csv --workload $(HANDOFF_ROOT)/build/workload/$(OWN_RELEASE) \
	  --spares $(OWN_BUILD)/spare $(if $(handoff_scan),--scan $(HANDOFF_SCAN))
