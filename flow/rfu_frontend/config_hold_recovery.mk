# Front-end partition of release 1.6, 1.0 GHz part: the settings of release 1.5, with
# the clock transition held and the scan chains ordered along the tree
include $(dir $(DESIGN_CONFIG))config_sram_gating.mk

# Clock tree
# After the tree and ahead of repair: the SRAM gates' buffers, a stronger
# driver for every clock net over 50 ps at SS (the routed wires take some of
# the 10 ps left to the limit), and the scan chains ordered along the clock
# nets, in bands of 10 um.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_hold_recovery.tcl
export CLOCK_SLEW_TARGET_PS = 50
export SCAN_ORDER_BAND_UM = 10
