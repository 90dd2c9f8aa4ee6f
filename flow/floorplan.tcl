# Floorplan stage: outline, macros, pins, taps, grid and the scan flop swap

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$sram.lef
}
source flow/libs.tcl
read_verilog $build/synth/1_synth.v
link_design rotondo_hqs
read_sdc constraints/rotondo_hqs_flow.sdc

# Outline
# The core sits 1.08 um (four rows) inside the die, so the edge pins have room to turn down.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set row_height 0.27
set site_width 0.054
set margin 1.08
set rows [expr {int(floor(($die_height - 2 * $margin) / $row_height + 1e-6))}]
set core_top [expr {$margin + $rows * $row_height}]
set core_right [expr {$margin + floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
source flow/settings.tcl

source flow/macros.tcl
source flow/pins.tcl

# Taps
# The kit's tap doubles as the end cap, so the short rows beside the macros get one at each end.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/pdn.tcl
source flow/scan_swap.tcl

write_db $build/floorplan/2_floorplan.odb
