# Clock tree stage

set build $::env(BUILD_DIR)
read_db $build/place/3_place.odb
source flow/libs.tcl
source flow/settings.tcl
read_sdc constraints/rotondo_hqs_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]

# Clock wires
# The platform estimates clock wires at 51 ohm/um, well above M5, where the trunk and leaf trees run.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the twelve SRAMs on a macro tree of their own, clocked well ahead of the
# flops. Their pins come off clk here and go onto the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "clock tree: [llength $sram_pins] SRAM clock pins taken off clk"

# Free spot for a tree buffer
# The trunk runs along the strip just below the north row of SRAMs, where only the descriptor SRAMs
# stand in its way. A point inside a macro, its halo or its pin-face strip moves to the nearer free
# side, east or west, so the trunk keeps one height.
set macro_boxes {}
set trunk_y [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    if {[$box yMax] >= [$core yMax] - $dbu} {
      set trunk_y [expr {min($trunk_y, double([$box yMin]) / $dbu - 5.0)}]
    }
  }
}
proc free_spot {x y} {
  global macro_boxes
  set margin 4.5
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
        set x [expr {$x - $x1 < $x2 - $x ? $x1 - $margin : $x2 + $margin}]
        set moved 1
      }
    }
  }
  return [list [format %.3f $x] [format %.3f $y]]
}

# Trunk
# BUFx16f at most 65 um apart from the clk pin at the west end to the centre, where the last one
# drives the split. Spans are kept short enough that no repeater is needed later, since repeaters
# added by the tool on one side only would unbalance the branches.
set trunk_cell BUFx16f_ASAP7_75t_L
set longest_span 65.0
set centre_x [expr {($core_west + $core_east) / 2}]
set trunk_buffers {}
set trunk_nets {}
set net $clock_net
set stops [expr {int(ceil(($centre_x - $core_west - 2.0) / $longest_span))}]
for {set stop 0} {$stop <= $stops} {incr stop} {
  set x [expr {$core_west + 2.0 + ($centre_x - $core_west - 2.0) * $stop / $stops}]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -net [$net getName] \
    -location [free_spot $x $trunk_y] -buffer_name clk_trunk_$stop]]
  lappend trunk_buffers $buffer
  lappend trunk_nets $net
  set net [[$buffer findITerm Y] getNet]
}

# Branches
# The centre splits into east and west halves and each half into quarters. Every quarter buffer
# drives two taps, one at the middle of each eighth of the strip, so every tap sits the same wire
# length from the centre. Loads go to the branch whose span holds them. A span longer than 65 um
# gets evenly spaced repeaters, placed alike on both sides.
# Each tap is a pair of buffers side by side, one for the clock gates and one for the free registers,
# so that the free registers can be delayed to match the gated ones once the leaf trees exist.
set taps {}
proc repeat_span {net pins from_x to_x name} {
  global trunk_cell trunk_y trunk_buffers trunk_nets longest_span
  set count [expr {int(ceil(abs($to_x - $from_x) / $longest_span)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / ($count + 1)}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -net [$net getName] -load_pins $pins \
      -location [free_spot $x $trunk_y] -buffer_name ${name}_repeater_$index]]
    lappend trunk_buffers $buffer
    lappend trunk_nets [[$buffer findITerm Y] getNet]
    set pins [get_pins "[$buffer getName]/A"]
  }
}
proc branch {net loads name west east levels} {
  global trunk_cell trunk_y trunk_buffers trunk_nets taps
  lappend trunk_nets $net
  set middle [expr {($west + $east) / 2}]
  foreach side {west east} low [list $west $middle] high [list $middle $east] {
    set half {}
    foreach load $loads {
      if {($side eq "west") == ([lindex $load 1] < $middle)} {
        lappend half $load
      }
    }
    if {![llength $half]} continue
    set child ${name}_[string index $side 0]
    set spot [free_spot [expr {($low + $high) / 2}] $trunk_y]
    if {$levels == 1} {
      set tap [dict create name $child]
      set inputs {}
      foreach kind {gates registers} {
        set pins [lmap load $half {
          if {([lindex $load 2] eq "ICG") != ($kind eq "gates")} continue
          lindex $load 0
        }]
        if {![llength $pins]} continue
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -net [$net getName] -load_pins $pins \
          -location $spot -buffer_name ${child}_$kind]]
        lappend trunk_buffers $buffer
        lappend inputs [get_pins "[$buffer getName]/A"]
        dict set tap $kind [[$buffer findITerm Y] getNet]
      }
      dict set tap x [lindex $spot 0]
      lappend taps $tap
      repeat_span $net $inputs $middle [lindex $spot 0] $child
      continue
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -net [$net getName] \
      -load_pins [lmap load $half {lindex $load 0}] -location $spot -buffer_name $child]]
    lappend trunk_buffers $buffer
    repeat_span $net [get_pins "[$buffer getName]/A"] $middle [lindex $spot 0] $child
    branch [[$buffer findITerm Y] getNet] $half $child $low $high [expr {$levels - 1}]
  }
}
# A clock gate counts at the centre of the registers it clocks, because the tree builder moves it there.
proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return $x
}
set loads {}
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set kind flop
  set x [pin_x $iterm]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set kind ICG
    set gated [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      pin_x $load
    }]
    if {[llength $gated]} {
      set x [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
    }
  }
  lappend loads [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] [expr {double($x) / $dbu}] $kind]
}
branch $net $loads clk_tap $core_west $core_east 3
puts "clock tree: [llength $trunk_buffers] trunk, branch and tap buffers, [llength $taps] taps"
set tap_nets {}
foreach tap $taps {
  foreach kind {gates registers} {
    if {[dict exists $tap $kind]} {
      set tap_net [dict get $tap $kind]
      lappend tap_nets $tap_net
      puts "  [dict get $tap name] $kind: [expr {[llength [$tap_net getITerms]] - 1}] loads"
    }
  }
}

