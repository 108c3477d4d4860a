# SCAN STITCHING BY LOCATION
# SCAN_CHAINS lists clock:index for each chain. The flops of one clock are cut
# into as many upright stripes as that clock has chains, west to east in the
# order of the chains' scan_in pins. Each chain climbs the west half of its
# stripe and comes back down the east half, so it starts and ends near the
# scan pins on the south edge.
set block [ord::get_db_block]

proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port that reaches a flop through buffers, inverters and clock gates
proc clock_port_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    lassign [driver_of $net] kind driver
    if { $kind == "port" } {
      return $driver
    }
    if { $kind != "pin" } {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if { $input == "NULL" } {
      set input [$gate findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc location_of { inst } {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr { $x + [$master getWidth] / 2 }] [expr { $y + [$master getHeight] / 2 }]]
}

# Order of one stripe: up the west half, down the east half, in bands
proc stripe_order { flops } {
  set band [expr { 4 * [[[lindex $flops 0] getMaster] getHeight] }]
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[location_of $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr { [llength $placed] / 2 }]
  set order {}
  foreach part [list [lrange $placed 0 [expr { $half - 1 }]] [lrange $placed $half end]] \
    direction {increasing decreasing} {
    set banded {}
    foreach item $part {
      lassign $item inst x y
      set row [expr { $y / $band }]
      set across [expr { ($row % 2) ? -$x : $x }]
      lappend banded [list $inst $row $across]
    }
    set banded [lsort -integer -index 2 $banded]
    foreach item [lsort -integer -$direction -index 1 $banded] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan port $name is missing"
  }
  return [$bterm getNet]
}

# Flops by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port_of $inst]
  if { $clock == "" } {
    error "no clock port reaches [$inst getName]"
  }
  dict lappend flops_of $clock $inst
}

# Chains by clock, west to east by their scan_in pin
set chains_of [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock index
  set pin [$block findBTerm "scan_in\[$index\]"]
  lassign [$pin getFirstPinLocation] found x y
  dict lappend chains_of $clock [list $index $x]
}

dict for {clock chains} $chains_of {
  if { ![dict exists $flops_of $clock] } {
    error "no scan flop on clock $clock"
  }
  set chains [lsort -integer -index 1 $chains]
  set placed {}
  foreach inst [dict get $flops_of $clock] {
    lappend placed [list $inst [lindex [location_of $inst] 0]]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set stripes [llength $chains]
  for { set stripe 0 } { $stripe < $stripes } { incr stripe } {
    set first [expr { $stripe * $count / $stripes }]
    set last [expr { ($stripe + 1) * $count / $stripes - 1 }]
    set members {}
    foreach item [lrange $placed $first $last] {
      lappend members [lindex $item 0]
    }
    set index [lindex [lindex $chains $stripe] 0]

    # Stitch from scan_in through each flop's QN to scan_out
    set net [port_net $block "scan_in\[$index\]"]
    foreach inst [stripe_order $members] {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $net
      }
    }

    # scan_out is tied low in the RTL: drive it from the chain instead, and
    # remove the tie and any buffers that are left without a load
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while { $tied != "NULL" && [llength [$tied getBTerms]] == 0 } {
      set loads 0
      set driver "NULL"
      foreach iterm [$tied getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } elseif { [$iterm getSigType] == "SIGNAL" } {
          incr loads
        }
      }
      if { $loads > 0 } {
        break
      }
      set next "NULL"
      if { $driver != "NULL" } {
        foreach iterm [$driver getITerms] {
          if { [$iterm isInputSignal] } {
            set next [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
      set tied $next
    }
    puts "Scan chain $index on $clock: [llength $members] flops"
  }
}
