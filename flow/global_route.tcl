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
# A stage with overflow left stops here with its congestion report, since detailed routing of it
# would not converge. The database is kept beside it for the congestion map.
set congestion_report $report_dir/5_1_congestion.rpt
set started [clock seconds]
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
  puts "global route failed after [expr {[clock seconds] - $started}] s: $message"
  write_db $build/route/5_1_global_route_overflow.odb
  error "global route left overflow, see $congestion_report"
}
puts "global route took [expr {[clock seconds] - $started}] s"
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
# Slew and capacitance are repaired on global-route parasitics, and hold at both corners with the
# margin that the SRAM inputs need. Cells move only within legal sites, and their nets are rerouted.
if {$::clock_tree_built} {
  global_route -start_incremental
  repair_design_all_nets
  repair_timing -setup -skip_last_gasp -repair_tns 0
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corners "global route after repair"
  report_bypass_hold "global route after repair"

  # Second repair on the rerouted parasitics
  # The first repair sees the changed nets with placement estimates, and legalisation after it moves
  # cells by up to 18 um, clock buffers and flops among them. On the database of commit 70c8e70 its
  # own view ended hold at +10.0 ps at FF, but after the incremental route 36 endpoints missed, worst
  # -37.6 ps on u_engine/u_sequencer/load_quantum's scan path: the leaf buffer
  # clkbuf_3_6_0_u_engine/u_sequencer/fields_clk, east of desc_lo, is fed across the SRAM from
  # clkbuf_0 40 um away and arrives 135 ps after its sibling at FF, which r31 carried to sign-off
  # (-42.8 ps at FF after detailed routing). This round repairs again on the global router's own
  # parasitics, and also in the shift view (test_mode at 1), whose reset bypass paths the
  # functional view times as met (r31: -15.4 ps at SS in shift on rst_n into g_slot_rst[27]); that
  # view keeps the functional clocks, so its setup is not weighed, as in the ECO stage. Only new and
  # resized cells move in legalisation, so that the first round's clock routes stay.
  set ::cells_before_second [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::cells_before_second [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  global_route -start_incremental
  repair_design_all_nets
  repair_timing -setup -skip_last_gasp -repair_tns 0
  repair_timing -hold -hold_margin 10
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  set_case_analysis 0 [get_ports test_mode]
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before_second [$inst getName]] &&
        [dict get $::cells_before_second [$inst getName]] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "second repair: cells locked for legalisation: [llength $locked] of [llength [$block getInsts]]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair2.rpt
  estimate_parasitics -global_routing
  report_corners "global route after second repair"
  report_bypass_hold "global route after second repair"
}

# The guides follow the repair, so they are written last, with the database.
write_guides $build/route/route.guide
write_db $build/route/5_1_global_route.odb
