read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# insert_buffer gives a buffer and its new net the same number, so with one base name for both they share a name,
# which Verilog forbids. such nets get a suffix, in this session only.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "netlist: $name names a cell and a net, and ${name}_net is taken"
    }
    $net rename ${name}_net
    incr renamed
  }
}

# cells without a signal pin: fill, decap and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {[lsearch -not -regexp $types {^(POWER|GROUND)$}] < 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "netlist: $::env(SCAN_NETLIST) from $::env(SCAN_DB), written [clock format [file mtime $::env(SCAN_DB)] \
  -format {%Y-%m-%d %H:%M}], $renamed nets renamed that were named like a cell"
