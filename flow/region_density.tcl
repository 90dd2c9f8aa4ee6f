# Cell density of the floorplan regions: openroad -exit flow/region_density.tcl with CHECK_DB set
# The ends lie outside the macro row, the flanks hold the bank pairs and their channels, and the centre,
# from desc_lo to desc_hi, splits into a north band above the descriptor SRAMs and the rest below it.

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  puts "region density: no database at [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB not set)}}]"
  puts "region density: FAIL"
  exit 1
}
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
  puts "region density: [llength $macros] macros with [llength $descriptors] descriptor SRAMs, expected 12 with two"
  puts "region density: FAIL"
  exit 1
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
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set counted 0
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      dict set used $name [expr {[dict get $used $name] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[regexp {g_slot\\?\[(\d+)} [$inst getName] -> slot]} {
        dict incr slot_cells "$slot $name"
      }
      set counted 1
      break
    }
  }
  if {!$counted} {
    incr outside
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

# Limit
# The final revision adds about 8% to the cells of every region (54% against the base's 50%), and
# global placement spreads cells to a target density of 70%. A region above 70% with that 8% holds
# more than the placer gives any region, so the final revision's cells would spill out of it, away
# from the pick.
set limit 70.0
set misses 0
puts "region density: $::env(CHECK_DB), limit $limit% with the final revision's 8%"
puts [format "%-13s %9s %9s %8s %8s %6s %s" region free_um2 cells_um2 density with_8% slots result]
foreach {name region} $regions {
  set density [expr {100.0 * [dict get $used $name] / max(1.0, [dict get $free $name])}]
  set final [expr {$density * 1.08}]
  set verdict [expr {$final <= $limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr misses
  }
  puts [format "%-13s %9.0f %9.0f %7.1f%% %7.1f%% %6d %s" $name [dict get $free $name] [dict get $used $name] \
    $density $final [expr {[dict exists $slots $name] ? [dict get $slots $name] : 0}] $verdict]
}
if {$unplaced || $outside} {
  puts "region density: $unplaced cells unplaced, $outside placed outside every region"
  incr misses
}
puts "region density: [expr {$misses ? {FAIL} : {PASS}}]"
exit [expr {$misses ? 1 : 0}]
