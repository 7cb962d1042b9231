# Own sign-off checks: flat timing on laypnr, scan and reset simulations on poppy

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_SCRIPTS := $(OWN_ROOT)/signoff/own
FLOW_HOME ?= /opt/orfs/flow
OWN_TIMEOUT ?= 1800
OWN_STA ?= laypnr -threads 3 -no_splash -no_init -exit
OWN_SIM ?= poppy sim -nospecify -timescale 1ns/1ps --threads 2 --build-threads 3
OWN_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_LEF := $(FLOW_HOME)/platforms/asap7/lef
OWN_SRAM_MODELS := $(addprefix $(OWN_ROOT)/rtl/models/,fakeram_256x128.sv fakeregfile_128x64.sv fakeram_256x64.sv)

# Release under check: its sign-off run and layout variant of each level, the
# partitions' abstracts and the top's final DEF. Release 1.1 changes only the
# bank (ECO error_index). The top keeps the netlist and wiring of 1.0, so its
# flow files stay those of variant base. Release 1.2 adds spare cells to every
# level (variant spare_cells). Release 1.3 changes the bank's metal only
# (variant error_source); its front end is that of 1.2, and its top is the
# 1.2 top with the 1.3 bank's GDS. Release 1.4 is the 1.1 GHz grade, every
# level laid out again with spare cells (variant spare_cells in
# build/grade_1100mhz). Release 1.5 is the SRAM gating copy laid
# out again in both parts, 1.5 at 1.0 GHz (build/part_sram_gating) and
# 1.5-1100mhz for the grade (build/part_1100mhz_sram_gating), each with its
# own constraints and the check of the SRAM clock gates. Release 1.6, the
# default, lays out both parts again (build/part_hold_recovery and
# build/part_1100mhz_hold_recovery), with the transition judged at every pin
# of the clock tree, in flat timing and at each level alone, and flat hold
# held to +8 ps. The top's DEF is the one that its sign-off configuration
# names, because the flow's 6_final.def drops the keep-out's routing
# blockages.
OWN_RELEASE ?= 1.6
OWN_FRONTEND_LEF := $(OWN_ROOT)/build/rfu_frontend/views/rfu_frontend.lef
own_run_rfu_frontend := rfu_frontend
own_variant_rfu_frontend := base
own_variant_rfu_top := base
ifeq ($(OWN_RELEASE),1.0)
own_run_rfu_bank := rfu_bank
own_run_rfu_top := rfu_top
own_variant_rfu_bank := base
OWN_BANK_LEF := $(OWN_ROOT)/build/rfu_bank/views/rfu_bank.lef
OWN_TOP_DEF := $(OWN_ROOT)/build/rfu_top/pnr/final.def
else ifeq ($(OWN_RELEASE),1.1)
own_run_rfu_bank := rfu_bank_error_index
own_run_rfu_top := rfu_top_error_index
own_variant_rfu_bank := error_index
OWN_BANK_LEF := $(OWN_ROOT)/build/eco/error_index/rfu_bank/views/rfu_bank.lef
OWN_TOP_DEF := $(OWN_ROOT)/build/eco/error_index/rfu_top/final.def
else ifeq ($(OWN_RELEASE),1.2)
own_run_rfu_bank := rfu_bank_spare_cells
own_run_rfu_frontend := rfu_frontend_spare_cells
own_run_rfu_top := rfu_top_spare_cells
own_variant_rfu_bank := spare_cells
own_variant_rfu_frontend := spare_cells
own_variant_rfu_top := spare_cells
OWN_BANK_LEF := $(OWN_ROOT)/build/eco/spare_cells/rfu_bank/views/rfu_bank.lef
OWN_FRONTEND_LEF := $(OWN_ROOT)/build/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef
OWN_TOP_DEF := $(OWN_ROOT)/build/rfu_top/pnr/results/asap7/rfu_top/spare_cells/final.def
else ifeq ($(OWN_RELEASE),1.3)
own_run_rfu_bank := rfu_bank_error_source
own_run_rfu_frontend := rfu_frontend_spare_cells
own_run_rfu_top := rfu_top_error_source
own_variant_rfu_bank := error_source
own_variant_rfu_frontend := spare_cells
own_variant_rfu_top := error_source
OWN_BANK_LEF := $(OWN_ROOT)/build/eco/error_source/rfu_bank/views/rfu_bank.lef
OWN_FRONTEND_LEF := $(OWN_ROOT)/build/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef
OWN_TOP_DEF := $(OWN_ROOT)/build/rfu_top/pnr/results/asap7/rfu_top/error_source/final.def
else ifeq ($(OWN_RELEASE),1.4)
own_run_rfu_bank := rfu_bank_1100mhz
own_run_rfu_frontend := rfu_frontend_1100mhz
own_run_rfu_top := rfu_top_1100mhz
own_variant_rfu_bank := spare_cells
own_variant_rfu_frontend := spare_cells
own_variant_rfu_top := spare_cells
OWN_LAYOUTS := $(OWN_ROOT)/build/grade_1100mhz
OWN_BANK_LEF := $(OWN_LAYOUTS)/eco/spare_cells/rfu_bank/views/rfu_bank.lef
OWN_FRONTEND_LEF := $(OWN_LAYOUTS)/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef
OWN_TOP_DEF := $(OWN_LAYOUTS)/rfu_top/pnr/results/asap7/rfu_top/spare_cells/final.def
OWN_GRADE := _1100mhz
OWN_CLOCK_SLEW_PS := 60
else ifneq ($(filter 1.5 1.5-1100mhz,$(OWN_RELEASE)),)
own_part := $(if $(filter 1.5-1100mhz,$(OWN_RELEASE)),1100mhz_sram_gating,sram_gating)
own_run_rfu_bank := rfu_bank_$(own_part)
own_run_rfu_frontend := rfu_frontend_$(own_part)
own_run_rfu_top := rfu_top_$(own_part)
own_variant_rfu_bank := spare_cells
own_variant_rfu_frontend := spare_cells
own_variant_rfu_top := spare_cells
OWN_LAYOUTS := $(OWN_ROOT)/build/part_$(own_part)
OWN_BANK_LEF := $(OWN_LAYOUTS)/eco/spare_cells/rfu_bank/views/rfu_bank.lef
OWN_FRONTEND_LEF := $(OWN_LAYOUTS)/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef
OWN_TOP_DEF := $(OWN_LAYOUTS)/rfu_top/pnr/results/asap7/rfu_top/spare_cells/final.def
OWN_GRADE := _$(own_part)
OWN_SDC_SUFFIX := $(if $(filter 1.5-1100mhz,$(OWN_RELEASE)),_1100mhz,_sram_gating)
OWN_CLOCK_SLEW_PS := 60
OWN_SRAM_GATES := 1
else ifneq ($(filter 1.6 1.6-1100mhz,$(OWN_RELEASE)),)
own_part := $(if $(filter 1.6-1100mhz,$(OWN_RELEASE)),1100mhz_hold_recovery,hold_recovery)
own_run_rfu_bank := rfu_bank_$(own_part)
own_run_rfu_frontend := rfu_frontend_$(own_part)
own_run_rfu_top := rfu_top_$(own_part)
own_variant_rfu_bank := spare_cells
own_variant_rfu_frontend := spare_cells
own_variant_rfu_top := spare_cells
OWN_LAYOUTS := $(OWN_ROOT)/build/part_$(own_part)
OWN_BANK_LEF := $(OWN_LAYOUTS)/eco/spare_cells/rfu_bank/views/rfu_bank.lef
OWN_FRONTEND_LEF := $(OWN_LAYOUTS)/eco/spare_cells/rfu_frontend/views/rfu_frontend.lef
OWN_TOP_DEF := $(OWN_LAYOUTS)/rfu_top/pnr/results/asap7/rfu_top/spare_cells/final.def
OWN_GRADE := _$(own_part)
OWN_SDC_SUFFIX := _$(own_part)
OWN_CLOCK_SLEW_PS := 60
OWN_CLOCK_TREE := 1
OWN_FLAT_HOLD_PS := 8
OWN_SRAM_GATES := 1
else
$(error OWN_RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.5-1100mhz, 1.6 or 1.6-1100mhz, not "$(OWN_RELEASE)")
endif
OWN_BUILD ?= $(OWN_ROOT)/build/checks/$(OWN_RELEASE)

