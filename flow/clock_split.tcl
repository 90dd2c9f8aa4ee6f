# Clock leaves that cross a macro
#
# The tree builder clusters the registers of one gated group into a leaf net even where the placer has
# put them on both sides of a descriptor SRAM. On r39b's routed layout the leaf of g_region[0]'s load
# gate, driven from x = 317 um east of desc_hi, reached two registers at x = 275 um west of it (136.9 ps
# of clock slew at TT against the specification's 60 ps), and the clk_queue leaves of slots 0, 1, 4 and
# 5 each reached one register across the same SRAM (65 to 95 ps). Every register clock pin whose slew
# exceeds $limit ps at the worst loaded corner marks its leaf net; the loads of that net lying more
# than $far um (Manhattan) from the net's driver are grouped along x within $far um, and each group
# gets a clock buffer of its own at the group's centroid, fed from the leaf net. The caller legalises
# the new buffers and routes the changed nets.
#
# split_clock_leaves limit far cell: returns the number of buffers inserted.
proc split_clock_leaves {limit far cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set marked [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set marked [$net getName] $net
      puts [format "clock split: %s at %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
    }
  }
  set inserted 0
  dict for {name net} $marked {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq {}} {
      error "clock split: leaf net $name has no driver"
    }
    lassign [$driver getAvgXY] found dx dy
    set far_loads {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
      if {$distance > $far} {
        lappend far_loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    if {![llength $far_loads]} {
      puts "clock split: $name has no load beyond $far um of its driver, left as it is"
      continue
    }
    set groups {}
    set group {}
    foreach load [lsort -real -index 1 $far_loads] {
      if {[llength $group] && [lindex $load 1] - [lindex $group 0 1] > $far} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    foreach group $groups {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set pins [lmap load $group {
        set iterm [lindex $load 0]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      incr inserted
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
        -load_pins $pins -location [list $x $y] -buffer_name clk_split_$inserted -net_name clk_split_net_$inserted]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      puts [format "clock split: %s drives %d loads of %s at (%.1f, %.1f) um" [$buffer getName] [llength $pins] $name $x $y]
    }
  }
  return $inserted
}
