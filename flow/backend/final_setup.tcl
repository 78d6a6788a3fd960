# UPPER LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, and the drop analysis of the supply straps there
# stops without it. The resistance is the kit's extraction rules'; the capacitance is that of M7,
# since no signal runs on these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
