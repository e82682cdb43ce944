source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis. The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
