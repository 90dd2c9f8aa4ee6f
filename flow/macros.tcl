# Macro row, halos and pin-face blockages

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs by master and name
set banks [dict create]
set staging {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {u_bank_?\\?\[?([0-7])} $name -> number]} {
        error "bank SRAM $name has no bank number in its name"
      }
      dict set banks $number $inst
    }
    fakeram7_64x256 {
      if {[string match *desc_lo* $name]} {
        set desc_lo $inst
      } elseif {[string match *desc_hi* $name]} {
        set desc_hi $inst
      } else {
        error "descriptor SRAM $name is neither desc_lo nor desc_hi"
      }
    }
    fakeregfile_128x64 {
      lappend staging $inst
    }
  }
}
if {[dict size $banks] != 8 || [llength $staging] != 2 || ![info exists desc_lo] || ![info exists desc_hi]} {
  error "expected 8 bank SRAMs, desc_lo, desc_hi and 2 staging SRAMs"
}
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging]

# Row plan, west to east
# Every SRAM has its pins on its west edge, so R0 faces west and MY faces east. Pairs stand back to back
# with their pins outward. The staging pair stands west of desc_lo, and the descriptor SRAMs face each
# other across the centre.
set row_plan [list \
  north [list [dict get $banks 0] R0 [dict get $banks 1] MY] \
  north [list [dict get $banks 2] R0 [dict get $banks 3] MY] \
  north [list [lindex $staging 0] R0 [lindex $staging 1] MY] \
  south [list $desc_lo MY] \
  south [list $desc_hi R0] \
  north [list [dict get $banks 4] R0 [dict get $banks 5] MY] \
  north [list [dict get $banks 6] R0 [dict get $banks 7] MY]]

# Channels
# The centre between the descriptor SRAMs holds the intake, engine and pick, whose buses to both
# flanks need the full height of the strip, so the centre stays clear of macros and sits on the
# core's middle. The other groups leave 15 um channels outward from it. With 19 um channels and a
# centre of 54.72 um, five iterations of global routing on the placed database left 377 of overflow,
# mostly where the grant loop's logic spilled over desc_hi's edge; with these widths they left 110.
set channel_width 15.0
set centre_width 78.72
set gaps [list $channel_width $channel_width $channel_width $centre_width $channel_width $channel_width]
set west_width [expr {-$centre_width / 2}]
foreach {side group} [lrange $row_plan 0 7] gap [lrange $gaps 0 3] {
  foreach {inst orient} $group {
    set west_width [expr {$west_width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  set west_width [expr {$west_width + $gap}]
}
set start_x [expr {($core_left + $core_right) / 2 - $west_width}]
set east_width 0.0
foreach {side group} [lrange $row_plan 8 end] gap [lrange $gaps 4 end] {
  foreach {inst orient} $group {
    set east_width [expr {$east_width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  if {$gap ne ""} {
    set east_width [expr {$east_width + $gap}]
  }
}
set west_end [expr {$start_x - $core_left}]
set east_end [expr {$core_right - ($core_left + $core_right) / 2 - $centre_width / 2 - $east_width}]
if {$west_end < 15 || $east_end < 15} {
  error "the macro row leaves ends of $west_end and $east_end um"
}
puts "macro row: ends of [format %.2f $west_end] and [format %.2f $east_end] um"

# Pins on the tracks
# The SRAM pins lie on the 48 nm grid of M4 and M5 counted from the macro's origin. A macro off that
# grid has each M4 pin between two tracks, and the detailed router then fails to reach some of them
# (DRT-0255 on desc_hi's clock pin when it sat flush at the core's bottom edge). So every y is a
# multiple of the M4 pitch, and each group moves east by less than one M5 pitch until every member's
# pin face holds an M5 track.
set pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set track_margin [expr {round(0.006 * $dbu)}]
proc pin_face {master orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set width [$master getWidth]
        if {$orient eq "MY"} {
          return [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
        }
        return [list [$box xMin] [$box xMax]]
      }
    }
  }
  error "[$master getName] has no signal pin"
}
proc face_on_track {low high} {
  global pitch track_offset track_margin
  set track [expr {$track_offset + $pitch * int(ceil(double($low + $track_margin - $track_offset) / $pitch))}]
  return [expr {$track <= $high - $track_margin}]
}

# Each group starts within one M5 pitch of a placement site, and its members abut.
set x $start_x
foreach {side group} $row_plan gap $gaps {
  set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
  set start [expr {round($x * $dbu)}]
  for {set shift 0} {$shift < $pitch} {incr shift [expr {round(0.002 * $dbu)}]} {
    set member_x [expr {$start + $shift}]
    set fits 1
    foreach {inst orient} $group {
      lassign [pin_face [$inst getMaster] $orient] low high
      if {![face_on_track [expr {$member_x + $low}] [expr {$member_x + $high}]]} {
        set fits 0
      }
      incr member_x [[$inst getMaster] getWidth]
    }
    if {$fits} break
  }
  if {!$fits} {
    error "no position puts the pins of [lmap {inst orient} $group {$inst getName}] on M5 tracks"
  }
  set member_x [expr {$start + $shift}]
  foreach {inst orient} $group {
    set master [$inst getMaster]
    if {$side eq "north"} {
      set y [expr {$pitch * int(floor(double([$core yMax] - [$master getHeight]) / $pitch))}]
    } else {
      set y [expr {$pitch * int(ceil(double([$core yMin]) / $pitch))}]
    }
    place_macro -macro_name [$inst getName] -location [list [expr {double($member_x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr member_x [$master getWidth]
  }
  set x [expr {double($member_x) / $dbu + ($gap eq "" ? 0 : $gap)}]
}

# Halos
# Rows stop 1.08 um short of every SRAM, where tapcell cuts them.
set macro_halo 1.08

# Pin-face blockages
# Each SRAM face that carries pins gets a soft 3 um strip that global placement leaves empty, so the
# pins escape on M4 and the hold buffers that the SRAM inputs need at every corner can legalize there.
# A partial blockage would not serve: the detailed placer treats it as hard and rejects the taps in it.
set face_depth 3.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - round(($macro_halo + $face_depth) * $dbu)}]
    set x2 [expr {[$box xMin] - round($macro_halo * $dbu)}]
  } else {
    set x1 [expr {[$box xMax] + round($macro_halo * $dbu)}]
    set x2 [expr {[$box xMax] + round(($macro_halo + $face_depth) * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