# The trunk buffers are legalized and fixed, or the tree builder moves tap drivers towards their loads.
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

# Double width and spacing on the trunk and branches
set widths {}
set spacings {}
foreach layer {M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend widths $layer [expr {2.0 * [$tech_layer getWidth] / $dbu}]
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Leaf trees
# Every tap net and every clock gate's output net gets its own tree; a gated net left out of the list
# would stay unbuffered.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
puts "clock tree: [llength $gated_nets] clock gates"
set reference_net [[$block findBTerm ref_clk] getNet]
# The names go as one plain string, because the tool splits it on spaces and would keep Tcl's braces.
# Dummy loads are left out, because the tool finds no layout for its dummy cell here (CTS-0118).
clock_tree_synthesis -clk_nets [join [lmap net [concat $tap_nets $gated_nets $reference_net] {$net getName}] " "] \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 -dont_use_dummy_load -repair_clock_nets

# Tree buffers onto their loads
# The tree builder pushes a buffer whose tree point falls on a macro out to the macro's edge, up to 40 um
# from the registers it drives, which gave 185 ps of clock slew. Every leaf tree buffer moves to the
# centre of its loads, the deepest first, and the placement is legalized again.
set pending [lmap net [concat $tap_nets $gated_nets] {list $net 0}]
set tree_buffers {}
while {[llength $pending]} {
  lassign [lindex $pending end] net depth
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend tree_buffers [list $inst [expr {$depth + 1}]]
      lappend pending [list [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
    }
  }
}
foreach entry [lsort -integer -decreasing -index 1 $tree_buffers] {
  set inst [lindex $entry 0]
  set xs {}
  set ys {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
puts "clock tree: [llength $tree_buffers] leaf tree buffers moved onto their loads"

# A few gated groups spread over the strip; their long leaf wires get buffers of their own. The command
# takes no net list, so its limit stays above the longest trunk span, which it would otherwise split.
repair_clock_nets -max_wire_length 80
detailed_placement

# SRAM clock pins
# Each SRAM gets a buffer of its own beside its clock pins, fed from the clock gate net of the nearest
# tap, and is balanced below with the register groups. The SRAM inputs need 50 ps of hold, so the
# SRAMs are clocked 20 ps before the registers at the slow corner. On a register leaf net the two
# clock pins of a staging SRAM gave 77 ps of clock slew.
set sram_lead 20.0
set sram_groups [dict create]
foreach iterm $sram_pins {
  dict lappend sram_groups [$iterm getInst] $iterm
}
set sram_buffers {}
set sram_index 0
dict for {sram iterms} $sram_groups {
  lassign [[lindex $iterms 0] getAvgXY] found sram_x sram_y
  if {!$found} {
    lassign [$sram getLocation] sram_x sram_y
  }
  set sram_x [expr {double($sram_x) / $dbu}]
  set sram_y [expr {double($sram_y) / $dbu}]
  set nearest [lindex [lsort -real -index 1 [lmap tap $taps {list $tap [expr {abs([dict get $tap x] - $sram_x)}]}]] 0 0]
  incr sram_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_sram_$sram_index]
  set net [odb::dbNet_create $block clk_sram_net_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [dict get $nearest gates]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [free_spot $sram_x $sram_y] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer [lmap iterm $iterms {get_pins "[$sram getName]/[[$iterm getMTerm] getName]"}]]
  puts "clock tree: [$sram getName] on [dict get $nearest name] gates"
}
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/rotondo_hqs_flow.sdc
estimate_parasitics -placement

# Balance
# Clock gates sit at different depths, and their leaf trees hold from one register to over a hundred,
# so the groups of registers behind each gate and the free registers of each tap arrive at different
# times. Every group below the target gets BUFx4f stages in front of it (before the gate's clock pin,
# before an SRAM's buffer, or below the register tap) until its mean arrival at the slow corner is
# within about half a stage. The target is the latest group's mean before any stage goes in. A lower
# target left the few groups spread over the strip, whose leaf trees are deepest, up to 40 ps late.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc clock_pins_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      lappend pins {*}[clock_pins_below [[$inst getFirstOutput] getNet]]
    }
  }
  return $pins
}
set groups {}
foreach tap $taps {
  if {[dict exists $tap registers]} {
    lappend groups [dict create name [dict get $tap name]_registers net [dict get $tap registers] \
      pins [clock_pins_below [dict get $tap registers]] step 20.0 lead 0.0]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pins [clock_pins_below [[$inst findITerm GCLK] getNet]]
    if {[llength $pins]} {
      lappend groups [dict create name [$inst getName] input [$inst findITerm CLK] pins $pins step 20.0 lead 0.0]
    }
  }
}
foreach entry $sram_buffers {
  lassign $entry buffer pins
  lappend groups [dict create name [$buffer getName] input [$buffer findITerm A] pins $pins step 20.0 lead $sram_lead]
}
set delay_stages 0
for {set pass 0} {$pass < 3} {incr pass} {
  set register_means {}
  set groups [lmap group $groups {
    set mean [mean_arrival [dict get $group pins]]
    if {[dict exists $group mean] && [dict get $group last] > 0} {
      dict set group step [expr {max(5.0, ($mean - [dict get $group mean]) / [dict get $group last])}]
    }
    dict set group mean $mean
    if {[dict get $group lead] == 0.0} {
      lappend register_means $mean
    }
    set group
  }]
  # The first pass guesses 20 ps a stage, a little over a BUFx4f at the slow corner, and rounds down,
  # because a stage too many cannot be taken out again. Later passes use the step each group measured.
  set rounding 0.5
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}$register_means]
    set rounding 0.0
  }
  set added_now 0
  set groups [lmap group $groups {
    set goal [expr {$target - [dict get $group lead]}]
    set stages [expr {max(0, int(floor(($goal - [dict get $group mean]) / [dict get $group step] + $rounding)))}]
    dict set group last $stages
    for {set stage 0} {$stage < $stages} {incr stage} {
      if {[dict exists $group input]} {
        set input [dict get $group input]
        set inst [$input getInst]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [[$input getNet] getName] \
          -load_pins [get_pins "[$inst getName]/[[$input getMTerm] getName]"] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_gate_delay
      } else {
        set net [dict get $group net]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
          }
        }
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_register_delay
      }
      incr added_now
    }
    set group
  }]
  puts [format "clock tree: balance pass %d, target %.1f ps, %d stages added" $pass $target $added_now]
  incr delay_stages $added_now
  if {!$added_now} break
  estimate_parasitics -placement
}
puts "clock tree: $delay_stages delay stages in [llength $groups] groups"
detailed_placement

