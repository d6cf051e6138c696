# ----------------------------------------------------------------------------
# rc.tcl : wire parasitics for estimates and grid analysis
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# Clock wires are planned on M5, far below the platform's mixed 51 ohm/um.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
