# SPEED GRADE 1,125 MHz
# The crosstalk partition at 888.889 ps, with the released budgets.

# CLOCKS
set period 888.889
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift is timed as a mode of its own, so the scan muxes are held on the functional input here.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
if {![info exists ::no_driving_cell] || !$::no_driving_cell} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set wiring 150  ;# from a top pin to the partition
set neighbour [expr {0.75 * $period}]  ;# a lane or the top logic

# lanes
set lane_in [get_ports {lane*_sample[*] lane*_sample_valid lane*_error[*] lane*_freeze}]
set lane_out [get_ports {lane*_correction[*] lane*_correction_valid}]
set_input_delay {*}$core -max $neighbour $lane_in
set_input_delay {*}$core -min 0 $lane_in
set_output_delay {*}$core -max $neighbour $lane_out
set_output_delay {*}$core -min 0 $lane_out

# register bus and reset
set bus_in [get_ports {reg_select reg_write reg_address[*] reg_write_data[*] core_rst_n}]
set bus_out [get_ports {reg_read_data[*] reg_ack}]
set_input_delay {*}$core -max $neighbour $bus_in
set_input_delay {*}$core -min 0 $bus_in
set_output_delay {*}$core -max $neighbour $bus_out
set_output_delay {*}$core -min 0 $bus_out

# scan ports
set_input_delay {*}$core -max [expr {380 + $wiring}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max [expr {470 + $wiring}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
