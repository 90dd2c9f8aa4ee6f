# ECO stage: timing repair on the routed database with its extracted parasitics
#
# The routed database is timed at both corners on the detailed router's extraction. With no miss at
# either corner (setup, hold, slew, capacitance) it is written unchanged. Otherwise the
# resizer repairs it, only new and resized cells are legalised, the wires of every net whose pins
# changed or moved, and of the nets over those pins, are destroyed, and the global and detailed
# routers route those nets again while every other wire stays.

set build $::env(BUILD_DIR)
set report_dir $build/reports
set hold_margin 5
file mkdir $build/route $report_dir

read_db $build/route/5_route.odb
source flow/libs.tcl
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/rotondo_hqs_flow.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/route/5_route.spef
}
# The resizer times a net that it changes on a placement estimate; every other net keeps the
# extracted parasitics. Without a source it warns EST-0027 and times the whole design on wire load
# models, which put the worst setup path at -20.9 ps where the SPEF had -180.2 ps (run record r24).
# The source is set without estimate_parasitics, which would replace the SPEF on every net.
est::set_parasitics_src placement

proc report_corners {label} {
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts [format "%s, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $tns $hold]
  }
}

# Misses at both corners, counted the way the repair sees them
proc count_misses {} {
  set misses 0
  foreach corner {slow fast} {
    foreach path {max min} {
      if {[sta::worst_slack_scene $corner $path] < 0} {
        incr misses
      }
    }
  }
  # Hold again with test_mode at 1, as the second hold repair below sees it
  set_case_analysis 1 [get_ports test_mode]
  foreach corner {slow fast} {
    if {[sta::worst_slack_scene $corner min] < 0} {
      incr misses
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  # The fanout count is left out: sta::max_fanout_violation_count crashes this OpenROAD build, and the
  # constraints set no fanout limit.
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set clock [clock_slew_misses]
  puts "timing misses (corner and check): $misses, slew and capacitance violators: $electrical, register clock pins over $::clock_slew_limit ps: $clock"
  return [expr {$misses + $electrical + $clock}]
}

report_corners "detailed route, extracted"
set block [ord::get_db_block]
source flow/clock_split.tcl
# Register clock pins over the split limit (ps, at the worst loaded corner); the specification's clock
# slew limit is 60 ps at TT, and the slow corner reads a few ps more on these wires.
set clock_slew_limit 50.0
proc clock_slew_misses {} {
  set misses 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      incr misses
    }
  }
  return $misses
}

# ECO_REPAIR=0 takes the route stage's layout to sign-off as it is.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]

