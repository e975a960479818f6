source [file join [file dirname [info script]] .. cts_wires.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# the SRAMs' and partitions' clock pins stay off the net while the tree is built. The builder puts every
# macro and clock gate on one macro tree and balances it as a whole, which took the gated flops to 638 ps in top
# run 4: the gates alone form the macro tree, and the SRAMs and partitions are joined to it afterwards
set ::svu_sram_clocks {}
set ::svu_partition_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeregfile_128x64 fakeram_256x64}} {
    set names {clk rclk wclk}
  } elseif {$master eq $::env(SVU_PARTITION)} {
    set names {core_clk}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $names && [$iterm getNet] ne "NULL"} {
      set entry [list $inst [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      if {$master eq $::env(SVU_PARTITION)} {
        lappend ::svu_partition_clocks $entry
      } else {
        lappend ::svu_sram_clocks $entry
      }
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::svu_sram_clocks] SRAM and [llength $::svu_partition_clocks] partition clock pins held off the tree"

# root muxes at double drive; placement left the core clock's mux in the middle of the die, 130 um from the
# partitions' tree, so it moves to the head of the channel where core_clk enters
proc root_mux {net} {
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: $net has no driver"
}
foreach net {core_clk_root apb_clk_root} {
  set mux [root_mux $net]
  regsub {x1_ASAP7_75t_.$} [[$mux getMaster] getName] {x2_ASAP7_75t_L} stronger
  $mux swapMaster [$db findMaster $stronger]
}
set mux [root_mux core_clk_root]
set entry [lindex [[$block findBTerm core_clk] getBPins] 0]
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SVU_PARTITION)} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
$mux setLocation [[$entry getBBox] xMin] [expr {$partition_top + [ord::microns_to_dbu 2.16]}]
$mux setPlacementStatus PLACED
puts "cts: [$mux getName] ([[$mux getMaster] getName]) at [lmap value [$mux getLocation] {ord::dbu_to_microns $value}] um"

# the partitions' chain ends: their ports sit on the west edge, up to 200 um from the pins, so these wires go to
# repair instead of staying bare like the channel ports straight below each partition
set released 0
set chain_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SVU_PARTITION)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match scan_* [[$iterm getMTerm] getName]] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend chain_nets $net
      incr released
    }
  }
}
puts "cts: $released chain-end nets of the partitions left to repair"

# and a buffer at each of their ports, as every other port has
foreach net $chain_nets {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name chain_port_buffer -net_name chain_port_net
  }
}
