# SLVT share of the standard cells: openroad -exit scripts/vt_mix.tcl with CHECK_DB set

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  puts "vt-mix: no database at [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB not set)}}]"
  puts "vt-mix: FAIL"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count by threshold flavour
# Taps, fill, decaps and antenna diodes carry no logic and are listed apart. Every other standard cell
# must name its flavour in the kit's suffix.
set count [dict create R 0 L 0 SL 0]
set area [dict create R 0.0 L 0.0 SL 0.0]
set physical [dict create]
set macros 0
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macros
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr physical $name
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unparsed "[$inst getName] ($name, $type)"
    continue
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
puts "vt-mix: $::env(CHECK_DB)"
puts [format "%-6s %9s %7s %10s %7s" flavour cells share area_um2 share]
foreach flavour {L SL R} {
  puts [format "%-6s %9d %6.1f%% %10.1f %6.1f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / max(1, $cells)}] [dict get $area $flavour] \
    [expr {100.0 * [dict get $area $flavour] / max(1.0, $total_area)}]]
}
puts [format "%-6s %9d %7s %10.1f" all $cells "" $total_area]
dict for {name number} $physical {
  puts "vt-mix: not counted: $number $name"
}
puts "vt-mix: not counted: $macros macros"

set misses 0
if {[llength $unparsed]} {
  puts "vt-mix: [llength $unparsed] cells of no known flavour, for example [lrange $unparsed 0 4]"
  incr misses
}
if {$cells == 0} {
  puts "vt-mix: no standard cells"
  incr misses
}

# The specification's limit applies to the cell count; the area share is printed alongside.
set limit 32.0
set share [expr {100.0 * [dict get $count SL] / max(1, $cells)}]
set area_share [expr {100.0 * [dict get $area SL] / max(1.0, $total_area)}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "vt-mix: SLVT %.2f%% of cells (%.2f%% of cell area) against at most %.0f%%: %s" $share $area_share $limit $verdict]
if {$verdict ne "PASS"} {
  incr misses
}
puts "vt-mix: [expr {$misses ? {FAIL} : {PASS}}]"
exit [expr {$misses ? 1 : 0}]
