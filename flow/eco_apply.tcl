# ECO stage, in-place mode, second step: the changes that flow/eco.tcl kept, made on the routed database
#
# Each line of route/5_3_eco_changes.txt names a cell, its new master and its new place. The master is
# swapped with odb alone, which keeps every wire, and the step stops if the new master's height or
# signal pin shapes differ from the old one's, if a signal pin of the cell moves, if the placement is
# no longer legal, or if any signal net has fewer wires than before. The route stage's extraction then
# times the result, since no wire changed.

set build $::env(BUILD_DIR)
set report_dir $build/reports

read_db $build/route/5_route.odb
source flow/libs.tcl
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rotondo_hqs_flow.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc routed_nets {block} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      incr routed
    }
  }
  return $routed
}
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $pins]
}
proc pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend boxes [list [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

set routed_before [routed_nets $block]
set list_file $build/route/5_3_eco_changes.txt
if {![file exists $list_file]} {
  error "in-place ECO: no change list at $list_file"
}
set changes [open $list_file]
set applied 0
while {[gets $changes line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "in-place ECO: cannot read the change '$line'"
  }
  lassign $fields name master_name x y
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "in-place ECO: no cell $name or no master $master_name"
  }
  set old [$inst getMaster]
  if {[$master getHeight] != [$old getHeight] || [master_pins $master] ne [master_pins $old]} {
    error "in-place ECO: $master_name does not keep the height and pins of [$old getName] ($name)"
  }
  set pins [pin_boxes $inst]
  $inst swapMaster $master
  $inst setLocation $x $y
  if {[pin_boxes $inst] ne $pins} {
    error "in-place ECO: a pin of $name moved with $master_name"
  }
  incr applied
}
close $changes
check_placement
set routed_after [routed_nets $block]
puts "in-place ECO: $applied changes made; signal nets with wires: $routed_before before, $routed_after after"
if {$routed_after != $routed_before} {
  error "in-place ECO: [expr {$routed_before - $routed_after}] nets lost their wires"
}

foreach corner {slow fast} {
  read_spef -corner $corner $build/route/5_route.spef
}
foreach corner {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  puts [format "in-place ECO, route stage's extraction, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $corner $setup $tns $hold]
}
puts "slew and capacitance violators: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report_dir/5_3_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/5_3_eco_hold.rpt
write_db $build/route/5_3_eco.odb
file copy -force $build/route/5_route.spef $build/route/5_3_eco.spef
