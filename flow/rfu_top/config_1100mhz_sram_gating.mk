# Top level of release 1.5, 1.1 GHz grade: the grade's settings, with the
# grade's partitions of release 1.5
include $(dir $(DESIGN_CONFIG))config_1100mhz.mk
