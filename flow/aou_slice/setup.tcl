# wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire estimate (51 ohm/um) averages all layers, but the
# tree is routed on M5 and above
set_wire_rc -clock -layer M5
