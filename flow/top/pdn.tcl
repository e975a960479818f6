# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 as in the partitions, and a pair of M7 straps in each free stripe
# that the floorplan left between the M7 obstructions (56 of every 168 tracks)
set block [ord::get_db_block]
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]] getGridX]
set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set first [ord::dbu_to_microns [lindex $tracks 0]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_offset [expr {$first - $pitch / 2 + 56 * $pitch + 1.5 - $core_x}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch [expr {168 * $pitch}] -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 via arrays break the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: the top's M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(SVU_PARTITION) -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps over their M4 supply pins
# the core's straps stop 1.08 um above and below them, short of the rows' halo, so that the rail of the row next to
# a macro still has its vias; in top run 2 the halo matched the rows' and that rail ran 40 um unfed under
# line-buffer banks 5 to 7, with 2.6% of drop at a clock buffer on it
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} -halo {2.16 1.08 2.16 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
