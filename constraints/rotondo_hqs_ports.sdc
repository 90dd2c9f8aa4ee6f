# Port budget helper, shared by the modes

# Inputs and outputs alike get the outside's share as -max and nothing as -min.
proc port_budget {patterns outside budget} {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      error "port_budget: no port matches $pattern"
    }
  }
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
