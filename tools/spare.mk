# Spare cells of release 1.2 on laypnr: the spare stage on each level's final
# release 1.1 database, the finish and GDS steps of ORFS after it, and the
# partitions' views. The layout variant of every level is spare_cells.

SPARE := spare_cells
SPARE_VARIANT ?= $(SPARE)
SPARE_HOME := $(GRADE_BUILD)/eco/$(SPARE_VARIANT)
SPARE_LEVELS := rfu_bank rfu_frontend rfu_top

# Release 1.1 start of each level: the bank of the error index ECO, the front
# end of 1.0 and the top of 1.1 (the 1.0 top's database). A speed grade starts
# from its own final layouts, and its partitions must keep the outlines and
# pins of release 1.3.
ifeq ($(GRADE),)
spare_start_rfu_bank = $(ECO_VARIANT_RESULTS)
spare_start_rfu_frontend = $(call pnr_results,rfu_frontend)
spare_start_rfu_top = $(ECO_TOP_RESULTS)
spare_start_target_rfu_bank := eco-views
spare_start_target_rfu_frontend := pnr-rfu_frontend-final
spare_start_target_rfu_top := eco-top
spare_lef_before_rfu_bank = $(ECO_BANK_VIEWS)/rfu_bank.lef
spare_lef_before_rfu_frontend = $(PNR_BUILD)/rfu_frontend/views/rfu_frontend.lef
spare_lef_target_rfu_frontend := pnr-rfu_frontend-views
else
spare_start_rfu_bank = $(call pnr_results,rfu_bank)
spare_start_rfu_frontend = $(call pnr_results,rfu_frontend)
spare_start_rfu_top = $(call pnr_results,rfu_top)
spare_start_target_rfu_bank := pnr-rfu_bank-final
spare_start_target_rfu_frontend := pnr-rfu_frontend-final
spare_start_target_rfu_top := pnr-rfu_top-final
spare_lef_before_rfu_bank = $(PNR_ROOT)/build/eco/error_source/rfu_bank/views/rfu_bank.lef
spare_lef_before_rfu_frontend = $(PNR_ROOT)/build/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef
spare_lef_target_rfu_frontend :=
endif
spare_name_rfu_bank := bank
spare_name_rfu_frontend := frontend
spare_name_rfu_top := top

# Distance targets of the plan (Release 1.2: spare cells, Placement)
spare_target_rfu_bank := 20
spare_target_rfu_frontend := 20
spare_target_rfu_top := 30

spare_results = $(call pnr_work,$(1))/results/asap7/$(1)/$(SPARE_VARIANT)
spare_views = $(SPARE_HOME)/$(1)/views
spare_stamp = $(call pnr_work,$(1))/stamps/$(SPARE_VARIANT)_$(2).sha256

# The top reads the partitions' 1.2 views and merges their 1.2 GDS
spare_orfs_rfu_bank = $(call pnr_orfs,rfu_bank) FLOW_VARIANT=$(SPARE_VARIANT)
spare_orfs_rfu_frontend = $(call pnr_orfs,rfu_frontend) FLOW_VARIANT=$(SPARE_VARIANT)
spare_orfs_rfu_top = $(call pnr_orfs,rfu_top) FLOW_VARIANT=$(SPARE_VARIANT) \
  BANK_VIEWS=$(abspath $(call spare_views,rfu_bank)) FRONTEND_VIEWS=$(abspath $(call spare_views,rfu_frontend)) \
  ADDITIONAL_GDS="$(abspath $(call spare_results,rfu_frontend))/6_final.gds $(abspath $(call spare_results,rfu_bank))/6_final.gds"

spare_layout_inputs = $(addprefix $(spare_start_$(1))/,6_final.odb 6_final.sdc) eco/$(SPARE)/spare_cells.tcl \
  flow/$(1)/config.mk $(if $(GRADE),$(filter-out $(PNR_ROOT)/flow/$(1)/config.mk,$(call pnr_configs,$(1)))) tools/spare.mk tools/pnr.mk
spare_layout_inputs_rfu_top = $(foreach level,rfu_bank rfu_frontend,$(call spare_results,$(level))/6_final.gds \
  $(addprefix $(call spare_views,$(level))/,$(level).lef $(level)_slow.lib $(level)_fast.lib))

.PHONY: spare-layout $(addprefix spare-layout-,$(SPARE_LEVELS)) spare-views $(addprefix spare-views-,rfu_bank rfu_frontend)
spare-layout: $(addprefix spare-layout-,$(SPARE_LEVELS))

