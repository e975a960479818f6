# closure round on the routed top, read with the flow's constraints and the final extraction of each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in_$corner.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc eco_figures {label} {
  # a full update: the incremental one after swaps left stale required times
  sta::find_timing_cmd 1
  set slews [sta::max_slew_violation_count]
  puts [format "eco: %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew violations" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $slews]
}
eco_figures before
report_checks -path_delay min -digits 1
report_checks -path_delay max -digits 1

# the kit's threshold flavours share footprints and pins, so a change of flavour alone touches no wire
proc footprint {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
  return $name
}

# every net's pins and their cells' places and footprints, to find the nets that the repairs touch
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] [$inst getLocation]]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set signature([$net getName]) [net_signature $net]
  }
}
foreach inst [$block getInsts] {
  set footprint_before([$inst getName]) [footprint $inst]
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# the global router follows every change from here on; a swap without it crashed the resizer
remove_fillers
global_route -start_incremental

# slew first: after a timing repair in this session, repair_design stopped on a net's global route (RSZ-0074)
if {[sta::max_slew_violation_count] > 0 && $::env(SVU_ECO_REROUTE)} {
  repair_design -slew_margin $::env(SVU_ECO_SLEW_MARGIN) -cap_margin $::env(SVU_ECO_SLEW_MARGIN)
  eco_figures slew
}

# threshold swaps next, which leave every wire as it is
proc eco_clean {} {
  return [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [sta::max_slew_violation_count] == 0}]
}
if {![eco_clean]} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(SVU_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
  eco_figures "threshold swaps"
}
# without a new route, slew and hold are mended by threshold flavours alone
if {!$::env(SVU_ECO_REROUTE)} {
  source [file join [file dirname [info script]] eco_flavour.tcl]
  if {[sta::max_slew_violation_count] > 0} {
    svu_flavour_slew 3
  }
  if {[info commands ::clock_arrival::edges] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  svu_flavour_skew $::env(SVU_ECO_SKEW) $::env(SVU_ECO_HOLD_SETUP_FLOOR) $::env(SVU_ECO_HOLD_OUTPUT_FLOOR)
  eco_figures skew
  svu_flavour_hold $::env(SVU_ECO_HOLD_MARGIN) $::env(SVU_ECO_HOLD_SETUP_FLOOR) 4
  eco_figures "flavour swaps"
  svu_flavour_capture $::env(SVU_ECO_HOLD_MARGIN) $::env(SVU_ECO_HOLD_SETUP_FLOOR) $::env(SVU_ECO_HOLD_OUTPUT_FLOOR) 1
  eco_figures "capture branches"
  svu_flavour_below_gate $::env(SVU_ECO_HOLD_MARGIN) $::env(SVU_ECO_HOLD_SETUP_FLOOR) $::env(SVU_ECO_HOLD_OUTPUT_FLOOR) 1
  eco_figures "below the gates"
  svu_flavour_above_gate $::env(SVU_ECO_HOLD_MARGIN) $::env(SVU_ECO_HOLD_SETUP_FLOOR) $::env(SVU_ECO_HOLD_OUTPUT_FLOOR) 1
  eco_figures "above the gates"
  svu_flavour_skew $::env(SVU_ECO_SKEW) $::env(SVU_ECO_HOLD_SETUP_FLOOR) $::env(SVU_ECO_HOLD_OUTPUT_FLOOR)
  report_checks -path_delay min -digits 1
  report_check_types -max_slew -violators
}
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) ne [[$inst getMaster] getName]} {
    lappend swaps [list $name [[$inst getMaster] getName]]
  }
}

# then setup and hold with buffers and sizes, each with the margin that extraction took from the last run; the
# touched nets are routed again, which on this machine needs it to itself
if {![eco_clean] && $::env(SVU_ECO_REROUTE)} {
  repair_timing -setup -setup_margin $::env(SVU_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(SVU_ECO_HOLD_MARGIN) -allow_setup_violations
  eco_figures repaired
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists footprint_before($name)] &&
      $footprint_before($name) eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists signature($name)] || $signature($name) ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}

# nets that the router's last pass left in a violation lose their wires too, and are routed again
set violations [open $::env(RESULTS_DIR)/6_eco_in_drc.rpt]
set drc_nets {}
foreach line [split [read $violations] \n] {
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} {
      error "eco: no net [string range $source 4 end] from the router's violation report"
    }
    if {![$net isSpecial] && [lsearch -exact $drc_nets $net] < 0} {
      lappend drc_nets $net
    }
  }
}
close $violations
foreach net $drc_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: $touched nets to route again, [llength $drc_nets] of them from the router's violations"
global_route -end_incremental

# the router runs in a session of its own, without the extraction in memory: a round with both was stopped
# for memory at 42 GB on this machine. Swaps alone go onto the routed database in a plain session, since a
# database written from this one had lost the wires of 42 nets around the swapped cells (top run 3)
if {$touched == 0} {
  set list [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
  foreach swap $swaps {
    puts $list $swap
  }
  close $list
  puts "eco: [llength $swaps] threshold swaps for the routed database"
} else {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
}
