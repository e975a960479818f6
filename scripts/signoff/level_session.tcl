set level $::env(SVU_LEVEL)
set scope $level
set here [file dirname [info script]]
file mkdir [file dirname $::env(SVU_RESULTS)]
set results [open $::env(SVU_RESULTS) w]

proc record {script item where figure relation limit unit} {
  puts $::results [join [list $script $item $::scope $where $figure $relation $limit $unit] " "]
  flush $::results
  puts [format "%-12s %-16s %-30s %10s %s %s %s" $script $item $where $figure $relation $limit $unit]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

if {[catch {
  if {![file exists $::env(SVU_DB)]} {
    error "missing $::env(SVU_DB)"
  }
  read_db $::env(SVU_DB)
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "$::env(SVU_DB) holds [$block getName], not $level"
  }
  foreach check $::env(SVU_CHECKS) {
    source $here/$check.tcl
  }
} message]} {
  puts $results "error $scope [string map {"\n" " "} $message]"
  puts "error: $message"
  exit 1
}
close $results
