# Clock tree figures at the slow, typical and fast corners: openroad -exit scripts/clock_report.tcl
# with CLOCK_DB (a database with its tree) and PLATFORM_DIR set

# Limits (ps)
# Skew among the clk registers is held to half of the 80 ps of setup slack that the grant loop keeps
# for the final revision. Port registers stay within sign-off's ASAP7 window around the mean arrival.
# The clock slew limit at the typical corner is the specification's. The mean insertion at the slow
# corner is held to the architecture's target of about 300 ps, read as at most 10% above it.
set limits {skew 40.0 port 30.0 slew 60.0 insertion 330.0}

foreach name {CLOCK_DB PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
if {![file exists $::env(CLOCK_DB)]} {
  puts "FAIL no database at $::env(CLOCK_DB)"
  exit 2
}

# One corner
# A session with several corners reports the worst of them at every pin, so each corner gets its own.
if {[info exists ::env(CLOCK_CORNER)]} {
  set tag [dict get {slow SS typical TT fast FF} $::env(CLOCK_CORNER)]
  read_db $::env(CLOCK_DB)
  suppress_message STA 1212
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach sram {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$sram.lib
  }
  source flow/settings.tcl
  # Clock wires are estimated as the clock tree stage built them, on M5.
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc constraints/rotondo_hqs_flow.sdc
  # A routed database is timed on its extraction (CLOCK_SPEF), any other on placement parasitics.
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
      puts "FAIL no parasitics at $::env(CLOCK_SPEF)"
      exit 1
    }
    read_spef $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set block [ord::get_db_block]

  # Tree cells, counted down from each clock port
  foreach clock {clk ref_clk} {
    set buffers 0
    set gates 0
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          incr buffers
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr gates
        } else {
          continue
        }
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
    dict set tree $clock [list $buffers $gates]
  }

  # Registers on port paths, scan and test pins aside
  set inputs [get_ports -quiet * -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|ref_clk|scan_en|test_mode|scan_in.*)$}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out}]
  set port_registers [dict create]
  foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
                   [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $cell] 1
  }

  # Arrivals and slews at the register clock pins
  foreach clock {clk ref_clk} {
    set arrivals {}
    set port_arrivals {}
    set sram_arrivals {}
    set named {}
    set slew 0.0
    foreach pin [all_registers -clock_pins -clock $clock] {
      set cell [get_cells -of_objects $pin]
      set arrival [get_property $pin arrival_max_rise]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {[string match fake* [get_property $cell ref_name]]} {
        lappend sram_arrivals $arrival
        continue
      }
      lappend arrivals $arrival
      lappend named [list $arrival [get_full_name $cell]]
      if {[dict exists $port_registers [get_full_name $cell]]} {
        lappend port_arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      puts "FAIL no registers on $clock"
      exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set sorted [lsort -real $arrivals]
    set count [llength $sorted]
    set middle [expr {[lindex $sorted [expr {int(0.99 * ($count - 1))}]] - [lindex $sorted [expr {int(0.01 * ($count - 1))}]]}]
    set port 0.0
    foreach arrival $port_arrivals {
      set port [expr {max($port, abs($arrival - $mean))}]
    }
    set sram 0.0
    foreach arrival $sram_arrivals {
      set sram [expr {abs($arrival - $mean) > abs($sram) ? $arrival - $mean : $sram}]
    }
    # The three earliest and three latest registers, for the skew's diagnosis
    set named [lsort -real -index 0 $named]
    foreach {edge entries} [list earliest [lrange $named 0 2] latest [lreverse [lrange $named end-2 end]]] {
      foreach entry $entries {
        puts [format "EDGE %s %s %s %.1f %s" $::env(CLOCK_CORNER) $clock $edge [lindex $entry 0] [lindex $entry 1]]
      }
    }
    lassign [dict get $tree $clock] buffers gates
    puts [format "ROW %s %s %d %.1f %.1f %.1f %.1f %.1f %d %.1f %d %.1f %.1f %d %d" $::env(CLOCK_CORNER) $clock \
      [llength $arrivals] $low $mean $high [expr {$high - $low}] $middle [llength $port_arrivals] $port \
      [llength $sram_arrivals] $sram $slew $buffers $gates]
  }
  exit 0
}

# All corners, each in its own session
set rows {}
set edges {}
foreach corner {slow typical fast} {
  set ::env(CLOCK_CORNER) $corner
  if {[catch {exec openroad -exit -no_init -no_splash -threads 1 [info script] 2>@1} output]} {
    puts $output
    puts "FAIL the $corner corner did not run"
    exit 1
  }
  set found 0
  foreach line [split $output "\n"] {
    if {[string match "ROW *" $line]} {
      lappend rows [lrange $line 1 end]
      incr found
    } elseif {[string match "EDGE *" $line]} {
      lappend edges [lrange $line 1 end]
    }
  }
  if {$found != 2} {
    puts $output
    puts "FAIL the $corner corner gave $found of 2 rows"
    exit 1
  }
}
unset ::env(CLOCK_CORNER)

# Table
# skew is the whole spread of the register arrivals, and middle the spread of the middle 98%. port_off
# is the largest distance of a port register from the mean, and sram_off that of an SRAM clock pin.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set parasitics "parasitics of $::env(CLOCK_SPEF)"
} else {
  set parasitics "placement parasitics"
}
puts "clock tree of $::env(CLOCK_DB) (ps, late arrivals, $parasitics)"
puts [format "%-8s %-8s %6s %7s %7s %7s %6s %6s %6s %8s %5s %8s %6s %7s %5s" \
  corner clock regs min mean max skew middle ports port_off srams sram_off slew buffers gates]
set misses 0
foreach row $rows {
  lassign $row corner clock count low mean high skew middle ports port srams sram slew buffers gates
  puts [format "%-8s %-8s %6d %7.1f %7.1f %7.1f %6.1f %6.1f %6d %8.1f %5d %8.1f %6.1f %7d %5d" \
    $corner $clock $count $low $mean $high $skew $middle $ports $port $srams $sram $slew $buffers $gates]
}
foreach row $rows {
  lassign $row corner clock count low mean high skew middle ports port srams sram slew buffers gates
  set checks [list \
    [expr {$buffers > 0}] "$corner $clock: $buffers tree buffers (a built tree)" \
    [expr {$skew <= [dict get $limits skew]}] "$corner $clock: skew [format %.1f $skew] ps (at most [dict get $limits skew])" \
    [expr {$port <= [dict get $limits port]}] "$corner $clock: port registers within [format %.1f $port] ps of the mean (at most [dict get $limits port])"]
  if {$corner eq "slow"} {
    lappend checks [expr {$mean <= [dict get $limits insertion]}] \
      "$corner $clock: mean insertion [format %.1f $mean] ps (at most [dict get $limits insertion])"
  }
  if {$corner eq "typical"} {
    lappend checks [expr {$slew <= [dict get $limits slew]}] \
      "$corner $clock: clock slew [format %.1f $slew] ps at the registers (at most [dict get $limits slew])"
  }
  foreach {ok what} $checks {
    if {$ok} {
      puts "PASS $what"
    } else {
      puts "FAIL $what"
      incr misses
    }
  }
}
puts "earliest and latest registers at the slow corner (ps):"
foreach edge $edges {
  lassign $edge corner clock which arrival name
  if {$corner eq "slow"} {
    puts [format "  %-8s %-8s %7.1f %s" $clock $which $arrival $name]
  }
}
puts "clock report: $misses misses"
exit [expr {$misses ? 1 : 0}]
