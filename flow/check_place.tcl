# PLACED DESIGN CHECK
# Fails on an unconstrained endpoint, an illegal macro, an open supply pin or
# an illegal placement. Constraints that match nothing show as warnings in this
# session's log, which the make rule reads. Figures go to place_figures.txt.
foreach library [concat $::env(CELL_LIBS) $::env(EXTRA_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures {}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > unconstrained.txt
if { [file size unconstrained.txt] > 0 } {
  lappend failures "unconstrained endpoints, listed in unconstrained.txt"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    lappend failures "macro $name is not fixed"
  }
  if { [lsearch -exact {R0 MX} [$inst getOrient]] < 0 } {
    lappend failures "macro $name stands in [$inst getOrient], not N or FS"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst
         && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] == "NULL" } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "$open_supplies supply pins are not connected"
}
foreach supply {VDD VSS} {
  if { [catch { check_power_grid -net $supply } message] } {
    lappend failures "supply $supply: $message"
  }
}

# PLACEMENT
if { [catch { check_placement -verbose } message] } {
  lappend failures "placement: $message"
}

# FIGURES
set cells 0
set low_threshold 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  if { [string match *_SL [$master getName]] } {
    incr low_threshold
  }
}
set macro_area 0
foreach inst $macros {
  set macro_area [expr { $macro_area + double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY] }]
}
set physical_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] != "CORE" } {
    set physical_area [expr { $physical_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]

set figures [open place_figures.txt w]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" [expr { $cell_area / $unit / $unit }]]
puts $figures [format "macro_area_um2 %.1f" [expr { $macro_area / $unit / $unit }]]
puts $figures [format "core_area_um2 %.1f" [expr { $core_area / $unit / $unit }]]
puts $figures [format "utilization_pct %.1f" [expr { 100.0 * ($cell_area + $macro_area + $physical_area) / $core_area }]]
puts $figures [format "slvt_share_pct %.1f" [expr { 100.0 * $low_threshold / max($cells, 1) }]]
puts $figures [format "setup_wns_ps %.1f" [expr { min(0.0, [sta::worst_slack_cmd max]) * 1e12 }]]
puts $figures [format "setup_tns_ps %.1f" [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]
puts $figures [format "worst_slack_ps %.1f" [expr { [sta::worst_slack_cmd max] * 1e12 }]]
puts $figures [format "scan_en_port_loads %d" $scan_enable_loads]
close $figures
puts [read [open place_figures.txt]]

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "placed design check passed"
