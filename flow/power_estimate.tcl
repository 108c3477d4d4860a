# POWER ESTIMATE BEFORE DETAILED ROUTING
# Power at the typical corner on the workload's activity, from a placed,
# clock-tree or globally routed database (or the routed one with its SPEF),
# so that two layouts can be compared before they are routed.
set stage $::env(STAGE)
set database $::env(RESULTS)/$stage.odb

# Leakage at another corner comes from the same script with POWER_CORNER set.
set corner [expr {[info exists ::env(POWER_CORNER)] && $::env(POWER_CORNER) != "" ? $::env(POWER_CORNER) : "typical"}]
switch $corner {
  typical { set libraries $::env(TYPICAL_CELL_LIBS) }
  fast    { set libraries $::env(FAST_CELL_LIBS) }
  slow    { set libraries $::env(CELL_LIBS) }
  default { error "POWER_CORNER must be typical, fast or slow, not $corner" }
}
foreach library [concat $libraries $::env(EXTRA_LIBS)] {
  read_liberty $library
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# Drivers and loads stay the SDC's. From the clock tree on, the port delays
# follow the registers' mean clock arrival.
set tree_built [expr {![string match {[123]_*} $stage]}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

# PARASITICS
set parasitics [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) != "" ? $::env(PARASITICS) : "auto"}]
if { $parasitics == "auto" } {
  if { [string match {[34]_*} $stage] } {
    set parasitics placement
  } elseif { [file exists $::env(RESULTS)/$stage.spef] && ![string match {5_1_*} $stage] } {
    set parasitics spef
  } else {
    set parasitics global_routing
  }
}
switch $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef           { read_spef $::env(RESULTS)/$stage.spef }
  default        { error "PARASITICS must be placement, global_routing or spef, not $parasitics" }
}

# ACTIVITY OF THE EARLIER RUN
# Lines of the form: set "::so::activity(PIN)" {TOGGLES_PER_SECOND DUTY},
# PIN being instance.pin or a port, brackets escaped. The file is read as
# data and never sourced. Its data ends where its own loop that applies
# them begins (a line that starts with foreach); any other line fails.
set seconds_per_unit [sta::time_ui_sta 1.0]
set activity [dict create]
set input [open $::env(ACTIVITY) r]
set line_number 0
while { [gets $input line] >= 0 } {
  incr line_number
  if { [string trim $line] == "" } {
    continue
  }
  if { [string match "foreach *" $line] } {
    break
  }
  if { ![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]
       || ![string is double -strict $rate] || ![string is double -strict $duty] } {
    error "$::env(ACTIVITY) line $line_number is not an activity: $line"
  }
  dict set activity [string map {\\ ""} $name] [list $rate $duty]
}
close $input
if { [dict size $activity] == 0 } {
  error "$::env(ACTIVITY) holds no activity"
}

proc annotate { pin rate duty } {
  set_power_activity -pins $pin -density [expr {$rate * $::seconds_per_unit}] -duty $duty
}

# Pins are matched by name, the last dot of the file's name standing for the
# pin separator. What is not in the file is left to propagation.
set annotated [dict create]
set pin_count 0
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] == "internal" } {
    continue
  }
  incr pin_count
  set name [string map {\\ ""} [get_full_name $pin]]
  set key [string replace $name [string last / $name] [string last / $name] .]
  if { [dict exists $activity $key] } {
    lassign [dict get $activity $key] rate duty
    annotate $pin $rate $duty
    dict set annotated $key 1
  }
}
foreach port [all_inputs] {
  set name [string map {\\ ""} [get_full_name $port]]
  incr pin_count
  if { [dict exists $activity $name] } {
    lassign [dict get $activity $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * $seconds_per_unit}] -duty $duty
    dict set annotated $name 1
  }
}
set matched [dict size $annotated]

