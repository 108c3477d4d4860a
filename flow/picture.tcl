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

# With PICTURE_ONLY, every instance that matches none of its patterns is left
# out, with every signal wire, so that the named cells (the spare clusters)
# stand out.
if { [info exists ::env(PICTURE_ONLY)] } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set kept 0
    foreach pattern $::env(PICTURE_ONLY) {
      if { [string match $pattern [$inst getName]] } {
        set kept 1
      }
    }
    if { !$kept } {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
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
