# Wire RC, cell restrictions and routing layers, once the design is linked

source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# Cell restrictions
# The platform's list, less the scan flops that the swap brings in, plus DFFHQx4.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# Signals stay on M2 to M7, and M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
