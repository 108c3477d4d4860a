# SPEED GRADE 1,125 MHz
# The final revision's lane at 888.889 ps. The ADC and upstream ports carry
# the top wire measured on the worst of the four lanes in release 1.0 plus 20%
# (doc/integration.rst, "Speed grade 1,125 MHz").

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
# The SRAM has one typical view for every corner, so its own delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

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
set neighbour [expr {0.75 * $period}]  ;# another partition or the top logic

# ADC face
# The routed top of release 1.0 has 31 to 157 ps of wire from an ADC pin to
# its lane (pair 3 the longest): 1.2 x 157 = 188.4 ps.
set adc_wiring 188.4
set_input_delay {*}$core -max [expr {380 + $adc_wiring}] [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core -min 0 [get_ports {adc_data[*] adc_valid}]

# upstream face
# The routed top of release 1.0 has 36 to 230 ps of wire from an upstream pin
# to its lane (pair 2 the longest): 1.2 x 230 = 276 ps, so 696 ps outside.
set upstream_wiring 276
set_input_delay {*}$core -max [expr {420 + $upstream_wiring}] [get_ports {upstream_symbol[*]}]
set_input_delay {*}$core -min 0 [get_ports {upstream_symbol[*]}]
set_input_delay {*}$core -max $neighbour [get_ports upstream_mode]
set_input_delay {*}$core -min 0 [get_ports upstream_mode]

# crosstalk partition
set crosstalk_out [get_ports {crosstalk_sample[*] crosstalk_sample_valid crosstalk_error[*] crosstalk_freeze}]
set crosstalk_in [get_ports {crosstalk_correction[*] crosstalk_correction_valid}]
set_input_delay {*}$core -max $neighbour $crosstalk_in
set_input_delay {*}$core -min 0 $crosstalk_in
set_output_delay {*}$core -max $neighbour $crosstalk_out
set_output_delay {*}$core -min 0 $crosstalk_out

# deskew stream
set deskew_out [get_ports {deskew_symbol[*] deskew_erasure deskew_valid deskew_overflow}]
set deskew_in [get_ports {deskew_pop deskew_flush}]
set_input_delay {*}$core -max $neighbour $deskew_in
set_input_delay {*}$core -min 0 $deskew_in
set_output_delay {*}$core -max $neighbour $deskew_out
set_output_delay {*}$core -min 0 $deskew_out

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
