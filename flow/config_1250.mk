# The 1.25 GHz grade's flow configuration: the base part's, with the grade's settings on top.
include $(dir $(DESIGN_CONFIG))config.mk
include $(dir $(DESIGN_CONFIG))grade_1250.mk
