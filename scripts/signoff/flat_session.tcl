set mode $::env(SVU_MODE)
set corner $::env(SVU_CORNER)
set scope $mode/$corner
set here [file dirname [info script]]
file mkdir $::env(SVU_OUT)
set results [open $::env(SVU_OUT)/results.txt w]

proc record {script item where figure relation limit unit} {
  puts $::results [join [list $script $item $::scope $where $figure $relation $limit $unit] " "]
  flush $::results
  puts [format "%-12s %-16s %-40s %10s %s %s %s" $script $item $where $figure $relation $limit $unit]
}

proc ps {value} {
  return [format %.1f $value]
}

proc need {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# the sign-off command's own outputs when they are at least as new as the flow's
proc level_inputs {results signoff} {
  set flow_netlist $results/6_final.v
  set signoff_netlist $signoff/layout/final.v
  if {[file exists $signoff_netlist] &&
      (![file exists $flow_netlist] || [file mtime $signoff_netlist] >= [file mtime $flow_netlist])} {
    return [list $signoff_netlist $signoff/parasitics/$::corner.spef "sign-off outputs in $signoff"]
  }
  return [list [need $flow_netlist] $results/6_final.spef "flow results in $results"]
}

proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [need $spef]] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# every pin on a net, across the hierarchy
proc connected_pins {object} {
  set pins {}
  set iterator [$object connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# partition-level clock name to the clocks that reach that pin of a copy
proc copy_clocks {copy} {
  set clocks {}
  foreach port {core_clk rd_clk0 rd_clk1 scan_clk} {
    set reached {}
    foreach load [connected_pins [get_pins $copy/$port]] {
      if {![$load is_leaf] || ![$load is_load]} {
        continue
      }
      foreach clock [get_property $load clocks] {
        lappend reached [get_name $clock]
      }
    }
    dict set clocks $port [lsort -unique $reached]
  }
  return $clocks
}

# the top's constraints see each partition through its timing view, so the crossings inside a copy take their
# bounds from the partition's own constraints, with the top's clock names and the copy's pin names
namespace eval copy {
  proc get_clocks {names} {
    set mapped {}
    foreach name $names {
      if {![dict exists $::copy::clocks $name]} {
        error "clock $name of the partition's constraints reaches no pin of $::copy::prefix"
      }
      lappend mapped {*}[dict get $::copy::clocks $name]
    }
    return [::get_clocks $mapped]
  }

  proc get_pins {patterns} {
    return [::get_pins [lmap pattern $patterns {string cat $::copy::prefix/ $pattern}]]
  }
}

proc copy_exceptions {sdc copy} {
  set ::copy::prefix $copy
  set ::copy::clocks [copy_clocks $copy]
  set applied 0
  set command ""
  foreach line [split [read [open [need $sdc]]] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set words [string trim $command]
    set command ""
    if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $words]} {
      continue
    }
    # exceptions on the partition's ports have their counterparts on the top's ports
    if {[string match {*get_ports*} $words]} {
      continue
    }
    namespace eval ::copy $words
    incr applied
  }
  return $applied
}

if {[catch {
  foreach library $::env(SVU_LIBS) {
    read_liberty [need $library]
  }

  lassign [level_inputs $::env(SVU_CHAN_RESULTS) $::env(SVU_CHAN_SIGNOFF)] chan_netlist chan_spef chan_source
  puts "svu_chan: $chan_source"
  read_verilog $chan_netlist
  if {[info exists ::env(SVU_TOP_RESULTS)]} {
    lassign [level_inputs $::env(SVU_TOP_RESULTS) $::env(SVU_TOP_SIGNOFF)] top_netlist top_spef top_source
    puts "svu_top: $top_source"
    read_verilog $top_netlist
    link_design svu_top
    read_parasitics $top_spef
    set copies [lmap cell [get_cells -filter "ref_name == svu_chan" *] {get_full_name $cell}]
    if {[llength $copies] != 4} {
      error "[llength $copies] copies of svu_chan in svu_top"
    }
    foreach copy $copies {
      read_parasitics $chan_spef -path $copy
    }
  } else {
    # the partition alone, as its own cases use it
    link_design svu_chan
    read_parasitics $chan_spef
    set copies {}
  }

  # a net without parasitics would be timed as an ideal wire, so only nets that reach no load may lack them
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated 0
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq "" && [get_ports -quiet $name] ne ""} {
      set driver [sta::get_port_pin_error pin [get_ports $name]]
    }
    if {$driver eq "" || [llength [connected_pins $driver]] > 1} {
      incr unannotated
      puts "no parasitics: $name"
    }
  }
  if {$unannotated} {
    error "$unannotated driven nets without complete parasitics"
  }

  set ::clock_tree_built 1
  if {[llength $copies]} {
    # the top's port budgets refer to the register that the command's top-level session chose
    source $here/port_reference.tcl
    set references [svu_port_references $::env(SVU_TOP_SIGNOFF)/timing/$mode/$corner/effective.sdc]
    dict for {clock pin} $references {
      puts "port budgets of $clock refer to $pin, as in the command's $mode/$corner session"
    }
    read_sdc [svu_sdc_with_references [need $::env(SVU_SDC)] $references $::env(SVU_OUT)/constraints.sdc]
  } else {
    read_sdc [need $::env(SVU_SDC)]
  }
  if {[info exists ::env(SVU_FLAT_SDC)] && $::env(SVU_FLAT_SDC) ne ""} {
    read_sdc [need $::env(SVU_FLAT_SDC)]
  }

  # a clock gate whose SE is held at 1 passes no edge in OpenSTA, which would leave every gated register
  # untimed in shift: the case moves from the scan_en port to the scan flops' own SE pins
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set select_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
      lappend select_pins [get_pins [get_full_name $cell]/SE]
    }
    if {[llength $select_pins] == 0} {
      error "shift: no scan flop to hold at SE"
    }
    set_case_analysis 1 $select_pins
    puts "shift: scan_en held at the SE pins of [llength $select_pins] scan flops, the clock gates left free"
  }
  foreach copy $copies {
    puts "$copy: [copy_exceptions $::env(SVU_CHAN_SDC) $copy] exceptions of the partition's constraints"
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
