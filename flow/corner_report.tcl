# slack and clock arrival at each corner, one line each, in ps
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "corners: %s setup %.1f tns %.1f hold %.1f hold_tns %.1f" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}

# mean, earliest and latest register, and their spread as the skew
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set times [lmap {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      dict get $corners $corner
    }]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "corners: %s %s registers %d insertion %.1f min %.1f max %.1f skew %.1f" $corner $name [llength $times] \
      [expr {$mean * 1e12}] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {($latest - $earliest) * 1e12}]]
  }
}
