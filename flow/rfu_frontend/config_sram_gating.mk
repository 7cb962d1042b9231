# Front-end partition of release 1.5, 1.0 GHz part: the settings of the 1.0 GHz part,
# laid out again from the copy with SRAM clock gating
include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree and repair
# The first layout ended at +4.8 ps of hold at FF from desc_valid, the path
# and overshoot that the 1.1 GHz grade met, and flat timing reads hold inside
# a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 20
