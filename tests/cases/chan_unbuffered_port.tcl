read_db $::env(SVU_CASE_IN)
set block [ord::get_db_block]

# the input buffer of phy0_dq[5] taken out, so that the port drives its loads directly
set port [$block findBTerm {phy0_dq[5]}]
set net [$port getNet]
foreach iterm [$net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
  }
}
set output [[$buffer findITerm Y] getNet]
foreach iterm [$output getITerms] {
  if {$iterm ne [$buffer findITerm Y]} {
    $iterm disconnect
    $iterm connect $net
  }
}
odb::dbInst_destroy $buffer
puts "phy0_dq\[5\] now meets [llength [$net getITerms]] pins with no buffer"

write_db $::env(SVU_CASE_OUT)
