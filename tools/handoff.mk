# Hand-off views of every level, gathered in build/handoff with a manifest

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_ROOT)/build/handoff-work
HANDOFF_FLAT = $(OWN_BUILD)/flat
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/flow/scripts

.PHONY: handoff handoff-layouts handoff-flat-timing pnr-rfu_top-views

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

# Layouts and views in two calls, partitions first. The top's stages read the
# partitions' views and GDS but do not depend on their rules, so one call with
# -j could start the top too early.
handoff-layouts:
	$(MAKE) --no-print-directory pnr-rfu_bank-views pnr-rfu_frontend-views
	$(MAKE) --no-print-directory pnr-rfu_top-views pnr-rfu_top-typical-views

# Flat timing on the parasitics that go into the hand-off. When sign-off's
# extraction is not current for every level, the check is pointed at the
# layout flow's files by emptying own_from_signoff. A FAIL verdict is recorded
# and does not stop the hand-off, but a session that leaves no report does.
handoff-flat-timing: handoff-layouts
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_FLAT)
	rm -f $(HANDOFF_FLAT)/*.rpt $(HANDOFF_WORK)/flat-timing.log
	source=$$(python3 $(HANDOFF_SCRIPTS)/handoff.py parasitics --root $(HANDOFF_ROOT)) || exit 1; \
	FLAT_REPORT_DIR=$(HANDOFF_FLAT) $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/checks.mk flat-timing \
	  $$(test "$$source" = signoff || echo own_from_signoff=) > $(HANDOFF_WORK)/flat-timing.log 2>&1 || true
	grep "^flat-timing" $(HANDOFF_WORK)/flat-timing.log

handoff: handoff-flat-timing workload-log
	python3 $(HANDOFF_SCRIPTS)/port_budgets.py \
	  $(foreach level,rfu_bank rfu_frontend,$(foreach mode,func shift,$(HANDOFF_ROOT)/constraints/$(level).$(mode).sdc)) \
	  > $(HANDOFF_WORK)/port_budgets.csv
	python3 $(HANDOFF_SCRIPTS)/handoff.py collect --root $(HANDOFF_ROOT) --out $(HANDOFF_DIR) \
	  --flat $(HANDOFF_FLAT) --budgets $(HANDOFF_WORK)/port_budgets.csv --workload $(HANDOFF_ROOT)/build/workload
