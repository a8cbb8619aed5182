# Wire parasitics for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the supply layers no resistance, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets route on M5 and above, so their estimate takes M5's values
# rather than the platform's average.
set_wire_rc -clock -layer M5
