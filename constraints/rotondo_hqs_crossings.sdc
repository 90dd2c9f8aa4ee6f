# Clock crossings, shared by the modes

# The reference timer's tick bit rises once a microsecond and enters clk through a two-flop
# synchronizer. Its first stage gets one core cycle of wire and logic, and no hold relation to ref_clk.
set tick_first_stage [get_pins -quiet u_timer/u_tick_sync/meta*/D]
if {[llength $tick_first_stage] != 1} {
  error "the tick synchronizer's first stage is not u_timer/u_tick_sync/meta"
}
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ref_clk] -to $tick_first_stage
set_false_path -hold -from [get_clocks ref_clk] -to $tick_first_stage
