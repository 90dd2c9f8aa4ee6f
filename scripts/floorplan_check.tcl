# Holds a database and the flow's settings to the floorplan: openroad -exit scripts/floorplan_check.tcl
# with CHECK_DB (the database), NETLIST_DB (its floorplan), REVISION, DIE_WIDTH and DIE_HEIGHT set.

# A miss that signoff/pending lists under the result's key is reported and not counted, as sign-off
# treats its own open items.
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^([A-Za-z_]+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $pending
}

set misses 0
proc result {ok what {key ""}} {
  global misses listed
  if {$ok} {
    puts "PASS $what"
  } elseif {$key ne "" && $key in $listed} {
    puts "LISTED $what (open item $key)"
  } else {
    puts "FAIL $what"
    incr misses
  }
}

foreach name {CHECK_DB NETLIST_DB REVISION DIE_WIDTH DIE_HEIGHT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
foreach name {CHECK_DB NETLIST_DB} {
  if {![file exists $::env($name)]} {
    puts "FAIL no database at $::env($name)"
    exit 2
  }
}
read_db $::env(CHECK_DB)
puts "checking $::env(CHECK_DB) for revision $::env(REVISION)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
result [expr {abs($width - $::env(DIE_WIDTH)) < 0.01 && abs($height - $::env(DIE_HEIGHT)) < 0.01}] \
  "outline [format %.2f $width] x [format %.2f $height] um against the flow's $::env(DIE_WIDTH) x $::env(DIE_HEIGHT)"
result [expr {abs($width / $height - 6.0) < 0.1}] "aspect ratio [format %.2f [expr {$width / $height}]] (6:1)"

# Cells by kind
set macros {}
set cell_area 0.0
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^SDF[HL]x} $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain_flops $inst
  }
}

