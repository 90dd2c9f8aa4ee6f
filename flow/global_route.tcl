# Global routing stage: global route, antenna and timing repair

set build $::env(BUILD_DIR)
set input $::env(ROUTE_INPUT)
set report_dir $build/reports
file mkdir $build/route $report_dir

read_db $input
source flow/libs.tcl
source flow/settings.tcl

# The clock is propagated once the tree exists, which is when the clock port drives buffers only.
# A placed database without the tree can be routed too, for a first look at detailed routing.
set ::clock_tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] &&
      ![string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
    break
  }
}
puts "routing $input, clock tree built: $::clock_tree_built"
read_sdc constraints/rotondo_hqs_flow.sdc

proc report_corners {label} {
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts [format "%s, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $tns $hold]
  }
}

# Hold in the shift view: test_mode at 1 opens the reset bypass, which the functional view's case
# analysis (test_mode at 0) closes.
proc report_bypass_hold {label} {
  set_case_analysis 1 [get_ports test_mode]
  foreach corner {slow fast} {
    puts [format "%s, test_mode 1, corner %s: hold WNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
  set_case_analysis 0 [get_ports test_mode]
}

# Clock rules
# Only the trunk keeps its double width and spacing. The tree builder gives the root net of each of
# its trees double spacing as well, which on 1,296 nets across the strip cost the descriptor SRAMs'
# columns the tracks they lacked.
set released 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ni {NULL {}} && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "non-default rule removed from $released clock nets"

# Layer adjustments
# M2 carries the follow-pins and most pin access, so the global router gets 80% of it. M4 and M6 carry
# the traffic along the strip and have no cell pins, only the SRAMs' M4 pins and the grid's straps,
# which the router already sees as blockages, so both keep all of their tracks. Over an SRAM only M6
# runs along the strip. The vertical layers have room to spare. With 75% of M2 and 95% of M4, thirty
# iterations left 16 of overflow in the column of the M5 strap pair over the middle of desc_lo, in
# the band north of it, where the straps' via stacks take M2 and M4 tracks at every row.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.00
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.15

# Global route
# Congestion iterations reroute nets round the overflow, and clock leaf nets with them. On the tree of
# run r34, 38 iterations cleared the overflow in 39 minutes, but the detours left hold at -334.3 ps
# at SS before repair (the leaf net of g_region[0].u_load_gate at 159 ps of slew), 1,304 endpoints
# for the hold repair, and a second incremental route still running after two hours. Ten iterations
# on the same database left 36 of overflow with hold at -48.4 ps at SS and -70.7 ps at FF. So each
# route of this stage stops after $::route_iterations iterations, and the detailed router takes what
# overflow is left, up to $::overflow_limit; above that the stage stops, since the detailed router's
# first iteration starts from about a thousand times the overflow (123,920 violations from 35 in
# r35). A full route prints its final congestion table to the log, and the overflow is read from that
# table, so a route whose table is missing stops the stage too.
set ::route_iterations 10
set ::overflow_limit 200
proc route_overflow {label output report} {
  set total {}
  foreach line [split $output "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> overflow]} {
      set total $overflow
    }
  }
  if {$total eq {}} {
    write_db $::build/route/5_1_global_route_overflow.odb
    error "$label: the router printed no congestion table, so its overflow is not known"
  }
  puts "$label: overflow $total after at most $::route_iterations iterations"
  if {$total > $::overflow_limit} {
    write_db $::build/route/5_1_global_route_overflow.odb
    error "$label left $total of overflow, over the limit of $::overflow_limit; see $report"
  }
  return $total
}
set congestion_report $report_dir/5_1_congestion.rpt
file delete $congestion_report
set started [clock seconds]
tee -variable route_output [list global_route -congestion_iterations $::route_iterations -allow_congestion \
  -congestion_report_file $congestion_report -verbose]
puts "global route took [expr {[clock seconds] - $started}] s"
route_overflow "global route" $route_output $congestion_report
estimate_parasitics -global_routing
report_corners "global route"

# Antennas
# The rules come from the technology LEF. ASAP7's states none and the kit has no diode cell, so
# repair runs only where a layer carries a rule.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5 -ratio_margin 20
} else {
  puts "antenna repair skipped: no layer of the technology LEF has an antenna rule"
}

# Timing repair at global route
# Slew and capacitance are repaired, and hold at both corners with the margin that the SRAM inputs
# need, in the functional view and then in the shift view (test_mode at 1), whose reset bypass paths
# the functional view times as met (r31: -15.4 ps at SS in shift on rst_n into g_slot_rst[27]). The
# shift view keeps the functional clocks, so its setup is not weighed, as in the ECO stage.
# Every net keeps the global router's parasitics, and a net that the resizer changes is timed on a
# placement estimate, as in the ECO stage. With the global router as the source, each changed net was
# rerouted at once, and with overflow on the grid every such reroute ran the maze router again: the
# first repair_design of commit 8511db1's stage had printed no pass after about 19 minutes, and
# backtraces of the running process found it in updateDirtyRoutes and mazeRouteMSMD; r34's stage ran
# for over four hours. Only new and resized cells move in legalisation, so that the tree's routes
# stay, and the final route below routes the repaired netlist.
if {$::clock_tree_built} {
  est::set_parasitics_src placement
  set ::cells_before_repair [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::cells_before_repair [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  repair_design_all_nets
  repair_timing -setup -skip_last_gasp -repair_tns 0
  repair_timing -hold -hold_margin 10
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  set_case_analysis 0 [get_ports test_mode]
  report_corners "global route, repair's own view"
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before_repair [$inst getName]] &&
        [dict get $::cells_before_repair [$inst getName]] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "repair: cells locked for legalisation: [llength $locked] of [llength [$block getInsts]]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Final route
# The repaired netlist is routed in full with the same iterations, and that route's congestion table
# decides whether the stage goes on.
if {$::clock_tree_built} {
  set congestion_report $report_dir/5_1_congestion_final.rpt
  file delete $congestion_report
  set started [clock seconds]
  tee -variable route_output [list global_route -congestion_iterations $::route_iterations -allow_congestion \
    -congestion_report_file $congestion_report -verbose]
  puts "final global route took [expr {[clock seconds] - $started}] s"
  route_overflow "final global route" $route_output $congestion_report
  estimate_parasitics -global_routing
  report_corners "final global route"
  report_bypass_hold "final global route"
}

# The guides follow the repair, so they are written last, with the database.
write_guides $build/route/route.guide
write_db $build/route/5_1_global_route.odb
