# Bank partition
export DESIGN_NAME = rfu_bank
export DESIGN_NICKNAME = rfu_bank
export PLATFORM = asap7
export FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))../scripts)

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export BANK_MACROS = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform's own list bars every scan flop, and its assignment comes after this file.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

# Floorplan
# Synthesis gives 4,128 um2 of cells and macros (1,826 of them macros), so 54%
# asks for 7,645 um2 of core. Its height, 70.2 um (260 rows, an even count so
# that the rails of an MX copy match), leaves the top a corridor of 52.9 um,
# and the width follows: 108.918 um (2,017 sites).
export DIE_AREA = 0 0 111.078 72.360
export CORE_AREA = 1.080 1.080 109.998 71.280
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
# The bank draws about 51 mW, and the top feeds each M6 supply pin from the M7
# straps above it. Pins of 0.576 um (twice the front end's) halve the run
# along each pin to the top's vias and take twice the cuts a via.
export PDN_M6_WIDTH = 0.576
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/vt_plan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export SLVT_LIMIT_PCT = 30

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# The hold margin is in ps, the time unit of the libraries.
export HOLD_SLACK_MARGIN = 10
