# Power grid: M1 and M2 follow-pins, M5 and M6 straps, an M8 and M9 mesh whose M9 straps are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only horizontal signal layer over the SRAMs and the strip's horizontal tracks run short, so
# its straps stand at twice the M5 pitch and leave the M8 mesh to spread the current.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# M8 and M9 carry no signal, so they run at the deck's widest (2 um, M8.W.5 and M9.W.5) and M9 at
# 8 um, three straps of each net where r19 had one at 24 um; the supply points stay on every third.
# With 1.6 um straps the static drop reached 7.9% at the staging register files in r19, most of it
# along the M9 straps from the supply points at the middle of the strip; rebuilt on r19's database
# with these straps it was 4.6% (grid trials, v11). Wider SRAM and core M5 straps and M8 at 9.6 um
# took it to 2.5% (v10), but global routing with them ended with 138 of overflow at the SRAMs'
# corners, where they changed the grid most (r22; r19 had none). M8 keeps r19's pitch and stacks.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.4 -pitch 12.8 -offset 2.0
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
# At the core's 5.4 um pitch a staging register file hangs on a single pair of straps and shows the
# block's worst drop, so the SRAM straps stand at half of it.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4

pdngen

# Every supply shape, the SRAMs' pins included, must reach the M9 pins
check_power_grid -net VDD
check_power_grid -net VSS
