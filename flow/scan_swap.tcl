# every DFFHQN becomes the SDFH of its drive and flavour, with SE on scan_en; SI is wired when the chains are stitched.
# this runs on the synthesized database before any constraint is read, because the rebuilt flops would drop the
# exceptions that name their pins
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # dbInst can't take a master with more pins, so the flop is rebuilt under its own name
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to SDFH"
write_db $::env(RESULTS_DIR)/1_synth.odb
file copy -force $::env(SVU_SDC) $::env(RESULTS_DIR)/1_synth.sdc
