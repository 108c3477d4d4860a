# METAL-ONLY CHANGE
# Reconnects pins of cells that are already placed, as the change file
# lists them, and routes the changed nets again on the signal layers. No cell
# is added, removed, moved or resized, fill included.
read_db $::env(START_DB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# CHANGE FILE
# One connection a line: INSTANCE PIN NET, where a new net name creates the
# net and a dash leaves the pin open. A line "reroute NET" only routes NET
# again, for a net that the router could not reach past a changed one.
# Lines "expect NET FUNCTION" are for scripts/eco_cone.py.
set connections {}
set reroutes {}
set file [open $::env(METAL_CHANGE_FILE)]
while { [gets $file line] >= 0 } {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if { [llength $words] == 0 } {
    continue
  }
  if { [lindex $words 0] == "expect" } {
    continue
  }
  if { [llength $words] == 2 && [lindex $words 0] == "reroute" } {
    lappend reroutes [lindex $words 1]
  } elseif { [llength $words] == 3 } {
    lappend connections $words
  } else {
    error "change file line not understood: $line"
  }
}
close $file
if { [llength $connections] == 0 } {
  error "the change file lists no connection"
}

# ROUTING SETTINGS
# The lane's own layers and global-route adjustments
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# CONNECTIONS
set touched [dict create]
set report [open metal_eco.txt w]
foreach connection $connections {
  lassign $connection instance_name pin_name net_name
  set instance [$block findInst $instance_name]
  if { $instance == "NULL" } {
    error "no instance $instance_name"
  }
  set pin [$instance findITerm $pin_name]
  if { $pin == "NULL" } {
    error "[$instance getName] ([[$instance getMaster] getName]) has no pin $pin_name"
  }
  # Spare cells and their tie nets are held by dont_touch, which is lifted
  # for the change only.
  set held [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  set old_net [$pin getNet]
  set old_name "-"
  if { $old_net != "NULL" } {
    set old_name [$old_net getName]
    dict set touched $old_name $old_net
    set net_held [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $pin disconnect
    $old_net setDoNotTouch $net_held
  }
  if { $net_name != "-" } {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $pin connect $net
    $net setDoNotTouch $net_held
    dict set touched $net_name $net
  }
  $instance setDoNotTouch $held
  puts $report "PIN $instance_name [[$instance getMaster] getName] $pin_name $old_name -> $net_name"
}

foreach net_name $reroutes {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "no net $net_name to route again"
  }
  dict set touched $net_name $net
}

# A net left with no pin is removed. Every other touched net loses its
# wires and is routed again.
dict for {net_name net} $touched {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    puts $report "REMOVED $net_name"
    odb::dbNet_destroy $net
    dict unset touched $net_name
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $report "REROUTED $net_name"
}
close $report

if { [llength [$block getInsts]] != $cells_before } {
  error "the change altered the cell count ($cells_before before, [llength [$block getInsts]] after)"
}

# ROUTING
global_route -end_incremental -congestion_report_file metal_eco_congestion.rpt
detailed_route -output_drc metal_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file metal_eco_antennas.rpt

set violations 0
if { [file exists metal_eco_drc.rpt] } {
  set drc [open metal_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $drc]]
  close $drc
}
if { $violations > 0 } {
  error "detailed routing left $violations violations (metal_eco_drc.rpt)"
}

write_db $::env(RESULTS)/6_1_fill.odb
