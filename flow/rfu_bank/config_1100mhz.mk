# Bank partition, 1.1 GHz grade: the settings of the 1.0 GHz part, with the
# grade's own below
include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree and repair
# At 909 ps one B1 to B2 path (decode and encode of the injection mask) is
# left with a few picoseconds, because repair stops at zero slack. A margin
# of 20 ps lets it size up and use SLVT there.
export SETUP_SLACK_MARGIN = 20
