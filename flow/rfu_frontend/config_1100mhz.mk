# Front-end partition, 1.1 GHz grade: the settings of the 1.0 GHz part, with
# the grade's own below
include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree and repair
# The hold repair overshot its 10 ps margin at desc_valid by 5 ps, and flat
# timing reads hold inside a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 20