# Utilization
# Standard-cell area after scan, over the core outside the macros, measured on the floorplan's
# database, where the flops are swapped and no repair buffer has come in yet.
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(NETLIST_DB)
set netlist_area 0.0
foreach inst [[[$netlist_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set netlist_pct [expr {100.0 * $netlist_area / $free_area}]
set placed_pct [expr {100.0 * $cell_area / $free_area}]
set target [dict get {base 50.0 final 54.0} $::env(REVISION)]
result [expr {abs($netlist_pct - $target) <= 2.0}] \
  "utilization after scan [format %.1f $netlist_pct]% ([format %.0f $netlist_area] um2 over [format %.0f $free_area] um2) against $target% (within 2 points)" \
  utilization
puts "INFO utilization of this database, repair buffers included: [format %.1f $placed_pct]%"

# Macro row
# West to east: bank pairs 0-1 and 2-3 north, the staging pair north, desc_lo south, desc_hi south,
# bank pairs 4-5 and 6-7 north. R0 puts the pins west and MY east; pairs face outward, and the
# descriptor SRAMs face each other across the centre.
result [expr {[llength $macros] == 12}] "[llength $macros] macros (12)"
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set plan {
  fakeram_256x64 {u_bank_?\\?\[?0} north R0   fakeram_256x64 {u_bank_?\\?\[?1} north MY
  fakeram_256x64 {u_bank_?\\?\[?2} north R0   fakeram_256x64 {u_bank_?\\?\[?3} north MY
  fakeregfile_128x64 {} north R0   fakeregfile_128x64 {} north MY
  fakeram7_64x256 desc_lo south MY
  fakeram7_64x256 desc_hi south R0
  fakeram_256x64 {u_bank_?\\?\[?4} north R0   fakeram_256x64 {u_bank_?\\?\[?5} north MY
  fakeram_256x64 {u_bank_?\\?\[?6} north R0   fakeram_256x64 {u_bank_?\\?\[?7} north MY
}
set index 0
foreach {master pattern side orient} $plan {
  set inst [lindex $row $index]
  incr index
  if {$inst eq ""} {
    result 0 "macro $index ($master) missing"
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[[$inst getMaster] getName] eq $master && [regexp -- $pattern $name]}] \
    "macro $index from the west is $name ([[$inst getMaster] getName]), expected $master $pattern"
  result [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient] (expected $orient)"
  if {$side eq "north"} {
    set gap [um [expr {[$core yMax] - [$box yMax]}]]
  } else {
    set gap [um [expr {[$box yMin] - [$core yMin]}]]
  }
  result [expr {abs($gap) < 0.3}] "$name flush $side (off by [format %.3f $gap] um)"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
}

# Channels and pairs
# Pair members abut, the descriptor SRAMs leave the centre of about 79 um between them, and every
# other neighbour leaves a channel of about 15 um.
set pair_gaps {1 3 5 9 11}
set centre_gap 7
for {set i 1} {$i < [llength $row]} {incr i} {
  set west [lindex $row [expr {$i - 1}]]
  set east [lindex $row $i]
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$i in $pair_gaps} {
    result [expr {abs($gap) < 0.01}] "[$west getName] and [$east getName] abut (gap [format %.3f $gap] um)"
  } elseif {$i == $centre_gap} {
    result [expr {$gap >= 78.0 && $gap <= 80.0}] \
      "centre between [$west getName] and [$east getName] is [format %.2f $gap] um (78 to 80)"
  } else {
    result [expr {$gap >= 14.0 && $gap <= 17.0}] \
      "channel between [$west getName] and [$east getName] is [format %.2f $gap] um (14 to 17)"
  }
}
set west_end [um [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
set east_end [um [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]]
result [expr {$west_end >= 15.0 && $east_end >= 15.0}] \
  "ends of [format %.2f $west_end] and [format %.2f $east_end] um (at least 15)"

# Keep-outs
# No row, and no placed cell, comes within 1 um of a macro.
set keepout [expr {round(1.0 * $dbu)}]
set row_hits 0
set cell_hits 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  foreach site_row [$block getRows] {
    set r [$site_row getBBox]
    if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} {
      incr row_hits
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set c [$cell getBBox]
    if {[$c xMin] < $x2 && [$c xMax] > $x1 && [$c yMin] < $y2 && [$c yMax] > $y1} {
      incr cell_hits
    }
  }
}
result [expr {$row_hits == 0}] "keep-out: $row_hits rows within 1 um of a macro"
# Global placement leaves cells unlegalized, so their keep-out is judged only on a legalized database.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
  puts "INFO keep-out of cells not judged on a global placement ($cell_hits within 1 um of a macro)"
} else {
  result [expr {$cell_hits == 0}] "keep-out: $cell_hits placed cells within 1 um of a macro"
}

# Every pin face has a soft blockage in front of it
set faces 0
foreach inst $macros {
  set box [$inst getBBox]
  set face_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$blockage isSoft] &&
        abs(([$b xMin] + [$b xMax]) / 2 - $face_x) < 5 * $dbu && [$b yMin] <= [$box yMin] && [$b yMax] >= [$box yMax]} {
      incr faces
      break
    }
  }
}
result [expr {$faces == [llength $macros]}] "pin-face blockages in front of $faces of [llength $macros] macros"

# Pins
# Doorbells, configuration and AXI4 on the north edge over the centre and the descriptor SRAMs,
# dispatch and returns on the south edge under the centre, the rest (clocks, resets, test) on the west
# edge.
set desc_west [um [[[lindex $row 6] getBBox] xMin]]
set desc_east [um [[[lindex $row 7] getBBox] xMax]]
set sides [dict create]
set layers [dict create]
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  set layer [[$shape getTechLayer] getName]
  dict incr layers $layer
  if {$y > $height - 0.5} {
    set side north
  } elseif {$y < 0.5} {
    set side south
  } elseif {$x < 0.5} {
    set side west
  } else {
    set side east
  }
  if {[regexp {^(db|cfg|axi)_} $name]} {
    set want north
    set inside [expr {$x >= $desc_west - 20 && $x <= $desc_east + 20}]
  } elseif {[regexp {^(disp|rtn)_} $name]} {
    set want south
    set inside [expr {$x >= [um [[[lindex $row 6] getBBox] xMax]] && $x <= [um [[[lindex $row 7] getBBox] xMin]]}]
  } else {
    set want west
    set inside 1
  }
  if {$side ne $want || !$inside} {
    dict lappend sides misplaced "$name ($side [format %.2f $x] [format %.2f $y])"
  } else {
    dict incr sides $want
  }
}
result [expr {$unplaced == 0}] "$unplaced signal ports unplaced"
set misplaced [expr {[dict exists $sides misplaced] ? [dict get $sides misplaced] : {}}]
result [expr {![llength $misplaced]}] "pin sides: [dict remove $sides misplaced], [llength $misplaced] misplaced"
foreach item [lrange $misplaced 0 9] {
  puts "  misplaced pin: $item"
}
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
result [expr {[$clock_pin xMin] == 0}] "clk on the west edge"
result [expr {[lsort [dict keys $layers]] eq {M4 M5}}] "pin layers [lsort [dict keys $layers]] (M4 west, M5 north and south)"

# Routing layers
# Signals use M2 to M7, and M8 and M9 carry only the grid, whose supply pins are on M9.
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    lappend supply_layers "$name:none"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
result [expr {[lsort -unique $supply_layers] eq {M9}}] "supply pins on [lsort -unique $supply_layers] (M9)"
set grid_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && $layer ne ""} {
        lappend grid_layers [$layer getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
result [expr {[lsearch $grid_layers M7] < 0 && [lsearch $grid_layers M8] >= 0 && [lsearch $grid_layers M9] >= 0}] \
  "grid wires on $grid_layers (M8 and M9, no M7 strap)"
set settings [read [open flow/settings.tcl]]
if {[regexp {set_routing_layers -signal (M\d)-(M\d)} $settings -> low high]} {
  result [expr {$low eq "M2" && $high eq "M7"}] "flow signal layers $low to $high (M2 to M7)"
} else {
  result 0 "flow/settings.tcl sets no signal routing layers"
}

# Scan
# Chains may pass through buffers and inverters between flops and at the ports.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set found [scan_load [[$inst getFirstOutput] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc scan_reaches {net port} {
  if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [scan_reaches [[$inst getFirstOutput] getNet] $port]} {
      return 1
    }
  }
  return 0
}

# Clock port of a clock pin's net, through clock gates, buffers and inverters, cached by net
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

# Every flop is a scan flop with SE on scan_en
# The enable tree is walked once, down from the port through buffers, and each SE must sit on one of
# its nets.
result [expr {![llength $plain_flops]}] "[llength $flops] scan flops, [llength $plain_flops] flops without scan"
foreach inst [lrange $plain_flops 0 4] {
  puts "  no scan: [$inst getName] ([[$inst getMaster] getName])"
}
set enable_nets [dict create]
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $enable_nets $net]} continue
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
}
set off_enable 0
foreach inst $flops {
  if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
    incr off_enable
  }
}
result [expr {$off_enable == 0}] "$off_enable scan flops with SE off scan_en ([dict size $enable_nets] enable nets)"