write_db $build/cts/4_1_tree.odb

# Timing repair with the tree
# Port budgets follow the tree, so the SDC is read again now that the tree is balanced. Setup binds at
# the slow corner and hold is repaired at both, with a margin that keeps the SRAM inputs' hold. Setup
# repair stops after 50 passes, because on the clock gate enables it ran over 15 minutes without gain.
read_sdc constraints/rotondo_hqs_flow.sdc
estimate_parasitics -placement
repair_design_all_nets
repair_timing -setup -skip_last_gasp -repair_tns 0 -max_passes 50

# Input hold at the register
# An input's hold counts from the mean clock arrival, with no common path to credit, so a port register
# needs about 60 ps of delay at the fast corner. Some AXI4 inputs also feed an ID compare with little
# setup slack (axi_rid into r_known, axi_bid into b_known), and the hold repair's buffers on the shared
# net broke that setup and stopped short. Every register input reached from a port therefore gets its
# BUFx2 stages right at its pin first, while its own setup slack allows.
set port_endpoints [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
for {set pass 0} {$pass < 8} {incr pass} {
  set added_now 0
  foreach pin $port_endpoints {
    if {[get_property $pin slack_min] >= 10.0 || [get_property $pin slack_max] < 40.0} continue
    set inst [get_cells -of_objects $pin]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name input_hold
    incr added_now
  }
  puts "input hold: pass $pass, $added_now buffers"
  if {!$added_now} break
  estimate_parasitics -placement
}

repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/cts/4_cts.odb

# Reports
set report_dir $build/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/4_cts_hold.rpt
foreach corner {slow fast} {
  # report_clock_skew stops on an unset variable when given -clocks, so it reports every clock.
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -clocks clk -scenes $corner -digits 1
  set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  puts [format "corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
}
report_design_area
