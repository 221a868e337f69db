# wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire estimate (51 ohm/um) averages all layers, but the
# tree is routed on M5 and above
set_wire_rc -clock -layer M5

# the platform gives M8 and M9 no resistance, which stops any drop analysis
# (PSM-0021). values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
