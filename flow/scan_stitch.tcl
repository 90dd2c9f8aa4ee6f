# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin's net, through clock gates, buffers and inverters
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  set clock_roots($net) $root
  return $root
}

# Scan flops by clock
set clock_flops [dict create clk {} ref_clk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $clock_flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', neither clk nor ref_clk"
  }
  set box [$inst getBBox]
  dict lappend clock_flops $clock [list $inst \
    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] $edge [[$inst findITerm CLK] getNet]]
}

# Synchronizer first stages
# Every synchronizer is an hqs_sync, whose first stage is the register meta.
set first_stages {}
foreach flop [concat [dict get $clock_flops clk] [dict get $clock_flops ref_clk]] {
  if {[regexp {sync[^/]*/meta\M} [[lindex $flop 0] getName]]} {
    lappend first_stages [lindex $flop 0]
  }
}
puts "scan stitch: [llength $first_stages] synchronizer first stages"
foreach inst $first_stages {
  puts "  first stage: [$inst getName]"
}

# Chain order
# Each chain takes a band of the strip by x and runs from the band's westmost flop always to the nearest
# flop left, where a flop behind another clock gate counts 3 um farther. The clock paths of two gate
# groups part at a tap, and with their derates almost every link between groups needs a hold buffer.
# The 3 um halves those links (8,777 to about 3,900) for about the wire of a plain snake through the band.
proc chain_order {flops} {
  set penalty 3.0
  set left [lsort -real -index 1 $flops]
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  set order [list $current]
  while {[llength $left]} {
    lassign $current inst x y edge group
    set best 0
    set best_cost inf
    set index 0
    foreach flop $left {
      lassign $flop other_inst other_x other_y other_edge other_group
      set cost [expr {abs($other_x - $x) + abs($other_y - $y) + ($other_group eq $group ? 0.0 : $penalty)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $current
  }
  # Falling-edge flops lead their chain, so that each shift cycle moves every bit by one place.
  return [concat [lsearch -all -inline -index 3 $order L] [lsearch -all -inline -index 3 $order H]]
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count < 2 || [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
  error "expected scan_in and scan_out buses of at least two bits, found $chain_count"
}
set clk_chains [expr {$chain_count - 1}]
set clk_flops [lsort -real -index 1 [dict get $clock_flops clk]]
set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set length [expr {[llength $clk_flops] / $clk_chains + ($chain < [llength $clk_flops] % $clk_chains)}]
  lappend chains [chain_order [lrange $clk_flops $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [chain_order [dict get $clock_flops ref_clk]]

# A chain that would end on a first stage ends on the flop before it instead.
set chains [lmap order $chains {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [lindex $order $last 0] in $first_stages} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    incr last -1
  }
  if {[lindex $order end 0] in $first_stages} {
    error "a chain of [llength $order] flops can only end on a synchronizer's first stage"
  }
  set order
}]

# Stitching
# Each SI takes the QN of the flop before it, so every link inverts. The scan outputs were tied low
# behind their port buffers; the last buffer's input now takes the chain's last QN.
set pin_x [expr {double([[$block getCoreArea] xMin]) / $dbu + 1.0}]
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $input_net
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    incr stitched
  }

  set output_bterm [$block findBTerm "scan_out\[$chain\]"]
  set pin $output_bterm
  set tie_net [$output_bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set pin [$driver findITerm A]
    set tie_net [$pin getNet]
  }
  $pin disconnect
  $pin connect $net
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }

  set pin_box [lindex [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBoxes] 0]
  set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$input_net getName] -location [list $pin_x $pin_y] \
    -buffer_name input_scan_in_${chain}_buffer
}

# Chain report
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set report [open $report_dir/scan_chains.txt w]
puts $report "# Scan chains in shift order from scan_in, written by flow/scan_stitch.tcl"
puts $report "# chain clock length first_x last_x; then one line a flop: position name x y"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set clock [expr {$chain < $clk_chains ? "clk" : "ref_clk"}]
  set line [format "chain %d %s %d %.1f %.1f" $chain $clock [llength $order] [lindex $order 0 1] [lindex $order end 1]]
  puts $report $line
  puts "scan stitch: $line"
  set position 0
  foreach flop $order {
    puts $report [format "  %d %s %.2f %.2f" $position [[lindex $flop 0] getName] [lindex $flop 1] [lindex $flop 2]]
    incr position
  }
}
close $report

set total [expr {[llength [dict get $clock_flops clk]] + [llength [dict get $clock_flops ref_clk]]}]
if {$stitched != $total} {
  error "stitched $stitched of $total scan flops"
}
puts "scan stitch: $stitched flops in $chain_count chains, [llength [dict get $clock_flops ref_clk]] on ref_clk"
