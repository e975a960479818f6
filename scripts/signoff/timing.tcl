foreach {side check} {max setup min hold} {
  set ends [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1] 0 9]
  if {[llength $ends] == 0} {
    error "no $check paths"
  }

  # ten worst paths
  sta::redirect_file_begin $::env(SVU_OUT)/$check.rpt
  foreach end $ends {
    sta::report_path_end $end
  }
  sta::redirect_file_end

  set worst [get_full_name [[lindex $ends 0] pin]]
  record timing ${check}_wns $worst [ps [worst_slack -$side]] >= 0 ps
  record timing ${check}_tns - [ps [total_negative_slack -$side]] >= 0 ps
}
