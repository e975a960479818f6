# a port wired to a partition pin and nothing else stays a bare wire: the partition buffers its own pins, and a port
# buffer, which cannot sit over the partition, would take the path a long way round
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SVU_PARTITION)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
      $net setDoNotTouch 1
      incr kept
    }
  }
}
puts "ports: $kept nets between ports and partition pins left unbuffered"

# the chains link flops of one clock net in a row, since top run 5's tree left 25,258 hold misses at repair,
# most of them chain links between gated branches
set ::env(SVU_CHAIN_ORDER) clock_nets
