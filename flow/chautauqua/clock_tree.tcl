source $::env(FLOW_DIR)/clock_tree_prepare.tcl
source $::env(FLOW_DIR)/chautauqua/geometry.tcl

# TOP CLOCK TREES
# Each clock runs as a trunk of buffers from its pin along the middle of the
# row channel. Every partition clock pin, clock gate and group of the top's
# registers hangs on it by a tap buffer of its own, and the tree builder makes
# only the leaves below the taps. The partitions' own trees lie behind their
# pins, so the taps are then delayed until every register of every level sees
# the clock together.
global delay_cell delays
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell   BUFx4_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set trunk_start 3.0  ;# first repeater, beside the clock pins
set repeat_gap 80.0  ;# trunk wire between two repeaters

set block [ord::get_db_block]
set channel_low [expr { $south_row + $lane_height }]
set channel_high [expr { min($north_row, $notch_y) }]
set trunk_y [expr { ($channel_low + $channel_high) / 2 }]

proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "no cell $name"
  }
  return $master
}

proc new_buffer { cell name x y } {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [master_of $cell] $name]
  $inst setLocation [expr { round($x * $unit) }] [expr { round($y * $unit) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc buffer_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == $direction } {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

# A cell that serves a fence stands inside it, or the placer would move it out.
proc join_fence { inst member } {
  set group [$member getGroup]
  if { $group != "NULL" } {
    $group addInst $inst
  }
}

proc centre_of { iterm } {
  set box [[$iterm getInst] getBBox]
  list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# SINK GROUPS
# Key: the partition instance, the clock gate, the fence, or the top module of
# the cell. A clock gate takes a tap of its own, because the tree builder
# balances no gated branch against the registers beside it.
proc group_of { iterm } {
  set inst [$iterm getInst]
  if { [$inst isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst getName]
  }
  set group [$inst getGroup]
  if { $group != "NULL" } {
    return [[$group getRegion] getName]
  }
  return [lindex [split [$inst getName] .] 0]
}

set taps {}
set register_taps {}
foreach clock {core_clk cfg_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set groups [dict create]
  set spares {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if { [string match spare_* [$inst getName]] && [$inst getGroup] == "NULL" } {
      lappend spares $iterm
    } else {
      dict lappend groups [group_of $iterm] $iterm
    }
  }

  # A spare flop outside the fences hangs on the tap of the nearest group of
  # the top's registers, so that a fix that takes it is timed with them.
  foreach spare $spares {
    lassign [centre_of $spare] spare_x spare_y
    set nearest ""
    set nearest_distance 1e9
    dict for {group iterms} $groups {
      set inst [[lindex $iterms 0] getInst]
      if { [$inst isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      foreach iterm $iterms {
        lassign [centre_of $iterm] x y
        set distance [expr { abs($x - $spare_x) + abs($y - $spare_y) }]
        if { $distance < $nearest_distance } {
          set nearest $group
          set nearest_distance $distance
        }
      }
    }
    if { $nearest == "" } {
      error "no register group for [[$spare getInst] getName] on $clock"
    }
    dict lappend groups $nearest $spare
  }

  # One tap a group, placed beside a partition's pin or at the group's centre
  set stops {}
  dict for {group iterms} $groups {
    set first [lindex $iterms 0]
    if { [[$first getInst] isBlock] } {
      set box [$first getBBox]
      set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set pin_y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set y [expr { $pin_y < $trunk_y ? $pin_y + 1.5 : $pin_y - 1.5 }]
      set partition 1
    } else {
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        lassign [centre_of $iterm] ix iy
        set x [expr { $x + $ix }]
        set y [expr { $y + $iy }]
      }
      set x [expr { $x / [llength $iterms] }]
      set y [expr { $y / [llength $iterms] }]
      set partition 0
    }
    set name "clock_tap_${clock}_[string trim [regsub -all {[^A-Za-z0-9]+} $group _] _]"
    set tap [new_buffer $tap_cell $name $x $y]
    set net [new_clock_net ${name}_net]
    [buffer_pin $tap OUTPUT] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend stops [list $x $tap]
    join_fence $tap [$first getInst]
    lappend taps [list $clock $group $partition $tap $iterms]
    if { !$partition } {
      lappend register_taps $net
    }
  }

  # Trunk: a repeater every repeat_gap from the pin to the last tap. Each tap
  # hangs on the trunk net that passes it.
  set last_x [tcl::mathfunc::max {*}[lmap stop $stops { lindex $stop 0 }]]
  set repeaters [expr { int(ceil(($last_x - $trunk_start) / $repeat_gap)) }]
  set driver_net $port_net
  set trunk_nets {}
  for { set index 0 } { $index < $repeaters } { incr index } {
    set x [expr { $trunk_start + $index * $repeat_gap }]
    set trunk [new_buffer $trunk_cell clock_trunk_${clock}_$index $x $trunk_y]
    set net [new_clock_net clock_trunk_${clock}_${index}_net]
    [buffer_pin $trunk INPUT] connect $driver_net
    [buffer_pin $trunk OUTPUT] connect $net
    set_dont_touch [$trunk getName]
    lappend trunk_nets $net
    set driver_net $net
  }
  foreach stop $stops {
    lassign $stop x tap
    set index [expr { min(int(($x - $trunk_start) / $repeat_gap), $repeaters - 1) }]
    [buffer_pin $tap INPUT] connect [lindex $trunk_nets $index]
  }
  puts "$clock: [dict size $groups] taps on a trunk of $repeaters buffers at y = [format %.2f $trunk_y] um"
}

# LEAVES
# The tree builder works below the register taps and below every clock gate
# that they feed.
set leaf_nets [lmap net $register_taps { $net getName }]
foreach inst [instances_of_master ICG*] {
  lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
set options $::env(CTS_ARGS)
lappend options -clk_nets $leaf_nets
clock_tree_synthesis {*}$options
set ::env(CTS_ARGS) -keep_tree

# BALANCE
# Each tap is held against the latest: a partition by the arrival at its pin
# plus the mean of its view's shortest and longest clock tree path, a register
# group by the mean arrival at its registers. Taps that come early get delay
# buffers ahead of them, in rounds, since each buffer's delay depends on its
# neighbours.
set_propagated_clock [all_clocks]
set slow_scene [lindex $::env(CORNERS) 0]

proc arrival_at { pin_name scene } {
  set pin [sta::find_pin $pin_name]
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "no rising clock arrival at $pin_name"
  }
  return [expr { ($early + $late) / 2 }]
}

# Mean of the view's shortest and longest clock tree path of the pin, at a
# slew of 20 ps
proc view_insertion { master_name pin } {
  foreach file $::env([string toupper [lindex $::env(CORNERS) 0]]_LIB_FILES) {
    if { [file tail $file] != "${master_name}_[lindex $::env(CORNERS) 0].lib" } {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set sum 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind" $text $start]
      regexp {cell_rise\(\w+\) \{\s*values\("([^"]+)"\)} [string range $text $at end] -> values
      set sum [expr { $sum + [lindex [split $values ,] 3] }]
    }
    return [expr { $sum / 2 }]
  }
  error "no view of $master_name"
}

proc tap_latency { tap scene } {
  lassign $tap clock group partition inst iterms
  if { $partition } {
    set iterm [lindex $iterms 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [expr { [arrival_at $name $scene]
                   + [view_insertion [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] }]
  }
  set sum 0.0
  set pins [sinks_below [buffer_pin $inst OUTPUT]]
  foreach pin $pins {
    set sum [expr { $sum + [arrival_at $pin $scene] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Register clock pins below a driver pin, through buffers and clock gates
proc sinks_below { driver } {
  set found {}
  foreach iterm [[$driver getNet] getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|ICG)} $master] } {
      set output [expr { [string match ICG* $master] ? [$inst findITerm GCLK] : [buffer_pin $inst OUTPUT] }]
      lappend found {*}[sinks_below $output]
    } elseif { [regexp {^(SDF|DFF)} $master] } {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc insert_delay { tap count } {
  lassign $tap clock group partition inst
  set input [buffer_pin $inst INPUT]
  lassign [centre_of $input] x y
  for { set step 0 } { $step < $count } { incr step } {
    set name "clock_delay_[$inst getName]_[llength [dict get $::delays $inst]]"
    set buffer [new_buffer $::delay_cell $name [expr { $x - 1.0 }] $y]
    set net [new_clock_net ${name}_net]
    set source [$input getNet]
    $input disconnect
    [buffer_pin $buffer INPUT] connect $source
    [buffer_pin $buffer OUTPUT] connect $net
    $input connect $net
    join_fence $buffer $inst
    dict lappend ::delays $inst $buffer
  }
}

set delays [dict create]
foreach tap $taps {
  dict set delays [lindex $tap 3] {}
}
set step 17.0  ;# delay of one delay buffer, ps
# CLOCK_TAP_LEAD (group:ps,...) holds a group's tap that much ahead of the
# latest, for registers that launch the top's longest paths, or behind it
# for a negative value.
set leads [dict create]
if { [info exists ::env(CLOCK_TAP_LEAD)] } {
  foreach item [split $::env(CLOCK_TAP_LEAD) ,] {
    lassign [split $item :] group lead
    dict set leads $group $lead
  }
}
set figures ""
for { set round 1 } { 1 } { incr round } {
  estimate_parasitics -placement
  set latencies {}
  foreach tap $taps {
    lappend latencies [tap_latency $tap $slow_scene]
  }
  if { $round == 1 } {
    set target [tcl::mathfunc::max {*}$latencies]
  }
  append figures "ROUND $round (target [format %.1f $target] ps at $slow_scene)\n"
  set counts {}
  foreach tap $taps latency $latencies {
    lassign $tap clock group partition inst
    set lead [expr { [dict exists $leads $group] ? [dict get $leads $group] : 0 }]
    set count [expr { max(0, int(floor(($target - $lead - $latency) / $step + 0.5))) }]
    lappend counts $count
    append figures [format "  %-8s %-40s %7.1f ps  %2d delay buffers\n" $clock $group $latency \
      [llength [dict get $delays $inst]]]
  }
  if { [tcl::mathop::+ {*}$counts] == 0 || $round == 4 } {
    break
  }
  foreach tap $taps count $counts {
    insert_delay $tap $count
  }
}

# The repair after the tree keeps the trunk, the taps and their delays.
foreach tap $taps {
  lassign $tap clock group partition inst
  set_dont_touch [concat [$inst getName] [lmap buffer [dict get $delays $inst] { $buffer getName }]]
}

puts $figures
set file [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
puts $file $figures
close $file
