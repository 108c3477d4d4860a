# DFE TAP-1 LOOP TIMING
# The loop's registers all sit in u_dfe.u_loop, so its worst path is the worst
# from one of them to another, at the slow corner with extracted wires.
foreach library [concat $::env(CELL_LIBS) $::env(EXTRA_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

set loop [get_cells -hierarchical -filter "is_sequential == true" u_dfe.u_loop.*]
if { [llength $loop] == 0 } {
  error "no register matches u_dfe.u_loop.*"
}
# Scan inputs are left out: the loop is the path into each register's D pin.
set data_pins [get_pins -of_objects $loop -filter "lib_pin_name == D"]
set output [open loop_timing.txt w]
puts $output "LOOP registers [llength $loop]"
foreach side {max min} {
  with_output_to_variable path {
    report_checks -path_delay $side -from $loop -to $data_pins -digits 1 -fields {fanout cap slew}
  }
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $path]
  if { [llength $slacks] == 0 } {
    error "no $side path from the loop's registers to themselves"
  }
  puts $output "WORST $side [lindex $slacks 1] ps"
  puts $output $path
}
close $output
