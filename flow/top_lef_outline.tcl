# OBSTRUCTIONS OF THE TOP'S ABSTRACT
# The abstract blocks every layer over the whole bounding box, since the flow
# puts an obstruction on every layer over the notch. The chip needs the notch
# and the layers above the top's supply pins free, and a way in to each pin
# on the notch's edges, which end short of them. So the obstructions are
# written again as the L, on the top's own layers, with a channel in front of
# each of those pins.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set clearance 0.072  ;# wide-metal spacing on M4 and M5

proc box_of { box } {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The parts of a box that lie outside a cut, as boxes
proc subtract { box cut } {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if { $cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0 } {
    return [list $box]
  }
  set parts {}
  if { $cx0 > $x0 } { lappend parts [list $x0 $y0 $cx0 $y1] }
  if { $cx1 < $x1 } { lappend parts [list $cx1 $y0 $x1 $y1] }
  set left [expr { max($x0, $cx0) }]
  set right [expr { min($x1, $cx1) }]
  if { $cy0 > $y0 } { lappend parts [list $left $y0 $right $cy0] }
  if { $cy1 < $y1 } { lappend parts [list $left $cy1 $right $y1] }
  return $parts
}

set notch [box_of [[lindex [$block getBlockages] 0] getBBox]]
set outline [subtract [box_of [$block getDieArea]] $notch]
lassign $notch notch_x0 notch_y0

# Channels from the pins on the notch's edges to the edges, by layer
set channels [dict create]
set gap [expr { round($clearance * $unit) }]
set top_layer 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set top_layer [expr { max($top_layer, [$layer getNumber]) }]
      if { [$bterm getSigType] != "SIGNAL" } {
        continue
      }
      lassign [box_of $box] x0 y0 x1 y1
      if { $x1 <= $notch_x0 && $notch_x0 - $x1 < 2 * $gap && $y0 >= $notch_y0 } {
        dict lappend channels [$layer getName] [list $x1 [expr { $y0 - $gap }] $notch_x0 [expr { $y1 + $gap }]]
      } elseif { $y1 <= $notch_y0 && $notch_y0 - $y1 < 2 * $gap && $x0 >= $notch_x0 } {
        dict lappend channels [$layer getName] [list [expr { $x0 - $gap }] $y1 [expr { $x1 + $gap }] $notch_y0]
      }
    }
  }
}

# The layers that the abstract blocks, up to the top's highest pin layer
set file [open views/chautauqua.lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND chautauqua" $text $start]
set obstructions "\n  OBS\n"
foreach {match name} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]] {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if { [$layer getNumber] > $top_layer } {
    continue
  }
  set boxes $outline
  if { [dict exists $channels $name] } {
    foreach cut [dict get $channels $name] {
      set boxes [concat {*}[lmap box $boxes { subtract $box $cut }]]
    }
  }
  append obstructions "    LAYER $name ;\n"
  foreach box $boxes {
    append obstructions "      RECT [join [lmap value $box { format %.3f [expr { double($value) / $unit }] }]] ;\n"
  }
}
set file [open views/chautauqua.lef w]
puts -nonewline $file "[string range $text 0 [expr { $start - 1 }]][string trimright $obstructions]\n[string range $text [expr { $end + 1 }] end]"
close $file
set count 0
dict for {name boxes} $channels {
  incr count [llength $boxes]
}
puts "abstract obstructions: [llength $outline] boxes of the outline, channels to $count pins on the notch's edges"
