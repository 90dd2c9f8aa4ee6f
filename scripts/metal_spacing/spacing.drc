# Metal spacing over the whole die, for the project's own spacing check (scripts/metal_spacing/run.py).
#
# Each rule is the smallest spacing that the kit's design rules allow on a metal layer, whatever the
# lengths of the two facing edges: 18 nm on M1 to M3 (the rules S.1 to S.5 ask 18, 25, 27 or 31 nm by
# edge length), 24 nm on M4 and M5, 32 nm on M6 and M7 and 40 nm on M8 and M9 (the rules S.1 across
# the tracks; along them the kit asks more). A gap under that floor breaks a rule of the kit whichever
# edges face it, so every marker here is a violation; gaps that only a rule for shorter edges forbids are not
# looked for. M1 to M3 are measured in all directions (Euclidean, as the kit's M1 to M3 rules are),
# M4 to M9 between facing edges (projection, as the kit's rules for them are). Drawn metal is
# datatype 0, as in the flow's layer map.
#
# Inputs (klayout -b -r ... -rd NAME=VALUE): in_gds, report (a KLayout report database), threads.

raise "spacing.drc: in_gds is not set" unless $in_gds
raise "spacing.drc: report is not set" unless $report
raise "spacing.drc: no file #{$in_gds}" unless File.exist?($in_gds)

source($in_gds)
report("Metal spacing over the whole die", $report)

# Flat and tiled, so that each marker is placed in the die's coordinates
flat
tiles(40.um)
tile_borders(0.2.um)
threads(($threads || "8").to_i)

floors = [
  [19, "M1", 18, euclidian],
  [20, "M2", 18, euclidian],
  [30, "M3", 18, euclidian],
  [40, "M4", 24, projection],
  [50, "M5", 24, projection],
  [60, "M6", 32, projection],
  [70, "M7", 32, projection],
  [80, "M8", 40, projection],
  [90, "M9", 40, projection],
]

floors.each do |gds_layer, name, nm, metric|
  metal = input(gds_layer, 0)
  metal.space(nm.nm, metric).output("#{name}.space", "#{name}: two edges closer than #{nm} nm")
end
