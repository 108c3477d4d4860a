# PATHS BETWEEN CORE_CLK AND CFG_CLK
# The worst setup and hold slack each way at one corner, on every level's
# routed netlist and parasitics, as in flat timing. The skew that the pins
# may take follows from these four figures.
set corner $::env(CROSSING_CORNER)
set corner_libraries [dict create slow $::env(CELL_LIBS) typical $::env(TYPICAL_CELL_LIBS) fast $::env(FAST_CELL_LIBS)]
define_corners $corner
foreach library [concat [dict get $corner_libraries $corner] $::env(SRAM_LIBS)] {
  read_liberty -corner $corner $library
}

foreach results [concat $::env(PARTITION_RESULTS) $::env(RESULTS)] {
  read_verilog $results/6_final.v
}
link_design chautauqua

read_spef -corner $corner $::env(RESULTS)/6_final.spef
foreach results $::env(PARTITION_RESULTS) {
  set level [file tail [file dirname $results]]
  foreach inst [get_cells -filter "ref_name == $level" *] {
    read_spef -corner $corner -path [get_full_name $inst] $results/6_final.spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/chautauqua.func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# REPORTS
set output [open $::env(CROSSING_OUTPUT) w]
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  foreach side {max min} {
    with_output_to_variable paths {
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 5 -format end -digits 1
    }
    set slacks [lmap {line value} [regexp -all -inline {(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $paths] { set value }]
    if { [llength $slacks] == 0 } {
      puts "FAIL crossing slack: no $side path from $from to $to at $corner"
      exit 1
    }
    puts $output "CROSSING $corner $side $from $to [tcl::mathfunc::min {*}$slacks] ps"
    puts $output $paths
  }
}
close $output
puts [read [open $::env(CROSSING_OUTPUT)]]
