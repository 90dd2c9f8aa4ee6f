# Cell density of the floorplan regions: openroad -exit flow/region_density.tcl with CHECK_DB set
# The ends lie outside the macro row, the flanks hold the bank pairs and their channels, and the centre,
# from desc_lo to desc_hi, splits into a north band above the descriptor SRAMs and the rest below it.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set descriptors {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend descriptors [$inst getBBox]
  }
}
if {[llength $descriptors] != 2 || [llength $macros] != 12} {
  error "expected 12 macros with two descriptor SRAMs"
}
set row_west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set row_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set centre_west [tcl::mathfunc::min {*}[lmap box $descriptors {$box xMin}]]
set centre_east [tcl::mathfunc::max {*}[lmap box $descriptors {$box xMax}]]
set band [tcl::mathfunc::max {*}[lmap box $descriptors {$box yMax}]]

set regions [list \
  west_end [list [$core xMin] [$core yMin] $row_west [$core yMax]] \
  west_flank [list $row_west [$core yMin] $centre_west [$core yMax]] \
  centre_north [list $centre_west $band $centre_east [$core yMax]] \
  centre_south [list $centre_west [$core yMin] $centre_east $band] \
  east_flank [list $centre_east [$core yMin] $row_east [$core yMax]] \
  east_end [list $row_east [$core yMin] [$core xMax] [$core yMax]]]

# Free area is the rows' area inside each region; cells count where their centre lies.
proc overlap {a1 a2 b1 b2} {
  return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}
set free [dict create]
set used [dict create]
set slot_cells [dict create]
foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach site_row [$block getRows] {
    set r [$site_row getBBox]
    set area [expr {$area + double([overlap [$r xMin] [$r xMax] $x1 $x2]) * [overlap [$r yMin] [$r yMax] $y1 $y2]}]
  }
  dict set free $name [expr {$area / $dbu / $dbu}]
  dict set used $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      dict set used $name [expr {[dict get $used $name] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[regexp {g_slot\\?\[(\d+)} [$inst getName] -> slot]} {
        dict incr slot_cells "$slot $name"
      }
      break
    }
  }
}

# A slot belongs to the region that holds most of its cells
set slots [dict create]
set best [dict create]
dict for {key count} $slot_cells {
  lassign $key slot name
  if {![dict exists $best $slot] || $count > [lindex [dict get $best $slot] 1]} {
    dict set best $slot [list $name $count]
  }
}
dict for {slot pick} $best {
  dict incr slots [lindex $pick 0]
}

puts [format "%-13s %9s %9s %8s %8s %6s" region free_um2 cells_um2 density with_8% slots]
foreach {name region} $regions {
  set density [expr {100.0 * [dict get $used $name] / max(1.0, [dict get $free $name])}]
  puts [format "%-13s %9.0f %9.0f %7.1f%% %7.1f%% %6d" $name [dict get $free $name] [dict get $used $name] \
    $density [expr {$density * 1.08}] [expr {[dict exists $slots $name] ? [dict get $slots $name] : 0}]]
}
