# Global placement stage

set build $::env(BUILD_DIR)
read_db $build/floorplan/2_floorplan.odb
source flow/libs.tcl
source flow/settings.tcl
read_sdc constraints/rotondo_hqs_flow.sdc

# Port buffers
# Some versions of buffer_ports skip an input under case analysis (test_mode), so any input left
# without its own buffer gets one by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ref_clk} || ![llength $loads]} continue
  if {[llength $loads] > 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name input_[$bterm getName]_buffer
  }
}

# Placement
# The density is the lowest that the padded cells allow, so the slots spread over flanks, ends and
# centre alike. Timing-driven mode is left off because its repair rounds took over 40 minutes at this
# size, and the place stage repairs once on the spread placement.
set density 0.70
global_placement -density $density -pad_left 1 -pad_right 1

# Checks that stop the flow
# Every endpoint constrained and every clock defined; the supplies were checked with the grid.
if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained endpoints or clock faults"
}

# Every macro fixed, inside the core and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}

source flow/scan_stitch.tcl

write_db $build/place/3_1_global_place.odb
