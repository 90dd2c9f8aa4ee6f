# Rotondo-HQS functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports test_mode]
# The flow's own copy leaves scan_en free, so that shift paths through the clock gates get hold repair.
if {![info exists ::hqs_scan_en_free] || !$::hqs_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays take 10% each way.
foreach sram {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ref_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] rotondo_hqs_ports.sdc]

# Interfaces against clk
set at_clk [at_mean_arrival clk]
port_budget {db_*} $at_clk 400
port_budget {cfg_*} $at_clk 450
port_budget {axi_*} $at_clk 560
port_budget {disp_*} $at_clk 440
port_budget {rtn_*} $at_clk 400

# Resets and test pins, half the cycle outside
port_budget {rst_n scan_en test_mode scan_in[14:0] scan_out[14:0]} $at_clk 555.5

# Pins against ref_clk, half its cycle outside
set at_ref_clk [at_mean_arrival ref_clk]
port_budget {ref_rst_n scan_in[15] scan_out[15]} $at_ref_clk 5000

source [file join [file dirname [info script]] rotondo_hqs_crossings.sdc]
