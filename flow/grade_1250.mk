# THE 1.25 GHZ GRADE
# Settings of the grade with clk_dec at 800 ps, over the base part's (flow/config.mk and
# flow/backend_config.mk). Outline, pins, banks, grid, reserved tracks and scan are the base part's.
