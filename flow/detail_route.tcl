# Detailed routing stage: the global route's guides, detailed route, extraction and reports

set build $::env(BUILD_DIR)
set report_dir $build/reports
file mkdir $build/route $report_dir

read_db $build/route/5_1_global_route.odb
source flow/libs.tcl
source flow/settings.tcl
read_guides $build/route/route.guide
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
puts "routing $build/route/5_1_global_route.odb, clock tree built: $::clock_tree_built"
read_sdc constraints/rotondo_hqs_flow.sdc

proc report_corners {label} {
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts [format "%s, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $tns $hold]
  }
}

# Detailed route
# The thread count comes from the command line. The per-iteration violation count is in the log.
# DETAIL_ROUTE_END_ITER, when set, is the router's last iteration, counted from 0 (a value of 1 still
# runs the first optimization iteration after the 0th), for a first look at a layout whose violations
# are not yet repaired; unset, the router runs until it converges.
set end_iter {}
if {[info exists ::env(DETAIL_ROUTE_END_ITER)] && $::env(DETAIL_ROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)]
  puts "detailed route ends with iteration $::env(DETAIL_ROUTE_END_ITER)"
}

# Pin access on M1
# A via lands on an M1 pin only where its M1 lies inside the pin. Left free, the router put VIA12 on the
# M2 track at the edge of a pin bar, with 11 nm of its M1 past the bar, and then patched that M1 out to
# 1 nm past the neighbouring pin's edge, 17 or 9 nm from it (all 146 M1 gaps of run r37).
set pin_access [list -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
set started [clock seconds]
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1 {*}$pin_access {*}$end_iter
puts "detailed route took [expr {[clock seconds] - $started}] s"
check_antennas -report_file $report_dir/5_2_antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/route/5_route.odb

# Reports
report_wire_length -detailed_route -summary
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route/5_route.spef
# The kit has one set of extraction rules, read for each corner so that both are annotated.
foreach corner {slow fast} {
  read_spef -corner $corner $build/route/5_route.spef
}
report_corners "detailed route, extracted"
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report_dir/5_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/5_route_hold.rpt
