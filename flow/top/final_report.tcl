source [file join [file dirname [info script]] .. final_corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
svu_clock_figures

# worst endpoints of each group, at both corners
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
