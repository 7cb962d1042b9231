# Top level of release 1.6, 1.0 GHz part: the settings of release 1.5, with
# the clock transition held and the scan chains ordered along the tree
include $(dir $(DESIGN_CONFIG))config_sram_gating.mk

# Clock tree
# After the tree and ahead of repair: a stronger driver for every clock net
# over 55 ps at SS, and the scan chains ordered along the clock nets, in bands
# of 10 um. The top's tree is balanced across the partitions' clock pins, and
# at 50 ps a repeater put into one branch after the tree moved that branch's
# registers (run record hold-recovery-4), so only nets near the limit are
# mended here.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_hold_recovery.tcl
export CLOCK_SLEW_TARGET_PS = 55
export SCAN_ORDER_BAND_UM = 10