# Spare stage, finish and GDS, redone when the content of an input changes
define spare_layout_rule
spare-layout-$(1): $(spare_start_target_$(1)) $(if $(filter rfu_top,$(1)),spare-views)
	@mkdir -p $(call pnr_work,$(1))/stamps
	@hash=$$$$(cat $(call spare_layout_inputs,$(1)) $(spare_layout_inputs_$(1)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(call spare_results,$(1))/6_final.gds ] && [ "$$$$hash" = "$$$$(cat $(call spare_stamp,$(1),layout) 2>/dev/null)" ]; then \
	  echo "$(1) $(SPARE_VARIANT): inputs unchanged"; \
	else \
	  rm -rf $(call spare_stamp,$(1),layout) $(call spare_results,$(1)) && mkdir -p $(call spare_results,$(1)) && \
	  cp $(spare_start_$(1))/6_final.odb $(call spare_results,$(1))/6_spare_start.odb && \
	  cp $(spare_start_$(1))/6_final.sdc $(call spare_results,$(1))/6_spare_start.sdc && \
	  $(spare_orfs_$(1)) run RUN_SCRIPT=$(abspath eco/$(SPARE)/spare_cells.tcl) RUN_LOG_NAME_STEM=5_spare \
	    SPARE_LEVEL=$(spare_name_$(1)) SPARE_TARGET_UM=$(spare_target_$(1)) > /dev/null && \
	  $(spare_orfs_$(1)) do-finish do-gds > $(call pnr_work,$(1))/$(SPARE_VARIANT)_finish.log 2>&1 && \
	  echo "read_db $(abspath $(call spare_results,$(1)))/6_final.odb" > $(call spare_results,$(1))/write_final_def.tcl && \
	  echo "write_def $(abspath $(call spare_results,$(1)))/final.def" >> $(call spare_results,$(1))/write_final_def.tcl && \
	  $(PNR_EXE) -exit -no_init $(call spare_results,$(1))/write_final_def.tcl > $(call spare_results,$(1))/write_final_def.log 2>&1 && \
	  echo $$$$hash > $(call spare_stamp,$(1),layout); \
	fi
	@test -f $(call spare_stamp,$(1),layout)
	@grep -h "^SPARE:" $(call pnr_work,$(1))/logs/asap7/$(1)/$(SPARE_VARIANT)/5_spare.log | grep -v "cluster [0-9]* at\|keep out" || true
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_layout_rule,$(level))))

# Views of a changed partition, one corner a session, from the final SDC
# without set_driving_cell, and its LEF against the one before: release
# 1.1's, or release 1.3's for a speed grade
spare_views_inputs = $(addprefix $(call spare_results,$(1))/,6_final.odb 6_final.sdc 6_final.spef) \
  flow/rfu_top/typical_views.tcl eco/error_index/compare_lef.py tools/spare.mk tools/pnr.mk

spare-views: $(addprefix spare-views-,rfu_bank rfu_frontend)

define spare_views_rule
spare-views-$(1): spare-layout-$(1) $(if $(filter rfu_frontend,$(1)),$(spare_lef_target_rfu_frontend))
	@hash=$$$$(cat $(call spare_views_inputs,$(1)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(call spare_views,$(1))/$(1)_typical.lib ] && [ "$$$$hash" = "$$$$(cat $(call spare_stamp,$(1),views) 2>/dev/null)" ]; then \
	  echo "$(1) $(SPARE_VARIANT) views: inputs unchanged"; \
	else \
	  rm -f $(call spare_stamp,$(1),views) && $(MAKE) --no-print-directory spare-views-build-$(1) && \
	  echo $$$$hash > $(call spare_stamp,$(1),views); \
	fi
	@test -f $(call spare_stamp,$(1),views)

spare-views-build-$(1):
	rm -rf $(call spare_views,$(1)) && mkdir -p $(call spare_views,$(1))
	cp $(call spare_results,$(1))/6_final.odb $(call spare_results,$(1))/6_views.odb
	sed -e '/^set_driving_cell/{:join' -e '/\\$$$$/{N;b join' -e '}' -e 'd' -e '}' \
	  $(call spare_results,$(1))/6_final.sdc > $(call spare_results,$(1))/6_views.sdc
	! grep -q set_driving_cell $(call spare_results,$(1))/6_views.sdc
	cp $(call spare_results,$(1))/6_final.spef $(call spare_results,$(1))/6_views.spef
	$(spare_orfs_$(1)) CORNERS=slow ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,$(1))/$(SPARE_VARIANT)_views_slow.log 2>&1
	$(spare_orfs_$(1)) CORNERS=fast ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,$(1))/$(SPARE_VARIANT)_views_fast.log 2>&1
	cp $(addprefix $(call spare_results,$(1))/,$(1)_slow.lib $(1)_fast.lib $(1).lef) $(call spare_views,$(1))/
	LEVEL=$(1) PARTITION_RESULTS=$(abspath $(call spare_results,$(1))) PARTITION_MACROS="$(pnr_macros_$(1))" \
	  VIEW=$(call spare_views,$(1))/$(1)_typical.lib FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_EXE) -exit -no_init flow/rfu_top/typical_views.tcl > $(call spare_views,$(1))/$(1)_typical.log 2>&1
	test -s $(call spare_views,$(1))/$(1)_typical.lib
	python3 eco/error_index/compare_lef.py $(spare_lef_before_$(1)) $(call spare_views,$(1))/$(1).lef
endef
$(foreach level,rfu_bank rfu_frontend,$(eval $(call spare_views_rule,$(level))))
