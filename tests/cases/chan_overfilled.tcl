read_db $::env(SVU_CASE_IN)
set block [ord::get_db_block]

# as many BUFx24 cells as it takes to pass the target by ten points
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set count [expr {int(0.10 * [$core dx] * [$core dy] / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer overfill_$index
}
puts "$count BUFx24 cells added"
write_db $::env(SVU_CASE_OUT)
