source [file join [file dirname [info script]] .. corner_report.tcl]

# worst endpoints of each group, at both corners
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
