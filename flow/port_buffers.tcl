# buffers at the ports whose nets were built after placement buffered the ports (the chain ends)
foreach pattern $::env(SVU_PORT_BUFFERS) {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(SVU_PORT_BUFFER_CELL) -location $location \
      -buffer_name port_buffer -net_name port_buffer_net
  }
}
