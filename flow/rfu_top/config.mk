# Top level of Sharda-RFU: partitions as abstracts, top logic in the corridor

export DESIGN_NAME = rfu_top
export DESIGN_NICKNAME = rfu_top
export PLATFORM = asap7

TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_SCRIPTS = $(abspath $(TOP_FLOW)/../scripts)
PROJECT ?= $(abspath $(TOP_FLOW)/../..)
BUILD ?= $(PROJECT)/build

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD)/rfu_top/synth/rfu_top.v
export SDC_FILE ?= $(PROJECT)/constraints/rfu_top.flow.sdc

# Cells
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# The platform's own list bars every scan flop, and its assignment comes after this file.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

# Partition abstracts
FRONTEND_VIEWS ?= $(BUILD)/rfu_frontend/views
BANK_VIEWS ?= $(BUILD)/rfu_bank/views
export ADDITIONAL_LEFS += $(FRONTEND_VIEWS)/rfu_frontend.lef $(BANK_VIEWS)/rfu_bank.lef
export ADDITIONAL_LIBS += $(FRONTEND_VIEWS)/rfu_frontend_slow.lib $(BANK_VIEWS)/rfu_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FRONTEND_VIEWS)/rfu_frontend_slow.lib $(BANK_VIEWS)/rfu_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FRONTEND_VIEWS)/rfu_frontend_fast.lib $(BANK_VIEWS)/rfu_bank_fast.lib

# Partition layouts, merged into the top's GDS
export ADDITIONAL_GDS = $(BUILD)/rfu_frontend/pnr/results/asap7/rfu_frontend/base/6_final.gds \
  $(BUILD)/rfu_bank/pnr/results/asap7/rfu_bank/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The die is 3:2 on the placement grid (746 rows of 0.27 um tall, 5,595 sites of
# 0.054 um wide) and leaves the front end 0.81 um above and below, and a strip
# for the descriptor's port buffers west of it.
export DIE_AREA = 0 0 302.130 201.420
export CORE_AREA = 1.080 1.080 301.050 200.340
export PORT_BUFFER_STRIP = 5.4
export MONITOR_KEEPOUT_SIZE = 25
export MONITOR_KEEPOUT_X = 0.3
export MONITOR_KEEPOUT_MARGIN = 2
# Channels stay under 10 um once the partitions are snapped to the tracks
export PARTITION_CHANNEL = 9.5
export CORRIDOR_MIN_HEIGHT = 50
export CORRIDOR_MIN_ROW = 14
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export CORRIDOR_FENCE_DENSITY = 0.4
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_keepout.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
# Horizontal pins on M4, which carries no strap, so that a descriptor pin never
# faces an M6 strap of the buffer strip.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The 31 clock, reset and scan pins share a 3 um channel, which holds them
# only on every M5 track.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.55

# Top chains 1 and 0 take the corridor's flops. Bits 13 to 2 belong to the
# partitions and are wired in the RTL.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 0 1
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/vt_plan.tcl
export SLVT_LIMIT_PCT = 30

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
