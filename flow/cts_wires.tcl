# the platform estimates clock wires at 51 ohm/um, more than twice the 19 of M5
set_wire_rc -clock -layer M5