# Release 1.4 is the 1.1 GHz grade: its layouts are in a folder of their own,
# and its constraints and layout settings carry the grade's name
OWN_LAYOUTS ?= $(OWN_ROOT)/build
OWN_GRADE ?=
OWN_CLOCK_SLEW_PS ?=
OWN_CLOCK_TREE ?=
OWN_FLAT_HOLD_PS ?=
OWN_SDC_SUFFIX ?= $(OWN_GRADE)
own_sdc = $(OWN_ROOT)/constraints/rfu_top$(OWN_SDC_SUFFIX).$(1).sdc

# Final netlist and parasitics of a level, and the top's final DEF: sign-off's
# own when the release's whole run has written them, else the layout flow's
own_signoff = $(OWN_ROOT)/build/signoff/$(own_run_$(1))
own_flow = $(OWN_LAYOUTS)/$(1)/pnr/results/asap7/$(1)/$(own_variant_$(1))
own_corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
own_from_signoff = $(and $(wildcard $(call own_signoff,$(1))/layout/final.v),$(wildcard $(call own_signoff,$(1))/parasitics/SS.spef),$(wildcard $(call own_signoff,$(1))/parasitics/FF.spef))
own_netlist = $(if $(call own_from_signoff,$(1)),$(call own_signoff,$(1))/layout/final.v,$(call own_flow,$(1))/6_final.v)
own_spef = $(if $(call own_from_signoff,$(1)),$(call own_signoff,$(1))/parasitics/$(call own_corner_tag,$(2)).spef,$(call own_flow,$(1))/6_final.spef)
own_top_def = $(firstword $(wildcard $(call own_signoff,rfu_top)/layout/final.def) $(OWN_TOP_DEF))

