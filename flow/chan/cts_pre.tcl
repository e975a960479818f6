source [file join [file dirname [info script]] .. port_buffers.tcl]
source [file join [file dirname [info script]] .. cts_wires.tcl]
