# CLOCK GATE ENABLES
# Each clock gate's enable against the gate's own clock pin, which is the
# early clock of the gated branch, at the slow corner with extracted wires.
foreach library [concat $::env(CELL_LIBS) $::env(EXTRA_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] == 0 } {
  error "no clock gate in the design"
}
set output [open gate_enable_timing.txt w]
set paths [open gate_enable_timing.rpt w]
puts $output "GATES [llength $gates]"
foreach gate $gates {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set line [get_full_name $gate]
  foreach side {max min} {
    with_output_to_variable path {
      report_checks -path_delay $side -to $enable -digits 1 -format end
    }
    set slacks [regexp -all -inline {(-?[0-9.]+)\s*\(?(?:MET|VIOLATED)} $path]
    if { [llength $slacks] == 0 } {
      set slacks [regexp -all -inline {\s(-?[0-9]+\.[0-9])\s*$} $path]
    }
    if { [llength $slacks] == 0 } {
      error "no $side path to $line/ENA"
    }
    puts $paths $path
    append line " $side [lindex $slacks 1]"
  }
  puts $output $line
}
close $output
close $paths
