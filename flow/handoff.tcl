# Hand-off views: a timing model for one corner (HANDOFF_CORNER is SS, TT or FF), and with SS also the
# abstract and the pin placement

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build/handoff
file mkdir $handoff_dir

read_db $build/final/final.odb

# Liberty of this corner alone
# With several corners loaded, a model written for the fast corner took the slow clock-to-output,
# which hides hold misses at the level above, so each corner has a session of its own.
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$sram.lib
}
read_spef $build/route/5_3_eco.spef

# Model conditions
# The functional mode's clocks, case analysis, derates and loads. The ports get no driving cell,
# because the model would count it into every arc, and no budget, since the level above sets its own.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}
set_load 5 [all_outputs]

set library rotondo_hqs_[string tolower $corner]
write_timing_model -library_name $library -cell_name rotondo_hqs $handoff_dir/$library.lib
puts "wrote $handoff_dir/$library.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/rotondo_hqs.lef
  write_pin_placement $handoff_dir/rotondo_hqs_pins.tcl -placed_status
  puts "wrote the abstract and the pin placement in $handoff_dir"
}
