# The 1.1 GHz speed grade on gatesyn and laypnr. A make of its own, with
# GRADE set, builds every level from the grade's design descriptions,
# constraints and layout settings into build/grade_1100mhz: synthesis, the
# partitions' layouts, their spare cells and views, then the top's layout and
# spare cells. The grade's partition LEFs are compared with release 1.3's,
# and its sign-off configurations hold its pins and outlines to 1.3's final
# DEFs, so release 1.3's layouts are built first.

GRADE_NAME := 1100mhz
GRADE_HOME := build/grade_$(GRADE_NAME)
grade_make = $(MAKE) --no-print-directory GRADE=$(GRADE_NAME)

.PHONY: grade-synth grade-partitions grade-top grade-layouts grade-early grade-check-floorplan \
  grade-check-partitions grade-equiv

grade-synth: error-source-src
	$(grade_make) synth

# Partitions first, then the top, which reads their views and GDS
grade-partitions: grade-synth error-source-views spare-views-rfu_frontend
	$(grade_make) spare-views
grade-top: grade-partitions error-source-top
	$(grade_make) spare-layout-rfu_top
grade-layouts: grade-top

# The grade's bank through global placement, for CI: the floorplan and scan
# targets, and sign-off's early run on the placed DEF
grade-check-floorplan: grade-synth
	$(grade_make) pnr-rfu_bank-check
grade-early: grade-check-floorplan
	signoff run signoff/rfu_bank_$(GRADE_NAME).toml --early $(GRADE_HOME)/rfu_bank/placed.def \
	  -j $(SIGNOFF_JOBS) --out build/signoff/rfu_bank_$(GRADE_NAME).early

# Floorplan and scan targets of both partitions of the grade, for make signoff
grade-check-partitions: grade-synth
	$(grade_make) pnr-rfu_bank-check pnr-rfu_frontend-check

# Equivalence of the grade's synthesized netlists with the 1.3 copy
grade-equiv: grade-synth
	$(grade_make) equiv

# The grade's top keeps the pins of release 1.3's top, read from its final DEF
ifneq ($(GRADE),)
pnr_inputs_rfu_top += $(PNR_ROOT)/build/rfu_top/pnr/results/asap7/rfu_top/error_source/final.def
endif
