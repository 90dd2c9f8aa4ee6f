# Timing repair at global route: setup and hold on the global router's parasitics, then a new global route
#
# The route stage repairs setup at its worst endpoint only, then hold, and the hold buffers and the
# legalisation after them cost setup again (on the route stage of the floorplan of commit 35fc3d3
# the worst slack at SS went from -30 to -99 ps across the hold repair and the incremental route).
# Here setup is repaired at every violating endpoint, then hold, then setup again. The router's
# incremental mode stopped on one of the new nets (GRT-0183, heap underflow in 3D maze routing, on a
# two-pin net of an input buffer and a hold buffer at the top row), so the new and resized cells are
# legalised and every net is routed again with the route stage's settings.

set build $::env(BUILD_DIR)
set report_dir $build/reports
set hold_margin 10
file mkdir $build/route $report_dir

read_db $build/route/5_1_global_route.odb
source flow/libs.tcl
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rotondo_hqs_flow.sdc

proc report_corners {label} {
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts [format "%s, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $tns $hold]
  }
}
# The route stage's guides are kept in the database; an empty incremental pass loads them.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route"

repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# A new global route with the route stage's layer adjustments and iterations (flow/global_route.tcl)
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.00
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.15
set congestion_report $report_dir/5_1_repair_congestion.rpt
set started [clock seconds]
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
  puts "global route failed after [expr {[clock seconds] - $started}] s: $message"
  write_db $build/route/5_1_repair_overflow.odb
  error "global route after the repair left overflow, see $congestion_report"
}
puts "global route after the repair took [expr {[clock seconds] - $started}] s"
estimate_parasitics -global_routing
report_corners "global route after the repair"

report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $report_dir/5_1_repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $report_dir/5_1_repair_hold.rpt

# The guides follow the repair, so they are written last, with the database.
write_guides $build/route/repair.guide
write_db $build/route/5_1_repair.odb