OWN_CHECKS := flat-timing scan-shift x-after-reset floorplan-targets ir-share \
  $(if $(filter-out 1.0 1.1,$(OWN_RELEASE)),spare-cells) $(if $(OWN_SRAM_GATES),sram-gates) \
  $(if $(OWN_CLOCK_TREE),clock-transition)
OWN_LEVELS := rfu_bank rfu_frontend rfu_top

.PHONY: own-checks $(OWN_CHECKS) $(foreach check,scan-shift x-after-reset,$(addprefix $(check)-,$(OWN_LEVELS)))

# Every check runs, whatever the others gave
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(OWN_ROOT)/tools/checks.mk OWN_RELEASE=$(OWN_RELEASE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "own-checks: PASS"

# One session for each mode and corner
own_flat_log = $(OWN_BUILD)/flat/$(1).$(2).log
define own_flat_session
echo "flat-timing $(1) $(2): $(call own_netlist,rfu_top) $(call own_spef,rfu_top,$(2)) $(call own_netlist,rfu_frontend) $(call own_spef,rfu_frontend,$(2)) $(call own_netlist,rfu_bank) $(call own_spef,rfu_bank,$(2))"; \
(cd $(OWN_ROOT) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) FLAT_SDC=$(call own_sdc,$(1)) \
  FLAT_CLOCK_SLEW_PS=$(OWN_CLOCK_SLEW_PS) FLAT_CLOCK_TREE=$(OWN_CLOCK_TREE) FLAT_HOLD_TARGET_PS=$(OWN_FLAT_HOLD_PS) \
  FLAT_TOP_NETLIST=$(call own_netlist,rfu_top) FLAT_TOP_SPEF=$(call own_spef,rfu_top,$(2)) \
  FLAT_FRONTEND_NETLIST=$(call own_netlist,rfu_frontend) FLAT_FRONTEND_SPEF=$(call own_spef,rfu_frontend,$(2)) \
  FLAT_BANK_NETLIST=$(call own_netlist,rfu_bank) FLAT_BANK_SPEF=$(call own_spef,rfu_bank,$(2)) \
  timeout $(OWN_TIMEOUT) $(OWN_STA) $(OWN_SCRIPTS)/flat_timing.tcl) > $(call own_flat_log,$(1),$(2)) 2>&1; \
rc=$$?; \
grep "^flat-timing $(1) $(2):" $(call own_flat_log,$(1),$(2)); \
grep -q "^flat-timing $(1) $(2): worst setup slack .*\(PASS\|FAIL\)" $(call own_flat_log,$(1),$(2)) || \
  echo "flat-timing $(1) $(2): FAIL (exit $$rc with no verdict, see $(call own_flat_log,$(1),$(2)))"; \
if [ $$rc -ne 0 ] || ! grep -q "^flat-timing $(1) $(2): worst setup slack .*: PASS$$" $(call own_flat_log,$(1),$(2)); then status=1; fi;
endef

