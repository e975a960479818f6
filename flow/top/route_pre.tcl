set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_leaves.tcl]

# scan_en and test_mode were held constant through placement, so nothing buffered them: their trees are built
# here, since the first global route would otherwise carry scan_en as one net of 26,000 pins
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
