# Pin identity between the revisions: openroad -exit scripts/pin_identity.tcl with PIN_BASE_DB and
# PIN_FINAL_DB set (the floorplan databases or any later ones)

set misses 0
proc result {ok what} {
  global misses
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr misses
  }
}

foreach name {PIN_BASE_DB PIN_FINAL_DB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL no database at [expr {[info exists ::env($name)] ? $::env($name) : "($name not set)"}]"
    puts "pin identity: FAIL"
    exit 1
  }
}

# Every port with its direction, signal type and boxes, the boxes sorted by layer and corner
proc ports_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $boxes]]
  }
  return [list [$block getDbUnitsPerMicron] $ports]
}

# A port as text, with its first two boxes in um
proc describe {port dbu} {
  lassign $port direction type boxes
  if {![llength $boxes]} {
    return "$direction $type, no pin"
  }
  set shown {}
  foreach box [lrange $boxes 0 1] {
    lassign $box layer x1 y1 x2 y2
    lappend shown [format "%s (%.3f %.3f) (%.3f %.3f)" $layer \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
  }
  set more [expr {[llength $boxes] > 2 ? " and [expr {[llength $boxes] - 2}] more" : ""}]
  return "$direction $type, [llength $boxes] boxes: [join $shown {, }]$more"
}

# A count of names, with the first ten of them
proc listed {names} {
  if {![llength $names]} {
    return 0
  }
  set more [expr {[llength $names] > 10 ? " ..." : ""}]
  return "[llength $names] ([join [lrange $names 0 9] {, }]$more)"
}

lassign [ports_of $::env(PIN_BASE_DB)] base_dbu base
lassign [ports_of $::env(PIN_FINAL_DB)] final_dbu final
puts "pin identity: base $::env(PIN_BASE_DB), final $::env(PIN_FINAL_DB)"
result [expr {$base_dbu == $final_dbu}] "database units $base_dbu and $final_dbu per um"

# Port lists
set only_base {}
set only_final {}
foreach name [lsort [dict keys $base]] {
  if {![dict exists $final $name]} {
    lappend only_base $name
  }
}
foreach name [lsort [dict keys $final]] {
  if {![dict exists $base $name]} {
    lappend only_final $name
  }
}
result [expr {![llength $only_base]}] "[dict size $base] base ports, [listed $only_base] missing from final"
result [expr {![llength $only_final]}] "[dict size $final] final ports, [listed $only_final] not in base"

# Direction, type, layers and boxes of every shared port
# A port without a box is a miss in either revision, so two unplaced pins never compare equal.
set checked 0
set unplaced {}
set differ {}
foreach name [lsort [dict keys $base]] {
  if {![dict exists $final $name]} continue
  incr checked
  set base_port [dict get $base $name]
  set final_port [dict get $final $name]
  if {![llength [lindex $base_port 2]] || ![llength [lindex $final_port 2]]} {
    lappend unplaced $name
  }
  if {$base_port ne $final_port} {
    lappend differ $name
    if {[llength $differ] <= 10} {
      puts "  $name: base [describe $base_port $base_dbu]"
      puts "  $name: final [describe $final_port $final_dbu]"
    }
  }
}
result [expr {![llength $unplaced]}] "$checked shared ports, [listed $unplaced] without a pin box"
result [expr {![llength $differ]}] "$checked shared ports, [listed $differ] differ in direction, type, layer or box"

puts "pin identity: $misses misses"
puts "pin identity: [expr {$misses ? {FAIL} : {PASS}}]"
exit [expr {$misses ? 1 : 0}]