flat-timing:
	@mkdir -p $(OWN_BUILD)/flat
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call own_flat_session,$(mode),$(corner)))) \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; echo "flat-timing: PASS"

# Scan shift and reset simulations of each level; the top runs with the partitions' netlists
own_sim_netlists = --netlist $(call own_netlist,$(1)) \
  $(if $(filter rfu_top,$(1)),--netlist $(call own_netlist,rfu_frontend) --netlist $(call own_netlist,rfu_bank))
own_sim_models_rfu_bank := fakeregfile_128x64.sv fakeram_256x64.sv
own_sim_models_rfu_frontend := fakeram_256x128.sv
own_sim_models_rfu_top := fakeram_256x128.sv fakeregfile_128x64.sv fakeram_256x64.sv
own_sim_args = --level $(1) $(call own_sim_netlists,$(1)) \
  $(foreach model,$(own_sim_models_$(1)),--model $(OWN_ROOT)/rtl/models/$(model)) \
  --cells $(OWN_CELL_MODELS) --simulator "$(OWN_SIM)" --timeout $(OWN_TIMEOUT)

define own_sim_rules
scan-shift-$(1):
	@python3 $(OWN_SCRIPTS)/scan_shift.py $(call own_sim_args,$(1)) --work $(OWN_BUILD)/scan/$(1)
x-after-reset-$(1):
	@python3 $(OWN_SCRIPTS)/x_after_reset.py $(call own_sim_args,$(1)) --work $(OWN_BUILD)/reset/$(1)
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call own_sim_rules,$(level))))