# ECO_REPAIR=inplace repairs setup without touching a wire. The resizer may only swap a cell's Vt or
# size it up within its footprint, and a change is kept only where the new master has the old one's
# height and signal pin shapes, every signal pin of the cell keeps its place, and the cell, grown,
# overlaps no other; a grown cell mirrored in x moves left by its growth, so that its pins stay put.
# INVx1's Vt flavours have equal outlines and pins in the LEF; some sizes share their pins and only
# grow to the right (INVx1 to INVx2: 162 to 216 nm), others do not (BUFx2 to BUFx3 moves the output
# pin). Every other change is undone, and a cell whose size-up is undone takes its old size's SLVT
# flavour where that keeps its outline and pins. The kept changes are written to a list, and
# flow/eco_apply.tcl makes them on the routed database, whose routes stay as the detailed router left
# them, so the database goes on with the route stage's extraction, which times the result.
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $pins]
}
proc pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend boxes [list [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "inplace"} {
  set inplace_bin 2000
  set ::db_handle [ord::get_db]
  set original [dict create]
  foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [$inst getMaster]]
  }
  set cells [dict create]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [pin_boxes $inst]]
    for {set bx [expr {[$box xMin] / $inplace_bin}]} {$bx <= [$box xMax] / $inplace_bin} {incr bx} {
      for {set by [expr {[$box yMin] / $inplace_bin}]} {$by <= [$box yMax] / $inplace_bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  # The resizer's callbacks need the global router's incremental state; it is never ended, so no net
  # is routed again.
  global_route -start_incremental
  # A cell whose change is undone is held (dont_touch) in the next round, so that the resizer looks for
  # another move on its paths; rounds end when one keeps nothing, or after four.
  set kept_vt 0
  set kept_size 0
  set undone 0
  set held {}
  for {set round 1} {$round <= 4} {incr round} {
    # The wires do not change, so each round times every net on the route stage's extraction again.
    if {$round > 1} {
      foreach corner {slow fast} {
        read_spef -corner $corner $build/route/5_route.spef
      }
    }
    repair_timing -setup -match_cell_footprint -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_size_down \
      -skip_buffer_removal -skip_last_gasp -repair_tns 100
    set round_kept 0
    set round_undone 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells $name]} {
        error "in-place ECO: the resizer added $name"
      }
      lassign [dict get $cells $name] old_master old_location old_orient old_pins
      set new_master [$inst getMaster]
      if {$new_master eq $old_master} continue
      set grow [expr {[$new_master getWidth] - [$old_master getWidth]}]
      set ok [expr {[$new_master getHeight] == [$old_master getHeight] && $grow >= 0 &&
                    [master_pins $new_master] eq [master_pins $old_master]}]
      if {$ok && $grow > 0 && $old_orient in {MY R180}} {
        lassign $old_location x y
        $inst setLocation [expr {$x - $grow}] $y
      }
      if {$ok && [pin_boxes $inst] ne $old_pins} {
        set ok 0
      }
      if {$ok && $grow > 0} {
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $inplace_bin}]} {$ok && $bx <= [$box xMax] / $inplace_bin} {incr bx} {
          for {set by [expr {[$box yMin] / $inplace_bin}]} {$ok && $by <= [$box yMax] / $inplace_bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach other [dict get $bins $bx,$by] {
              if {$other eq $inst} continue
              set o [$other getBBox]
              if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                set ok 0
                break
              }
            }
          }
        }
      }
      if {$ok} {
        # The kept change becomes the cell's new reference.
        dict set cells $name [list $new_master [$inst getLocation] [$inst getOrient] $old_pins]
        incr round_kept
        if {$grow > 0} {
          incr kept_size
          set box [$inst getBBox]
          for {set bx [expr {[$box xMin] / $inplace_bin}]} {$bx <= [$box xMax] / $inplace_bin} {incr bx} {
            for {set by [expr {[$box yMin] / $inplace_bin}]} {$by <= [$box yMax] / $inplace_bin} {incr by} {
              if {![dict exists $bins $bx,$by] || $inst ni [dict get $bins $bx,$by]} {
                dict lappend bins $bx,$by $inst
              }
            }
          }
        } else {
          incr kept_vt
        }
      } else {
        $inst swapMaster $old_master
        $inst setLocation {*}$old_location
        # Where a size-up does not fit, the old size's SLVT flavour does, if its outline and pins are
        # the old master's: the cell is on a path that the resizer chose to speed up.
        set fast [$::db_handle findMaster [regsub {_ASAP7_75t_(L|R)$} [$old_master getName] {_ASAP7_75t_SL}]]
        if {$fast ne "NULL" && $fast ne $old_master && [$fast getWidth] == [$old_master getWidth] &&
            [$fast getHeight] == [$old_master getHeight] && [master_pins $fast] eq [master_pins $old_master]} {
          $inst swapMaster $fast
          dict set cells $name [list $fast $old_location $old_orient $old_pins]
          incr kept_vt
        }
        $inst setDoNotTouch 1
        lappend held $inst
        incr round_undone
        incr undone
      }
    }
    puts "in-place ECO, round $round: $round_kept changes kept, $round_undone undone"
    if {$round_kept == 0} break
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  puts "in-place ECO: $kept_vt Vt swaps and $kept_size size-ups kept, $undone changes undone"
  check_placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/route/5_route.spef
  }
  report_corners "after in-place ECO, route stage's extraction"
  # The resizer destroys the wires of the nets on every cell that it changes (3,291 nets on r39b's
  # database, found after a first run wrote this session's database), so this session's database is not
  # written. The kept changes go to a list, which flow/eco_apply.tcl applies with plain master swaps to
  # the routed database, whose wires those keep.
  set changes [open $build/route/5_3_eco_changes.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] ne [lindex [dict get $original $name] 0]} {
      lassign [$inst getLocation] x y
      puts $changes [join [list $name [[$inst getMaster] getName] $x $y] "\t"]
    }
  }
  close $changes
  exit
}
if {[count_misses] == 0 || !$repair} {
  puts [expr {$repair ? "no miss on the routed database: written unchanged" : "ECO repair off: written unchanged"}]
  write_db $build/route/5_3_eco.odb
  file copy -force $build/route/5_route.spef $build/route/5_3_eco.spef
  exit
}

