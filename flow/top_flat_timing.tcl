# FLAT TIMING ACROSS THE LEVELS
# Each partition instance takes its own level's parasitics.
set mode $::env(MODE)
# One session may time one corner alone (FLAT_CORNERS), so that no clock
# latency of another corner's libraries mixes into it.
set corners [expr { [info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : {slow fast} }]
set output_name [expr { [info exists ::env(FLAT_OUTPUT)] ? $::env(FLAT_OUTPUT) : "flat_timing_$mode.txt" }]
set corner_libraries [dict create slow $::env(CELL_LIBS) typical $::env(TYPICAL_CELL_LIBS) fast $::env(FAST_CELL_LIBS)]
define_corners {*}$corners
foreach corner $corners {
  foreach library [concat [dict get $corner_libraries $corner] $::env(SRAM_LIBS)] {
    read_liberty -corner $corner $library
  }
}

foreach results [concat $::env(PARTITION_RESULTS) $::env(RESULTS)] {
  read_verilog $results/6_final.v
}
link_design chautauqua

set partitions {}
foreach results $::env(PARTITION_RESULTS) {
  set level [file tail [file dirname $results]]
  foreach inst [get_cells -filter "ref_name == $level" *] {
    lappend partitions [list [get_full_name $inst] $results]
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS)/6_final.spef
  foreach partition $partitions {
    lassign $partition inst results
    read_spef -corner $corner -path $inst $results/6_final.spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/chautauqua.$mode.sdc
set_propagated_clock [all_clocks]
# The SRAM inside each lane has one typical view for every corner, so its
# own delays take 10% each way, as in the lane's constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# REPORTS
set negative {}
set output [open $output_name w]
puts $output "MODE $mode, partitions [lmap partition $partitions { lindex $partition 0 }]"
foreach side {max min} {
  with_output_to_variable tns { report_tns -$side -digits 1 }
  puts $output $tns
}
foreach corner $corners {
  foreach side {max min} {
    with_output_to_variable path {
      report_checks -path_delay $side -scenes $corner -digits 1 -fields {slew cap fanout}
    }
    set slack [tcl::mathfunc::min {*}[lmap {line value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $path] { set value }]]
    puts $output "WORST $mode $corner $side $slack ps"
    if { $slack < 0 } {
      lappend negative "$mode $corner $side $slack ps"
    }
    with_output_to_variable paths {
      report_checks -path_delay $side -scenes $corner -group_path_count 10 -format end -digits 1
    }
    puts $output $paths
    puts $output $path
  }
  with_output_to_variable skew {
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
  }
  puts $output "CLOCKS $corner\n$skew"
}

# CLOCK ARRIVAL BY LEVEL
# Midway between early and late, at the clock pin of every register of the
# top and of each partition instance
if { $mode == "func" } {
  foreach corner $corners {
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
        continue
      }
      set level [expr { [string first / [string map {/CLK {}} $name]] > 0 ? [lindex [split $name /] 0] : "top" }]
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict lappend arrivals "$clock $level" [expr { ($early + $late) / 2 }]
      }
    }
    puts $output "CLOCK ARRIVAL AT REGISTERS, $corner (ps, midway between early and late)"
    puts $output [format "%-10s %-12s %6s %8s %8s %8s" clock level count mean earliest latest]
    set all {}
    dict for {key values} [lsort -stride 2 -index 0 $arrivals] {
      lassign $key clock level
      lappend all {*}$values
      puts $output [format "%-10s %-12s %6d %8.1f %8.1f %8.1f" $clock $level [llength $values] \
        [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $output [format "all registers: skew %.1f ps" [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]]
  }
}
close $output
puts [read [open $output_name]]

if { [llength $negative] > 0 } {
  foreach item $negative {
    puts "FAIL flat timing: worst slack $item"
  }
  exit 1
}
puts "flat timing of mode $mode passed"
