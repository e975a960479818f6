source [file join [file dirname [info script]] .. final_corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
svu_clock_figures

# spread of the mean arrivals over the top's flops, the SRAMs' clock pins and the partitions' flops, which is
# the skew across both levels without the early and late derates
set block [ord::get_db_block]
foreach corner {slow fast} {
  set key [list core_clk $corner rise]
  lassign [svu_view_latency $corner] early late
  set sinks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(SVU_PARTITION)} {
      lappend sinks [list [$inst getName]/core_clk [expr {($early + $late) / 2}]]
    } elseif {$master in {fakeregfile_128x64 fakeram_256x64}} {
      foreach name {clk rclk wclk} {
        if {[$inst findITerm $name] ne "NULL"} {
          lappend sinks [list [$inst getName]/$name 0]
        }
      }
    }
  }
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni [list $::env(SVU_PARTITION) fakeregfile_128x64 fakeram_256x64]} {
      lappend sinks [list [sta::get_full_name $pin] 0]
    }
  }
  set means {}
  foreach sink $sinks {
    lassign $sink name offset
    set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
    set early_times [::clock_arrival::edges $vertex rise min]
    if {[dict exists $early_times $key]} {
      set late_time [dict get [::clock_arrival::edges $vertex rise max] $key]
      lappend means [expr {[sta::time_sta_ui [expr {([dict get $early_times $key] + $late_time) / 2}]] + $offset}]
    }
  }
  set low [tcl::mathfunc::min {*}$means]
  set high [tcl::mathfunc::max {*}$means]
  puts [format "clock: %s mean arrivals of %d sinks from %.1f to %.1f ps, spread %.1f ps" $corner [llength $means] $low $high [expr {$high - $low}]]
}

# worst endpoints of each group, at both corners
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
