# latency of core_clk at the top's flops, the SRAMs' clock pins and the partitions' flops, for each corner;
# a partition's flops are its pin's arrival plus the pin-to-flop latency of its Liberty view

proc svu_view_latency {corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {![string match */$::env(SVU_PARTITION)_*.lib $file]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    set block [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
    regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $block -> early
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $block -> late
    return [list $early $late]
  }
  error "clock: no view of $::env(SVU_PARTITION) among the $corner libraries"
}

proc svu_clock_figures {} {
  # arrivals are searched on demand
  sta::worst_slack_cmd max
  set groups {flops {} srams {} partitions {}}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(SVU_PARTITION)} {
      dict lappend groups partitions [$inst getName]/core_clk
    } elseif {$master in {fakeregfile_128x64 fakeram_256x64}} {
      foreach name {clk rclk wclk} {
        if {[$inst findITerm $name] ne "NULL"} {
          dict lappend groups srams [$inst getName]/$name
        }
      }
    }
  }
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni {fakeregfile_128x64 fakeram_256x64} && [[[$pin instance] cell] name] ne $::env(SVU_PARTITION)} {
      dict lappend groups flops [sta::get_full_name $pin]
    }
  }

  foreach corner {slow fast} {
    set lows {}
    set highs {}
    dict for {group pins} $groups {
      lassign {1e9 -1e9 0.0 0} low high sum count
      set offset {0 0}
      if {$group eq "partitions"} {
        set offset [svu_view_latency $corner]
      }
      foreach name $pins {
        set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
        set key [list core_clk $corner rise]
        set early_times [::clock_arrival::edges $vertex rise min]
        if {![dict exists $early_times $key]} {
          continue
        }
        set early [expr {[sta::time_sta_ui [dict get $early_times $key]] + [lindex $offset 0]}]
        set late [expr {[sta::time_sta_ui [dict get [::clock_arrival::edges $vertex rise max] $key]] + [lindex $offset 1]}]
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
      }
      if {$count == 0} {
        error "clock: core_clk reaches none of the $group"
      }
      lappend lows $low
      lappend highs $high
      puts [format "clock: %s %-10s %5d pins  early %6.1f  mean %6.1f  late %6.1f ps" $corner $group $count $low [expr {$sum / $count}] $high]
    }
    set insertion [tcl::mathfunc::max {*}$highs]
    puts [format "clock: %s insertion %.1f ps, skew across both levels %.1f ps" $corner $insertion [expr {$insertion - [tcl::mathfunc::min {*}$lows]}]]
  }
}
