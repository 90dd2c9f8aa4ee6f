# Finishing stage: fill, final database, netlist, DEF and GDS

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set final_dir $build/final
file mkdir $final_dir

read_db $build/route/5_3_eco.odb
source flow/libs.tcl
source flow/settings.tcl

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each
# Vt needs its own, since a gap beside an SLVT cell takes an SLVT filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells {FILLER*} $final_dir/final.v

# GDS
# KLayout reads the DEF with the kit's LEFs, named relative to the DEF's folder, or the vias are lost.
# The SRAMs have no layout in the kit, so their cells stay empty.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  lappend lefs $platform/lef/$sram.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $final_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $final_dir >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -rd design_name=rotondo_hqs \
  -rd in_def=$final_dir/final.def \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd out_file=$final_dir/final.gds \
  -rd tech_file=$final_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $final_dir/final.gds"
