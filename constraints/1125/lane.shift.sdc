# SPEED GRADE 1,125 MHz
# Scan shift runs at 100 MHz as in release 1.0, so this file is the released
# one unchanged.

# CLOCKS
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has one typical view for every corner, so its own delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# MODE
# Shift mode holds every scan mux on its chain input, as the tester does.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
if {![info exists ::no_driving_cell] || !$::no_driving_cell} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set wiring 150  ;# from a top pin to the partition
set pin_fed [expr {3000 + $wiring}]
set neighbour [expr {0.75 * $period}]

# ports fed from top pins
set top_in [get_ports {adc_data[*] adc_valid upstream_symbol[*] scan_en scan_in[*]}]
set_input_delay {*}$core -max $pin_fed $top_in
set_input_delay {*}$core -min 0 $top_in
set_output_delay {*}$core -max $pin_fed [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# other partitions and the top logic
set other_in [get_ports {upstream_mode crosstalk_correction[*] crosstalk_correction_valid deskew_pop deskew_flush
                         reg_select reg_write reg_address[*] reg_write_data[*] core_rst_n}]
set other_out [get_ports {crosstalk_sample[*] crosstalk_sample_valid crosstalk_error[*] crosstalk_freeze
                          deskew_symbol[*] deskew_erasure deskew_valid deskew_overflow reg_read_data[*] reg_ack}]
set_input_delay {*}$core -max $neighbour $other_in
set_input_delay {*}$core -min 0 $other_in
set_output_delay {*}$core -max $neighbour $other_out
set_output_delay {*}$core -min 0 $other_out