# Signature of each net: its pins with their cells' masters, places and orientations. A net whose
# signature changes in the repair loses its wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}
set before [dict create]
foreach net [signal_nets $block] {
  dict set before [$net getName] [net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
puts "signatures taken of [dict size $before] signal nets and [dict size $cells_before] cells"

global_route -start_incremental
# Clock leaves first, so that the repairs below time the registers on their new clock arrivals
puts "clock leaves split: [split_clock_leaves $clock_slew_limit 20.0 BUFx6f_ASAP7_75t_L] buffers"
repair_design_all_nets
# No buffer removal: removing a buffer merges two nets, and the global router, which in incremental
# mode holds each net's route as the detailed router left it, stopped the stage with GRT-0703 (no
# segment connects to the pin position) in the setup repair on the routed database of commit 498b618.
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
# Hold is repaired twice. First in the functional view, where the resizer sees every path's setup
# slack. Then with test_mode at 1, the shift mode's value, so that the paths of the reset bypass are
# seen: on r19's routed layout the sign-off run's shift mode missed hold at FF by 7.5 ps on the rst_n
# paths into the slot reset stages, which the functional view, with test_mode at 0, times as met (run
# record r25). That view keeps the functional clocks, so its setup check times the bypass at the
# functional period, which no mode does; the second repair therefore does not weigh setup. Its buffers
# sit on paths that only the bypass opens; the functional setup after them is reported below.
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports test_mode]
report_corners "after repair, functional view, placement estimate on changed nets"

# Only new and resized cells move in legalisation: every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells locked for legalisation: [llength $locked]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set changed 0
set destroyed 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
# Wires over the changed pins
# The detailed router stopped with DRT-1231 (pin does not have access point) at scan inputs behind new
# hold buffers while every other wire was kept (run record r26). Every net with an M1, V1 or M2 shape
# over a pin of a changed net therefore loses its wires as well, and is routed again with the rest.
set bin 1000
set pin_boxes [dict create]
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} continue
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend pin_boxes $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set near_nets {}
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set hit 0
  while {!$hit && [$iterator getNextPath $path]} {
    while {!$hit && [$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 V1 M2}} continue
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {!$hit && $by <= $y2 / $bin} {incr by} {
          if {![dict exists $pin_boxes $bx,$by]} continue
          foreach pin_box [dict get $pin_boxes $bx,$by] {
            lassign $pin_box px1 py1 px2 py2
            if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    lappend near_nets $net
  }
}
foreach net $near_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "wires of [llength $near_nets] unchanged nets over changed pins destroyed"

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO: $added cells added, $resized resized, $changed nets changed, wires of $destroyed destroyed"
# On r19's routed database the incremental route was still in the global router's maze routing
# (FastRouteCore::run under endIncremental, on about one core) 25 minutes after the repair, with the
# default of 50 congestion iterations (run record r25). Ten iterations bound it, and overflow left
# after them is allowed, since the detailed router works from these guides on a layout that already
# carries its own violations: the router then warns GRT-0115 in the log. In that trial the bounded
# route took about 9 minutes, ended with GRT-0115 and wrote no congestion report, so -verbose asks for
# the router's own figures in the log.
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $report_dir/5_3_eco_congestion.rpt

# The same last iteration as the route stage's, from DETAIL_ROUTE_END_ITER; unset or empty, the router
# runs until it converges.
set end_iter {}
if {[info exists ::env(DETAIL_ROUTE_END_ITER)] && $::env(DETAIL_ROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)]
  puts "detailed route ends with iteration $::env(DETAIL_ROUTE_END_ITER)"
}
# The repaired, legalised and globally routed database, from which the detailed route can be rerun
write_db $build/route/5_3_eco_repaired.odb
# Pin access is computed again for every instance, since new and resized cells sit beside kept ones.
foreach inst [$block getInsts] {
  $inst setPinAccessIdx -1
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
# M1 pins take vias inside the pin only, as in the route stage.
set pin_access [list -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
# Nets whose M1, V1 or M2 shapes overlap any of the boxes ({x1 y1 x2 y2} in database units) lose
# their wires; returns their number.
proc destroy_wires_near {boxes} {
  set destroyed 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [signal_nets [ord::get_db_block]] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 V1 M2}} continue
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {[$shape xMin] < $bx2 && $bx1 < [$shape xMax] && [$shape yMin] < $by2 && $by1 < [$shape yMax]} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# The router can stop with DRT-1231 (a pin without an access point) on a pin of an unchanged cell
# beside the changed ones, although pin access before the route found a point for every pin (r31,
# and the trial on r39b's routed database, where it stopped at g_slot[7]'s windex_q[7] scan input).
# Its database is then as before the route. Each named cell loses the wires of the nets on its pins
# and of every net with an M1, V1 or M2 shape within a micron of it, its pin access is computed again,
# and the route starts over, up to $route_attempts times.
set route_attempts 4
set attempt 0
set routed 0
set started [clock seconds]
while {!$routed} {
  incr attempt
  set attempt_started [clock seconds]
  if {![catch {tee -variable route_output [list detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1 \
      {*}$pin_access {*}$end_iter]} message]} {
    set routed 1
    break
  }
  puts "ECO detailed route, attempt $attempt, stopped after [expr {[clock seconds] - $attempt_started}] s: $message"
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_output]
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= $route_attempts} {
    break
  }
  set boxes {}
  set wires 0
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO detailed route: no cell for the pin $pin that DRT-1231 names"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr wires
      }
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
    $inst setPinAccessIdx -1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    puts "ECO detailed route: $pin has no access point; its cell's nets lose their wires"
  }
  set near [destroy_wires_near $boxes]
  puts "ECO detailed route: wires of [expr {$wires + $near}] nets destroyed before attempt [expr {$attempt + 1}]"
}
if {!$routed} {
  # Should the router still stop, every signal wire goes and it starts from the guides, as the route
  # stage does. On this floorplan that costs setup, because the new routes detour (run record r28).
  set wires 0
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "signal wires destroyed before a full detailed route: $wires"
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  set started [clock seconds]
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1 {*}$pin_access {*}$end_iter
}
puts "ECO detailed route took [expr {[clock seconds] - $started}] s"
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO's detailed route"
}
write_db $build/route/5_3_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/route/5_3_eco.spef
}
report_corners "after ECO, extracted"
count_misses
set_case_analysis 1 [get_ports test_mode]
foreach corner {slow fast} {
  puts [format "after ECO, extracted, test_mode at 1, corner %s: hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/5_3_eco_hold_test_mode_1.rpt
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report_dir/5_3_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/5_3_eco_hold.rpt
