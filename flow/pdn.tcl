# Power grid: M1 and M2 follow-pins, M5 and M6 straps, an M8 and M9 mesh whose M9 straps are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are 0.216 um wide: at 0.12 um, cells between the staging register files and desc_lo
# were the block's worst point in a grid trial on r19's database (run record of the grid trials).
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only horizontal signal layer over the SRAMs and the strip's horizontal tracks run short, so
# its straps stand at twice the M5 pitch and leave the M8 mesh to spread the current.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# M8 and M9 run at the deck's widest (2 um, M8.W.5 and M9.W.5). With 1.6 um straps, M8 at 12.8 um
# and M9 at 24 um, the static drop reached 7.9% at the staging register files in r19, most of it
# along the M9 straps from the supply points at the middle of the strip. M9 now stands at 8 um (three
# straps of each net where there was one, with the supply points on every third) and M8 at 9.6 um;
# M8 at 6.4 um would double the via stacks that take M6 tracks over the SRAMs.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.8 -pitch 9.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so the mesh comes down to the M5 straps by via stacks across M6 and
# the signal-only M7. Default via arrays break the deck's V6 and V8 spacing, so both get a cut pitch.
# Each stack leaves an M6 landing across the M8 strap's width, so four rows of cuts keep it to about
# five M6 tracks instead of 25.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAMs bring their supplies on M4 across their whole width. Their own M5 straps take them in and
# go straight up to the M8 mesh, which keeps the core's M6 straps off the SRAMs and frees M6 there for
# signals crossing the macro row.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {1.08 1.08 1.08 1.08}
# A staging register file (8.4 um wide) draws about 6 mW, by its Liberty and the specification's
# 1.2 mW together, the most for its width on the block. The straps over the SRAMs are therefore
# 0.408 um wide (the deck allows 0.48 um, M5.W.2) and 1.35 um apart, against 0.12 um and 2.7 um
# before. In the grid trials on r19's database, with M9 already at 8 um, the drop fell from 6.6% to 3.8%
# with 0.408 um straps at 2.7 um and 2 um M8, and to 3.1% with the straps at 1.35 um and 2 um M9.
# Over an SRAM, signals cross the strip on M7 and on the M5 left between the straps.
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4

pdngen

# Every supply shape, the SRAMs' pins included, must reach the M9 pins
check_power_grid -net VDD
check_power_grid -net VSS
