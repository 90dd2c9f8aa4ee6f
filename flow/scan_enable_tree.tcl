# Scan enable tree
# repair_design buffers the 14,000-load scan enable one load at a time and ran past 40 minutes on it.
# We cluster the loads by recursive bisection of their placed positions and drive each cluster of at
# most 24 pins from a buffer at its centre, level by level, until the port buffer drives few loads.

proc scan_enable_clusters {pins} {
  if {[llength $pins] <= 24} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
                 [scan_enable_clusters [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set root [[$port_buffer getFirstOutput] getNet]
set level 0
while {[llength [$root getITerms]] > 25} {
  set pins {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend pins [list [$iterm getInst] $x $y [[$iterm getMTerm] getName]]
  }
  set index 0
  foreach cluster [scan_enable_clusters $pins] {
    set x [expr {double([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 1}]]) / [llength $cluster] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 2}]]) / [llength $cluster] / $dbu}]
    set loads [lmap pin $cluster {get_pins "[[lindex $pin 0] getName]/[lindex $pin 3]"}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$root getName] -load_pins $loads \
      -location [list $x $y] -buffer_name scan_enable_${level}_$index
    incr index
  }
  puts "scan enable tree: level $level, $index buffers"
  incr level
}
