# Repair and detailed placement stage

set build $::env(BUILD_DIR)
read_db $build/place/3_1_global_place.odb
source flow/libs.tcl
source flow/settings.tcl
read_sdc constraints/rotondo_hqs_flow.sdc

source flow/scan_enable_tree.tcl
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design_all_nets
write_db $build/place/3_2_resized.odb

# Setup at the slow corner, hold at both
# Setup repair works on the worst endpoint and swaps Vt across the design. With the first netlist about
# 1 ns short, repair of even 10% of the violating endpoints ran past 20 minutes without a pass.
# The SRAM inputs need about 50 ps of hold at every corner.
repair_timing -setup -skip_last_gasp -repair_tns 0
repair_timing -hold -hold_margin 10

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
set report_dir $build/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/3_place_hold.rpt
foreach corner {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  puts [format "corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
}
report_design_area

write_db $build/place/3_place.odb
