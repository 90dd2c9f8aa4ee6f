# Macro boxes of a database, one per line: name master x1 y1 x2 y2 (um), for the congestion map
read_db $::env(MACRO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts "[$inst getName] [[$inst getMaster] getName] [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]]"
}