# Chains
# Chains 0 to 14 hold the clk flops, balanced within one flop, and the last chain the ref_clk flops
# alone. No chain may end on a synchronizer's first stage (the register meta of an hqs_sync), because
# the crossing would then feed a port as well as its second stage.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
result [expr {$chain_count == 16}] "$chain_count scan chains by scan_in ports (16)"
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set want [expr {$chain == $chain_count - 1 ? "ref_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks [dict create]
  set repeated 0
  set last ""
  while {[set next [scan_load $net]] ne ""} {
    if {[dict exists $on_chain $next]} {
      incr repeated
      break
    }
    dict set on_chain $next $chain
    dict incr clocks [clock_root [[$next findITerm CLK] getNet]]
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  result [expr {!$repeated && [scan_reaches $net "scan_out\[$chain\]"]}] \
    "chain $chain: $length flops from scan_in\[$chain\], reaches scan_out\[$chain\]"
  result [expr {[dict keys $clocks] eq $want}] "chain $chain clocked by [dict keys $clocks] (only $want)"
  if {$last ne ""} {
    result [expr {![regexp {sync[^/]*/meta\M} [$last getName]]}] "chain $chain ends on [$last getName], no synchronizer's first stage"
  }
}
set clk_lengths [lrange $lengths 0 end-1]
if {[llength $clk_lengths]} {
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  result [expr {$longest - $shortest <= 1}] "clk chains of $shortest to $longest flops (balanced within one)"
}
result [expr {[dict size $on_chain] == [llength $flops]}] "chains hold [dict size $on_chain] of [llength $flops] scan flops"

puts "floorplan check: $misses misses"
exit [expr {$misses ? 1 : 0}]