# CLOCK GATES
# A gate of the earlier run passes its own recorded activity to the pins of
# its gated tree that the file does not name (buffers the tree builder has
# renamed). A gate that the earlier run did not have takes its open share on
# the workload from the gate share file, and every pin of its gated tree,
# buffers and register clock pins alike, then toggles at that share of its
# clock's rate.
set shares [dict create]
if { [info exists ::env(GATE_SHARE)] && $::env(GATE_SHARE) != "" } {
  set input [open $::env(GATE_SHARE) r]
  set line_number 0
  while { [gets $input line] >= 0 } {
    incr line_number
    if { [string trim $line] == "" || [string index [string trim $line] 0] == "#" } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> gate share] || ![string is double -strict $share]
         || $share < 0 || $share > 1 } {
      error "$::env(GATE_SHARE) line $line_number is not a gate and a share from 0 to 1: $line"
    }
    dict set shares [string map {\\ ""} $gate] $share
  }
  close $input
}

proc gated_tree { net } {
  set pins {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend pins $load
    set cell [get_cells -of_objects $load]
    set master [get_lib_cells -of_objects $cell]
    if { [get_property $master is_sequential] || [string match ICG* [get_property $master name]] } {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend pins $output
      set pins [concat $pins [gated_tree [get_nets -of_objects $output]]]
    }
  }
  return $pins
}

set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
set new_gates {}
set gated_pins 0
foreach gate $gates {
  set name [string map {\\ ""} [get_full_name $gate]]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set output_key $name.[get_property $output lib_pin_name]
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set clocks [get_property $clock_pin clocks]
  if { [llength $clocks] == 0 } {
    error "clock gate $name has no clock at its CLK pin"
  }
  set clock_rate [expr {2.0 / ([get_property [lindex $clocks 0] period] * $seconds_per_unit)}]
  if { [dict exists $activity $output_key] } {
    lassign [dict get $activity $output_key] rate duty
    set override 0
  } elseif { [dict exists $shares $name] } {
    set share [dict get $shares $name]
    set rate [expr {$share * $clock_rate}]
    set duty [expr {$share / 2.0}]
    annotate $output $rate $duty
    set override 1
    lappend new_gates $name
  } else {
    error "clock gate $name is neither in $::env(ACTIVITY) nor in the gate share file"
  }
  foreach pin [gated_tree [get_nets -of_objects $output]] {
    set pin_name [string map {\\ ""} [get_full_name $pin]]
    set key [string replace $pin_name [string last / $pin_name] [string last / $pin_name] .]
    if { $override || ![dict exists $annotated $key] } {
      annotate $pin $rate $duty
      incr gated_pins
    }
  }
}

# POWER
set output [open power_estimate.txt w]
puts $output "DATABASE $database"
puts $output "PARASITICS $parasitics"
puts $output "ACTIVITY $::env(ACTIVITY)"
puts $output [format "ANNOTATED %d of %d pins and ports (%.1f%%), %d of %d names in the file" \
  $matched $pin_count [expr {100.0 * $matched / $pin_count}] $matched [dict size $activity]]
puts $output "CLOCK_GATES [llength $gates], of which [llength $new_gates] from the gate share file: [join $new_gates { }]"
puts $output "GATED_TREE_PINS $gated_pins set from their gate"
with_output_to_variable groups { report_power -digits 6 }
puts $output $groups

# Macros count the specification's power on top of their own Liberty power.
set macro_extra_mw 0.0
if { [info exists ::env(MACRO_MW)] } {
  foreach { cell milliwatts } [string map {: " " , " "} $::env(MACRO_MW)] {
    set count [llength [get_cells -hierarchical -quiet -filter "ref_name == $cell"]]
    set macro_extra_mw [expr {$macro_extra_mw + $count * $milliwatts}]
  }
}
puts $output [format "MACRO_EXTRA_MW %.4f" $macro_extra_mw]

# PER INSTANCE
set table [open instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
foreach cell [get_cells -hierarchical *] {
  set power [sta::instance_power $cell [sta::cmd_scene]]
  puts $table "[get_full_name $cell]\t[get_property $cell ref_name]\t[join $power \t]"
  set sums [lmap sum $sums value $power { expr {$sum + $value} }]
}
close $table
lassign $sums internal switching leakage total
puts $output [format "TOTAL_MW internal %.4f switching %.4f leakage %.4f total %.4f with macro extra %.4f" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
  [expr {$total * 1e3 + $macro_extra_mw}]]
close $output
