# Grid trial: a design aid for sizing the power grid, not a sign-off check.
#
# Reads a routed database (GRID_DB), removes its supply wires and pins, builds the grid again with a
# variant of the grid script (GRID_SCRIPT, by default flow/pdn.tcl), sets each instance's power from a
# table (GRID_POWER: instance name, then total watts in the sixth column, as in the power table of a
# sign-off run) with the specification's SRAM powers added, feeds the net GRID_NET at points on the
# middle of the strip, 24 um apart (VDD from x = 9.08 um, VSS from 5.08 um), and runs OpenROAD's
# static analysis. Wire resistances are set per layer from GRID_OHMS (layer, ohms a square or a cut).
# It prints the worst drop; the voltage of every supply pin goes to GRID_OUT. It stops if a feed point
# misses the net's M9 straps.

set db $::env(GRID_DB)
set script [expr {[info exists ::env(GRID_SCRIPT)] ? $::env(GRID_SCRIPT) : "flow/pdn.tcl"}]
set net_name $::env(GRID_NET)
read_db $db
set srams {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
}
source $script

foreach {layer ohms} $::env(GRID_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance powers; the SRAMs get the specification's figure on top of their Liberty's
set sram_watts [dict create fakeram_256x64 2.0e-3 fakeram7_64x256 2.5e-3 fakeregfile_128x64 1.2e-3]
set by_name [dict create]
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set table [open $::env(GRID_POWER)]
gets $table
set count 0
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 0]
  if {![dict exists $by_name $name]} { error "instance $name of the power table is not in the database" }
  set inst [dict get $by_name $name]
  set watts [lindex $fields 5]
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_watts $master]} { set watts [expr {$watts + [dict get $sram_watts $master]}] }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr count
}
close $table
if {$count != [dict size $by_name]} {
  puts "powers set on $count of [dict size $by_name] instances"
}

# Feed points: the net's M9 pins become plain wires, and one pin holds the points
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
set straps {}
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] {
    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    if {[[$box getTechLayer] getName] eq "M9"} { lappend straps [list [$box xMin] [$box xMax]] }
  }
  odb::dbBPin_destroy $pin
} }
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set first [dict get {VDD 9080 VSS 5080} $net_name]
for {set k 0} {$k < 20} {incr k} {
  set x [expr {$first + 24000 * $k}]
  set hit 0
  foreach strap $straps { if {[lindex $strap 0] <= $x - 800 && [lindex $strap 1] >= $x + 800} { set hit 1 } }
  if {!$hit} { error "feed point at x = $x nm misses the M9 straps of $net_name" }
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - 800}] 39700 [expr {$x + 800}] 41300
}
$pin setPlacementStatus FIRM
puts "$net_name: 20 feed points on [llength $straps] M9 straps"
analyze_power_grid -net $net_name -voltage_file $::env(GRID_OUT)
