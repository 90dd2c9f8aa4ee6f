# Rotondo-HQS scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift holds the scan enable and the reset bypass on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Every pin against clk, 30% of the cycle outside
set at_clk [at_mean_arrival clk]
port_budget {db_* cfg_* axi_* disp_* rtn_*} $at_clk 3000
port_budget {rst_n scan_en test_mode scan_in[14:0] scan_out[14:0]} $at_clk 3000

# Chain 15 and the timer reset against ref_clk
set at_ref_clk [at_mean_arrival ref_clk]
port_budget {ref_rst_n scan_in[15] scan_out[15]} $at_ref_clk 3000

source [file join [file dirname [info script]] rotondo_hqs_crossings.sdc]
