# Front-end partition of release 1.5, 1.1 GHz grade: the grade's settings, laid out
# again from the copy with SRAM clock gating
include $(dir $(DESIGN_CONFIG))config_1100mhz.mk
