# Front-end partition of release 1.5, 1.0 GHz part: the settings of the 1.0 GHz part,
# laid out again from the copy with SRAM clock gating
include $(dir $(DESIGN_CONFIG))config.mk
