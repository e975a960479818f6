# the top's placement with the cells of each main unit in a colour of its own: SVU_PICTURE_DB to SVU_PICTURE_PNG
read_db $::env(SVU_PICTURE_DB)
set block [ord::get_db_block]

set units {
  u_view    {u_view}
  u_request {u_request}
  u_reasm   {u_reasm}
  u_axi     {u_axi u_split}
  u_regs    {u_regs u_desc u_core_regs}
}

# centre of each unit's named cells, for its label
proc unit_centre {prefixes} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "picture: no cell of [join $prefixes {, }]"
  }
  return [list [ord::dbu_to_microns [expr {int($sum_x / $count)}]] [ord::dbu_to_microns [expr {int($sum_y / $count)}]]]
}

gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  set group 0
  foreach {label prefixes} $units {
    foreach prefix $prefixes {
      select -type Inst -name "$prefix.*" -highlight $group
    }
    lassign [unit_centre $prefixes] x y
    gui::add_label $x $y $label
    incr group
  }

  set height [ord::dbu_to_microns [[$block getBBox] getDY]]
  save_image -resolution [expr {$height / 1400.0}] $::env(SVU_PICTURE_PNG)
  exit
} false
