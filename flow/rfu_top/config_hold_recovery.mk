# Top level of release 1.6, 1.0 GHz part: the settings of release 1.5, with
# the clock transition held and the scan chains ordered along the tree
include $(dir $(DESIGN_CONFIG))config_sram_gating.mk

# Clock pin
# The limits drive the clock port with a BUFx2, too weak for the wire from the
# pin in the south channel to the tree's root in the corridor. After the tree,
# a one-row stub at the pin, with a tap at each end and an M5 supply pair up
# the channel, takes a buffer for the pin's load (cts_clock_pin.tcl).
export CLOCK_PIN_BUFFER = BUFx12f_ASAP7_75t_R

# Clock tree
# After the clock pin's buffer and ahead of repair: a stronger driver for
# every clock net over 55 ps at SS, and the scan chains ordered along the
# clock nets, in bands of 10 um. The top's tree is balanced across the
# partitions' clock pins, and at 50 ps a repeater put into one branch after
# the tree moved that branch's registers (run record hold-recovery-4), so
# only nets near the limit are mended here.
export POST_CTS_TCL = $(TOP_FLOW)/cts_clock_pin.tcl
export CLOCK_SLEW_TARGET_PS = 55
export SCAN_ORDER_BAND_UM = 10
