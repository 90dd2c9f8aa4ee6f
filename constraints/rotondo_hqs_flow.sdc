# Flow constraints: the functional mode with scan_en left free
set ::hqs_scan_en_free 1
source [file join [file dirname [info script]] rotondo_hqs_func.sdc]

# Scan enable
# scan_en only changes with clk at the 10 ns shift period, so its setup to clk registers gets nine
# core cycles, as in the shift mode, and its hold stays on the launching edge. Sign-off holds it by
# case analysis instead.
set_multicycle_path -setup 9 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 8 -from [get_ports scan_en] -to [get_clocks clk]
# Its budget counts from clk, so the ref_clk registers' scan enables are left to the shift mode,
# which times both clocks at 10 ns.
set_false_path -from [get_ports scan_en] -to [get_clocks ref_clk]
