# Top level of release 1.5, 1.0 GHz part: the settings of the 1.0 GHz part,
# with that part's partitions and their spare cells
FRONTEND_VIEWS = $(BUILD)/eco/spare_cells/rfu_frontend/views
BANK_VIEWS = $(BUILD)/eco/spare_cells/rfu_bank/views
include $(dir $(DESIGN_CONFIG))config.mk
export ADDITIONAL_GDS = $(BUILD)/rfu_frontend/pnr/results/asap7/rfu_frontend/spare_cells/6_final.gds \
  $(BUILD)/rfu_bank/pnr/results/asap7/rfu_bank/spare_cells/6_final.gds

# Placement
# Every port keeps the place that it has in release 1.3's final layout
export PIN_PLACE_DEF = $(PROJECT)/build/rfu_top/pnr/results/asap7/rfu_top/error_source/final.def
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins_kept.tcl

# Routing
# With the new partitions' views the global-route step's design repair buffers
# thousands of nets against crosstalk and overflows routing, as at the 1.1 GHz
# grade's top. It is left out, and its timing repair runs before detailed
# routing instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
