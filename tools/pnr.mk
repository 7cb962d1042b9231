# Layout of the partitions: ORFS stages run on laypnr

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_BUILD ?= $(PNR_ROOT)/$(GRADE_BUILD)
PNR_PARTITIONS ?= rfu_bank rfu_frontend
PNR_LEVELS ?= $(PNR_PARTITIONS) rfu_top
PNR_THREADS ?= 4
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_VIEWER ?= openroad

# Stages in order, each with the ORFS steps that it runs
PNR_STAGES := floorplan place cts grt route final
pnr_steps_floorplan := do-yosys do-1_synth do-floorplan
pnr_steps_place := do-place
pnr_steps_cts := do-cts
pnr_steps_grt := do-5_1_grt
pnr_steps_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
pnr_steps_final := do-finish do-gds

# Database that each stage leaves, and the stage it starts from
pnr_result_floorplan := 2_floorplan.odb
pnr_result_place := 3_place.odb
pnr_result_cts := 4_cts.odb
pnr_result_grt := 5_1_grt.odb
pnr_result_route := 5_route.odb
pnr_result_final := 6_final.odb
pnr_before_place := floorplan
pnr_before_cts := place
pnr_before_grt := cts
pnr_before_route := grt
pnr_before_final := route

# Hook scripts read by each stage
pnr_hooks_floorplan := pins.tcl macros.tcl pdn.tcl scan_swap.tcl
pnr_hooks_place := scan_stitch.tcl vt_plan.tcl place_checks.tcl
pnr_hooks_cts := cts_repair.tcl vt_plan.tcl $(if $(findstring sram_gating,$(GRADE)),cts_sram_gates.tcl) \
  $(if $(findstring hold_recovery,$(GRADE)),cts_sram_gates.tcl cts_hold_recovery.tcl clock_slew_repair.tcl scan_order.tcl)
pnr_hooks_grt :=
pnr_hooks_route :=
pnr_hooks_final :=

# Netlist from synthesis, constraints and settings of the grade
pnr_netlist = $(PNR_BUILD)/$(1)/synth/$(1).v
pnr_sdc = $(firstword $(wildcard $(PNR_ROOT)/constraints/$(1)$(sdc_suffix).flow.sdc) $(PNR_BUILD)/$(1)/pnr-synth-scratch/$(1).sdc)
pnr_config = $(PNR_ROOT)/flow/$(1)/config$(grade_suffix).mk
pnr_configs = $(sort $(PNR_ROOT)/flow/$(1)/config.mk $(if $(filter 1100mhz%,$(GRADE)),$(PNR_ROOT)/flow/$(1)/config_1100mhz.mk) \
  $(if $(findstring hold_recovery,$(GRADE)),$(PNR_ROOT)/flow/$(1)/config_$(subst hold_recovery,sram_gating,$(GRADE)).mk) \
  $(call pnr_config,$(1)))
pnr_work = $(PNR_BUILD)/$(1)/pnr
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/base
pnr_stamp = $(call pnr_work,$(1))/stamps/$(2).sha256

# The steps of one call depend on each other, so they run one at a time even
# when the levels run side by side.
pnr_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(call pnr_config,$(1)) \
  WORK_HOME=$(call pnr_work,$(1)) \
  BUILD=$(PNR_BUILD) \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(call pnr_netlist,$(1)) \
  SDC_FILE=$(call pnr_sdc,$(1)) \
  NUM_CORES=$(PNR_THREADS)

# Content of everything a stage reads, hashed: dates never trigger a rerun
pnr_inputs = $(call pnr_configs,$(1)) $(PNR_ROOT)/tools/pnr.mk \
  $(addprefix $(PNR_ROOT)/flow/scripts/,$(pnr_hooks_$(2))) \
  $(call pnr_sdc,$(1)) $(wildcard $(PNR_ROOT)/constraints/$(1)$(sdc_suffix).*.sdc) \
  $(if $(pnr_before_$(2)),$(call pnr_results,$(1))/$(pnr_result_$(pnr_before_$(2))),$(call pnr_netlist,$(1))) \
  $(pnr_inputs_$(1)) $(pnr_inputs_$(1)_$(2))

