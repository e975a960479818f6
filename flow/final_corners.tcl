# the stock report reads the extraction once; each corner reads it again under its own name
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] corner_report.tcl]

# one set of extraction rules serves every corner, so each corner's file is that extraction
foreach corner $::env(SVU_SPEF_CORNERS) {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
