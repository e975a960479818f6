read_db $::env(SVU_CASE_IN)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]

# one reserved band gone, which leaves less than a third of the tracks
set bands [lmap obstruction [$block getObstructions] {
  expr {[[$obstruction getBBox] getTechLayer] eq $m7 ? $obstruction : [continue]}
}]
set kept [lindex $bands 0]
odb::dbObstruction_destroy [lindex $bands end]

# a signal wire up the middle of another band
set net [odb::dbNet_create $block m7_intruder]
set box [$kept getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {[$die yMin] + 10000}]
$encoder addPoint $x [expr {[$die yMin] + 20000}]
$encoder end
puts "M7 wire of [$net getName] at x [ord::dbu_to_microns $x] um"

write_db $::env(SVU_CASE_OUT)
