# LAYOUT PICTURE
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps and their pins would hide the cells: they are left out of
# the picture.
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Fill and tap cells are left out, and the named instances are outlined.
# Fences are drawn as shaded regions.
gui::set_display_controls "Instances/Physical/*" visible false
foreach name [split [string trim [expr { [info exists ::env(PICTURE_OUTLINE)] ? $::env(PICTURE_OUTLINE) : "" }]]] {
  select -type Inst -name $name -highlight 0
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
