# every signal net with two or more pins keeps a wire
proc svu_check_wires {block} {
  set bare {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "eco: [llength $bare] nets without a wire, [lrange $bare 0 9]"
  }
  puts "eco: every signal net has its wire"
}
