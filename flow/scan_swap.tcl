# Scan flop swap
# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt, and each DFFLQNx<n> SDFLx<n>, with SE on scan_en.
# Until the chains are stitched by location after placement, SI takes the flop's own QN.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set no_twin {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(S?L)$} $master -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend no_twin "[$inst getName] ($master)"
    }
    continue
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] ${name}_scan]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $no_twin] without a scan twin"
foreach item [lrange $no_twin 0 19] {
  puts "  no scan twin: $item"
}
