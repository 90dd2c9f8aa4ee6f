# Utilization of the netlist and the outline it implies: openroad -exit scripts/utilization.tcl
# with CHECK_DB and REVISION set

foreach name {CHECK_DB REVISION} {
  if {![info exists ::env($name)]} {
    puts "utilization: $name is not set"
    puts "utilization: FAIL"
    exit 1
  }
}
if {![file isfile $::env(CHECK_DB)]} {
  puts "utilization: no database at $::env(CHECK_DB)"
  puts "utilization: FAIL"
  exit 1
}
if {![dict exists {base 50.0 final 54.0} $::env(REVISION)]} {
  puts "utilization: unknown revision $::env(REVISION)"
  puts "utilization: FAIL"
  exit 1
}
set target [dict get {base 50.0 final 54.0} $::env(REVISION)]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the cells
# Synthesis names its cells _N_ or after a register ($ in the name), and the RTL instantiates only
# the clock gates (u_icg). The flow's own cells carry the prefix of the command that added them, or
# the names that the clock tree script gives its buffers (clk_trunk, clk_tap, clk_sram, clk_gate_delay,
# clk_register_delay). Anything else stops the check, so that no cell is counted on the wrong side.
# A name's last level is what follows its last unescaped '/': the tree builder names buffers after
# the net that they drive, with the hierarchy's '/' escaped.
set flow_prefixes {input output wire load_slew max_cap max_length fanout rebuffer split clone gate_clone
  hold place scan_enable clkbuf clkload delaybuf cts clk_trunk clk_tap clk_sram clk_gate_delay
  clk_register_delay}
set groups {netlist flow taps fill antenna}
set area [dict create]
set count [dict create]
foreach group $groups {
  dict set area $group 0.0
  dict set count $group 0
}
set flow_kinds [dict create]
set unknown {}
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set box [$inst getBBox]
    set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set macro_area [expr {$macro_area + [um [expr {max(0, $overlap_x)}]] * [um [expr {max(0, $overlap_y)}]]}]
    incr macros
    continue
  }
  regsub -all {\\/} [$inst getName] {|} name
  set leaf [lindex [split $name /] end]
  if {$type eq "CORE_WELLTAP"} {
    set group taps
  } elseif {$type eq "CORE_SPACER"} {
    set group fill
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set group antenna
  } elseif {[regexp {^_\d+_$} $leaf] || [string first "\$" $leaf] >= 0 || $leaf eq "u_icg"} {
    set group netlist
  } elseif {[regexp "^([join $flow_prefixes |])(_|\\d|\$)" $leaf -> prefix]} {
    set group flow
    dict incr flow_kinds $prefix
  } else {
    lappend unknown "[$inst getName] ([$master getName])"
    continue
  }
  dict incr count $group
  dict set area $group [expr {[dict get $area $group] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set misses 0
puts "utilization: $::env(CHECK_DB), revision $::env(REVISION)"
if {[llength $unknown]} {
  puts "utilization: [llength $unknown] cells neither from the netlist nor from a known flow command, for example:"
  foreach item [lrange $unknown 0 9] {
    puts "  $item"
  }
  incr misses
}
if {$macros != 12} {
  puts "utilization: $macros macros, 12 expected"
  incr misses
}

# Areas
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
puts [format "core %.2f x %.2f um = %.0f um2, macros %.0f um2 (%d), outside the macros %.0f um2" \
  [um [$core dx]] [um [$core dy]] $core_area $macro_area $macros $free_area]
puts [format "%-28s %8s %10s %7s" cells count area_um2 share]
foreach {group label} {netlist "netlist after scan" flow "added by the flow" taps "taps" fill "fill and decaps" antenna "antenna diodes"} {
  puts [format "%-28s %8d %10.1f %6.1f%%" $label [dict get $count $group] [dict get $area $group] \
    [expr {100.0 * [dict get $area $group] / $free_area}]]
}
dict for {prefix number} $flow_kinds {
  puts "  added by the flow: $number $prefix*"
}
set netlist_area [dict get $area netlist]
set placed_area [expr {$netlist_area + [dict get $area flow]}]
puts [format "utilization with the flow's cells: %.1f%%" [expr {100.0 * $placed_area / $free_area}]]

# Outline at the target and 6:1
# The die is 6:1 and the core sits a fixed margin inside it, so the die height h solves
# (6h - 2m)(h - 2m) = core area. The flow rounds h to whole microns.
set margin [um [expr {[$core xMin] - [$die xMin]}]]
set need_core [expr {$netlist_area / ($target / 100.0) + $macro_area}]
set a 6.0
set b [expr {-14.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $need_core}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set whole [expr {round($height)}]
set whole_free [expr {(6.0 * $whole - 2.0 * $margin) * ($whole - 2.0 * $margin) - $macro_area}]
puts [format "outline at %.0f%% and 6:1: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um with a %.2f um margin" \
  $target [expr {6.0 * $height}] $height [expr {6.0 * $height * $height}] \
  [expr {6.0 * $height - 2.0 * $margin}] [expr {$height - 2.0 * $margin}] $margin]
puts [format "outline in whole microns: die %d x %d um, %.1f%% utilization" [expr {6 * $whole}] $whole \
  [expr {100.0 * $netlist_area / $whole_free}]]
puts [format "outline of this database: die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# Limit
# A one-micron step of the die height moves the utilization by about 1.6 points at this size, so the
# netlist must lie within 2 points of the target.
set utilization [expr {100.0 * $netlist_area / $free_area}]
set verdict [expr {abs($utilization - $target) <= 2.0 ? "PASS" : "FAIL"}]
puts [format "utilization: netlist %.0f um2 over %.0f um2 is %.2f%%, target %.0f%% within 2 points: %s" \
  $netlist_area $free_area $utilization $target $verdict]
if {$verdict ne "PASS"} {
  incr misses
}
puts "utilization: [expr {$misses ? {FAIL} : {PASS}}]"
exit [expr {$misses ? 1 : 0}]