scan-shift x-after-reset:
	@failed=""; \
	for level in $(OWN_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(OWN_ROOT)/tools/checks.mk OWN_RELEASE=$(OWN_RELEASE) $@-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL ($${failed# })"; exit 1; fi; echo "$@: PASS"

floorplan-targets:
	@python3 $(OWN_SCRIPTS)/floorplan_targets.py \
	  $(foreach level,$(OWN_LEVELS),--netlist $(level)=$(call own_netlist,$(level))) \
	  --top-def $(own_top_def) --tech-lef $(OWN_LEF)/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(OWN_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram_256x64,--lef $(OWN_LEF)/$(macro).lef) \
	  --lef $(OWN_FRONTEND_LEF) --lef $(OWN_BANK_LEF) \
	  --top-check $(OWN_ROOT)/flow/rfu_top/check_top.py --top-config $(OWN_ROOT)/flow/rfu_top/config$(OWN_GRADE).mk

ir-share:
	@python3 $(OWN_SCRIPTS)/ir_share.py --top $(call own_signoff,rfu_top)/report.json \
	  --partition $(call own_signoff,rfu_bank)/report.json --partition $(call own_signoff,rfu_frontend)/report.json

# Spare cells of release 1.2 and later: the hand-off's lists, free or used,
# the distance targets of the plan (Release 1.2: spare cells) and the spares
# that each release plans to use
OWN_CELL_LEFS := $(OWN_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(OWN_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(OWN_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(addprefix $(OWN_LEF)/,fakeram_256x128.lef fakeregfile_128x64.lef fakeram_256x64.lef)
own_spare_target_rfu_bank := 20
own_spare_target_rfu_frontend := 20
own_spare_target_rfu_top := 30
own_spare_name_rfu_bank := bank
own_spare_name_rfu_frontend := frontend
own_spare_name_rfu_top := top
own_def = $(if $(filter rfu_top,$(1)),$(own_top_def),$(firstword $(wildcard $(call own_signoff,$(1))/layout/final.def) $(call own_flow,$(1))/6_final.def))
own_spare_used_rfu_bank := 0
own_spare_used_rfu_frontend := 0
own_spare_used_rfu_top := 0
own_spare_list_rfu_bank := $(if $(filter 1.3,$(OWN_RELEASE)),$(OWN_ROOT)/eco/error_source/used_spares.csv)
own_spare_args = $(call own_def,$(1)) --level $(own_spare_name_$(1)) $(addprefix --lef ,$(OWN_CELL_LEFS)) \
  $(if $(filter rfu_top,$(1)),--lef $(OWN_FRONTEND_LEF) --lef $(OWN_BANK_LEF)) --target-um $(own_spare_target_$(1)) \
  $(if $(own_spare_list_$(1)),--used-list $(own_spare_list_$(1)),--used $(own_spare_used_$(1)))

.PHONY: spare-cells spare-cells-bad
spare-cells:
	@mkdir -p $(OWN_BUILD)/spare
	@failed=""; \
	for level in $(OWN_LEVELS); do \
	  case $$level in \
	    rfu_bank) args="$(call own_spare_args,rfu_bank)";; \
	    rfu_frontend) args="$(call own_spare_args,rfu_frontend)";; \
	    rfu_top) args="$(call own_spare_args,rfu_top)";; \
	  esac; \
	  python3 $(OWN_SCRIPTS)/spare_cells.py $$args --list $(OWN_BUILD)/spare/spare_cells_$$level.csv \
	    > $(OWN_BUILD)/spare/$$level.log 2>&1 || failed="$$failed $$level"; \
	  grep "largest distance\|: PASS\|: FAIL" $(OWN_BUILD)/spare/$$level.log; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-cells: FAIL ($${failed# })"; exit 1; fi; echo "spare-cells: PASS"

# The check seen failing on bad copies of each level's DEF
spare-cells-bad:
	@mkdir -p $(OWN_BUILD)/spare_bad
	@failed=""; \
	for level in $(OWN_LEVELS); do \
	  case $$level in \
	    rfu_bank) args="$(call own_spare_args,rfu_bank)";; \
	    rfu_frontend) args="$(call own_spare_args,rfu_frontend)";; \
	    rfu_top) args="$(call own_spare_args,rfu_top)";; \
	  esac; \
	  python3 $(OWN_SCRIPTS)/spare_cells_bad.py $$args --work $(OWN_BUILD)/spare_bad/$$level \
	    > $(OWN_BUILD)/spare_bad/$$level.log 2>&1 || failed="$$failed $$level"; \
	  tail -n 15 $(OWN_BUILD)/spare_bad/$$level.log; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-cells-bad: FAIL ($${failed# })"; exit 1; fi; echo "spare-cells-bad: PASS"


# SRAM clock gates of release 1.5: every SRAM clock pin behind a gate of its
# own, each gate beside its pin. The top has no SRAM of its own.
OWN_GATE_LEFS := $(addprefix --lef $(OWN_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef fakeram_256x128.lef)
own_gates_rfu_bank := 9
own_gates_rfu_frontend := 4
own_gate_args = $(call own_netlist,$(1)) --level $(own_spare_name_$(1)) --expect $(own_gates_$(1)) \
  --def $(call own_def,$(1)) $(OWN_GATE_LEFS)

.PHONY: sram-gates sram-gates-bad
sram-gates:
	@mkdir -p $(OWN_BUILD)/gates
	@failed=""; \
	for level in rfu_bank rfu_frontend; do \
	  case $$level in \
	    rfu_bank) args="$(call own_gate_args,rfu_bank)";; \
	    rfu_frontend) args="$(call own_gate_args,rfu_frontend)";; \
	  esac; \
	  python3 $(OWN_SCRIPTS)/sram_gates.py $$args > $(OWN_BUILD)/gates/$$level.log 2>&1 || failed="$$failed $$level"; \
	  grep "largest distance\|: PASS\|: FAIL" $(OWN_BUILD)/gates/$$level.log; \
	done; \
	if [ -n "$$failed" ]; then echo "sram-gates: FAIL ($${failed# })"; exit 1; fi; echo "sram-gates: PASS"

# The check seen failing on bad copies of each partition's netlist
sram-gates-bad:
	@mkdir -p $(OWN_BUILD)/gates_bad
	@failed=""; \
	for level in rfu_bank rfu_frontend; do \
	  case $$level in \
	    rfu_bank) args="$(call own_gate_args,rfu_bank)";; \
	    rfu_frontend) args="$(call own_gate_args,rfu_frontend)";; \
	  esac; \
	  python3 $(OWN_SCRIPTS)/sram_gates_bad.py $$args --work $(OWN_BUILD)/gates_bad/$$level \
	    > $(OWN_BUILD)/gates_bad/$$level.log 2>&1 || failed="$$failed $$level"; \
	  grep "  sram-gates\|^sram-gates-bad" $(OWN_BUILD)/gates_bad/$$level.log; \
	done; \
	if [ -n "$$failed" ]; then echo "sram-gates-bad: FAIL ($${failed# })"; exit 1; fi; echo "sram-gates-bad: PASS"

include $(OWN_ROOT)/tools/clock_transition.mk
include $(OWN_ROOT)/tools/hold_report.mk
