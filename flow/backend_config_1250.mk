# The 1.25 GHz grade's configuration of the stages after placement: the base part's, with the
# grade's settings on top.
include $(dir $(DESIGN_CONFIG))backend_config.mk
include $(dir $(DESIGN_CONFIG))grade_1250.mk
