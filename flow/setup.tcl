source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated with M5's resistance (19 ohm/um) in place of
# the platform's 51 ohm/um, which overstates the tree's insertion delay.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