# The top also reads its own hooks and the partitions' views at every stage,
# and their GDS in the final stage, where it is merged with its own. A speed
# grade's top reads its partitions with their spare cells.
pnr_view_dir = $(PNR_BUILD)/$(if $(GRADE),eco/spare_cells/)$(1)/views
pnr_partition_gds = $(call pnr_work,$(1))/results/asap7/$(1)/$(if $(GRADE),spare_cells,base)/6_final.gds
pnr_views = $(addprefix $(call pnr_view_dir,$(1))/,$(1).lef $(1)_slow.lib $(1)_fast.lib)
pnr_inputs_rfu_top = $(wildcard $(PNR_ROOT)/flow/rfu_top/*.tcl) $(foreach level,$(PNR_PARTITIONS),$(call pnr_views,$(level)))
pnr_inputs_rfu_top_final = $(foreach level,$(PNR_PARTITIONS),$(call pnr_partition_gds,$(level)))

define pnr_stage_rule
.PHONY: pnr-$(1)-$(2)
pnr-$(1)-$(2): $(if $(pnr_before_$(2)),pnr-$(1)-$(pnr_before_$(2)),synth-$(1))
	@mkdir -p $(call pnr_work,$(1))/stamps
	@ls $(call pnr_inputs,$(1),$(2)) > /dev/null
	@hash=$$$$(cat $(call pnr_inputs,$(1),$(2)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(call pnr_results,$(1))/$(pnr_result_$(2)) ] && [ "$$$$hash" = "$$$$(cat $(call pnr_stamp,$(1),$(2)) 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(call pnr_stamp,$(1),$(2)); \
	  $(call pnr_orfs,$(1)) $(pnr_steps_$(2)) && echo $$$$hash > $(call pnr_stamp,$(1),$(2)); \
	fi
	@test -f $(call pnr_stamp,$(1),$(2))
endef

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage_rule,$(level),$(stage)))))

# DEF of a stage for sign-off and the picture, since only laypnr reads its .odb
define pnr_def_rule
$(call pnr_work,$(1))/$(2).def: pnr-$(1)-$(2)
	@echo "read_db $(call pnr_results,$(1))/$(pnr_result_$(2))" > $(call pnr_work,$(1))/write_$(2)_def.tcl
	@echo "write_def $$@" >> $(call pnr_work,$(1))/write_$(2)_def.tcl
	$(PNR_EXE) -exit -no_init $(call pnr_work,$(1))/write_$(2)_def.tcl > $(call pnr_work,$(1))/write_$(2)_def.log 2>&1
endef

$(foreach level,$(PNR_LEVELS),$(foreach stage,floorplan place grt final,$(eval $(call pnr_def_rule,$(level),$(stage)))))

# Netlist of a stage, for equivalence with the RTL
define pnr_netlist_rule
$(call pnr_work,$(1))/$(2).v: pnr-$(1)-$(2)
	@echo "read_db $(call pnr_results,$(1))/$(pnr_result_$(2))" > $(call pnr_work,$(1))/write_$(2)_netlist.tcl
	@echo "write_verilog $$@" >> $(call pnr_work,$(1))/write_$(2)_netlist.tcl
	$(PNR_EXE) -exit -no_init $(call pnr_work,$(1))/write_$(2)_netlist.tcl > $(call pnr_work,$(1))/write_$(2)_netlist.log 2>&1
	test -s $$@
endef

$(foreach level,$(PNR_LEVELS),$(foreach stage,place final,$(eval $(call pnr_netlist_rule,$(level),$(stage)))))

define pnr_report_rule
.PHONY: pnr-$(1)-report-$(2)
pnr-$(1)-report-$(2): pnr-$(1)-$(2)
	$(call pnr_orfs,$(1)) run RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/report_stage.tcl \
	  REPORT_STAGE=$(basename $(pnr_result_$(2))) RUN_LOG_NAME_STEM=report_$(2) > /dev/null
	grep -h "^tns\|^wns\|^worst slack\|corner:\|SRAM data\|^Design area\|^cells" $(call pnr_work,$(1))/logs/asap7/$(1)/base/report_$(2).log
endef

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_report_rule,$(level),$(stage)))))

define pnr_level_rules
.PHONY: pnr-$(1)-def pnr-$(1)-check pnr-$(1)-image pnr-$(1)-views

pnr-$(1)-def: $(call pnr_work,$(1))/floorplan.def $(call pnr_work,$(1))/place.def
	cp $(call pnr_work,$(1))/place.def $(PNR_BUILD)/$(1)/placed.def

pnr-$(1)-check: pnr-$(1)-def
	$(OPENROAD_VIEWER) -exit -no_splash -python $(PNR_ROOT)/flow/check_floorplan.py \
	  --level $(1) --config $(call pnr_config,$(1)) \
	  --floorplan $(call pnr_work,$(1))/floorplan.def --placed $(call pnr_work,$(1))/place.def

pnr-$(1)-image: pnr-$(1)-def
	cd $(call pnr_work,$(1)) && QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=place.def IMAGE=layout_full.png \
	  $(OPENROAD_VIEWER) -exit -no_splash -gui $(PNR_ROOT)/flow/scripts/layout_image.tcl > layout_image.log 2>&1
	convert $(call pnr_work,$(1))/layout_full.png -resize 480x480 $(call pnr_work,$(1))/layout.png
	test -s $(call pnr_work,$(1))/layout.png

# Abstract and timing views for the top, one corner a session. The views are
# written from a copy of the final SDC without set_driving_cell, whose library
# is the slow one and whose delay would be counted into every arc.
pnr-$(1)-views: pnr-$(1)-final
	mkdir -p $(PNR_BUILD)/$(1)/views
	cp $(call pnr_results,$(1))/6_final.odb $(call pnr_results,$(1))/6_views.odb
	sed -e '/^set_driving_cell/{:join' -e '/\\$$$$/{N;b join' -e '}' -e 'd' -e '}' \
	  $(call pnr_results,$(1))/6_final.sdc > $(call pnr_results,$(1))/6_views.sdc
	! grep -q set_driving_cell $(call pnr_results,$(1))/6_views.sdc
	if [ -f $(call pnr_results,$(1))/6_final.spef ]; then \
	  cp $(call pnr_results,$(1))/6_final.spef $(call pnr_results,$(1))/6_views.spef; fi
	$(call pnr_orfs,$(1)) CORNERS=slow ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,$(1))/views_slow.log 2>&1
	$(call pnr_orfs,$(1)) CORNERS=fast ABSTRACT_SOURCE=6_views do-generate_abstract > $(call pnr_work,$(1))/views_fast.log 2>&1
	cp $(call pnr_results,$(1))/$(1)_slow.lib $(call pnr_results,$(1))/$(1)_fast.lib \
	  $(call pnr_results,$(1))/$(1).lef $(PNR_BUILD)/$(1)/views/
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_level_rules,$(level))))

# Top: floorplan check, track use around the keep-out, and the picture
pnr_top_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach level,$(PNR_PARTITIONS),$(call pnr_view_dir,$(level))/$(level).lef)

.PHONY: pnr-rfu_top-check pnr-rfu_top-congestion pnr-rfu_top-image

pnr-rfu_top-check: $(call pnr_work,rfu_top)/place.def
	python3 $(PNR_ROOT)/flow/rfu_top/check_top.py $< $(pnr_top_lefs) > $(call pnr_work,rfu_top)/check_top.log; \
	  status=$$?; cat $(call pnr_work,rfu_top)/check_top.log; \
	  $(OPENROAD_VIEWER) -exit -no_splash -python $(PNR_ROOT)/flow/check_floorplan.py \
	    --level rfu_top --config $(call pnr_config,rfu_top) --placed $< \
	    $(foreach level,$(PNR_PARTITIONS),--lef $(call pnr_view_dir,$(level))/$(level).lef) || status=1; \
	  exit $$status

pnr-rfu_top-congestion: $(call pnr_work,rfu_top)/grt.def
	python3 $(PNR_ROOT)/flow/rfu_top/congestion_map.py $< $(call pnr_results,rfu_top)/route.guide $(pnr_top_lefs) \
	  --png $(call pnr_work,rfu_top)/congestion.png > $(call pnr_work,rfu_top)/congestion_keepout.txt
	python3 $(PNR_ROOT)/flow/rfu_top/congestion_map.py $< $(call pnr_results,rfu_top)/route.guide $(pnr_top_lefs) \
	  --png $(call pnr_work,rfu_top)/congestion_keepout.png --window 60 60 140 140 --scale 4 > /dev/null
	cat $(call pnr_work,rfu_top)/congestion_keepout.txt

pnr-rfu_top-image: $(call pnr_work,rfu_top)/final.def
	cd $(call pnr_work,rfu_top) && QT_QPA_PLATFORM=offscreen DEF=final.def IMAGE=layout_full.png \
	  PARTITION_LEFS="$(foreach level,$(PNR_PARTITIONS),$(call pnr_view_dir,$(level))/$(level).lef)" \
	  $(OPENROAD_VIEWER) -exit -no_splash -gui $(PNR_ROOT)/flow/rfu_top/layout_image.tcl > layout_image.log 2>&1
	convert $(call pnr_work,rfu_top)/layout_full.png -resize 480x480 $(call pnr_work,rfu_top)/layout.png
	test -s $(call pnr_work,rfu_top)/layout.png

# Typical views of the partitions for the top's typical corner, written from
# their final databases into the top's own folder
pnr_macros_rfu_bank := fakeregfile_128x64 fakeram_256x64
pnr_macros_rfu_frontend := fakeram_256x128

define pnr_typical_view_rule
$(PNR_BUILD)/rfu_top/views/$(1)_typical.lib: $(call pnr_results,$(1))/6_final.odb $(call pnr_results,$(1))/6_views.sdc \
  $(call pnr_results,$(1))/6_final.spef $(PNR_ROOT)/flow/rfu_top/typical_views.tcl
	mkdir -p $(PNR_BUILD)/rfu_top/views
	LEVEL=$(1) PARTITION_RESULTS=$(call pnr_results,$(1)) PARTITION_MACROS="$(pnr_macros_$(1))" VIEW=$$@ FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_EXE) -exit -no_init $(PNR_ROOT)/flow/rfu_top/typical_views.tcl > $(PNR_BUILD)/rfu_top/views/$(1)_typical.log 2>&1
	test -s $$@
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_typical_view_rule,$(level))))

.PHONY: pnr-rfu_top-typical-views
pnr-rfu_top-typical-views: $(foreach level,$(PNR_PARTITIONS),$(PNR_BUILD)/rfu_top/views/$(level)_typical.lib)
