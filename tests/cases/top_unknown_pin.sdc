source [file join [file dirname [info script]] ../../constraints/svu_top.func.sdc]

# the enable synchronizer has no flop of this name
set_false_path -to [get_pins {u_desc.u_enable_sync.stale*/D}]
