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

# Electrical repair
# repair_design leaves alone a net whose value case analysis fixes, and the flow's constraints fix
# test_mode at 0 (the functional mode). Its net runs from the port buffer at the west end to the reset
# stage of every unit along the strip, and kept a slew of 5.9 ns at placement (196 pins over the limit
# after a repair on the placed database of commit 839ab82, none with the case analysis lifted). The case
# analysis is lifted for the repair only, which looks at slew, capacitance and fanout, not at paths.
proc repair_design_all_nets {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}
