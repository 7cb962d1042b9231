# Bank partition of release 1.5, 1.0 GHz part: the settings of the 1.0 GHz part,
# laid out again from the copy with SRAM clock gating
include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree
# The tree builder hangs the SRAM clock gates on a long first-level net, whose
# slew at the gates' clock pins read up to 66 ps at SS in flat timing. Each
# group of gates gets a clock buffer of its own beside it after the tree.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_sram_gates.tcl
