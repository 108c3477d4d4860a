# SPEED GRADE 1,125 MHz
# The final revision's top at 888.889 ps, cfg_clk at half rate. The outside
# delays are the released ones in ps.

# CLOCKS
set core_period 888.889
set cfg_period 1777.778
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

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
set cfg [at_mean_arrival cfg_clk]

# ADC
set_input_delay {*}$core -max 380 [get_ports {adc*_data[*] adc*_valid}]
set_input_delay {*}$core -min 0 [get_ports {adc*_data[*] adc*_valid}]

# upstream transmitter
set_input_delay {*}$core -max 420 [get_ports {upstream*_symbol[*]}]
set_input_delay {*}$core -min 0 [get_ports {upstream*_symbol[*]}]

# decoder
set decoder [get_ports {decoder_symbols[*] decoder_erasures[*] decoder_marker decoder_valid}]
set_output_delay {*}$core -max 470 $decoder
set_output_delay {*}$core -min 0 $decoder

# AXI4-Lite
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                       s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                        s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg -max 1030 $axi_in
set_input_delay {*}$cfg -min 0 $axi_in
set_output_delay {*}$cfg -max 1030 $axi_out
set_output_delay {*}$cfg -min 0 $axi_out

# resets
set_input_delay {*}$core -max 380 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg -max 380 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]

# scan ports
# Chains 0 to 20 run on core_clk (16 in the lanes, 4 in the crosstalk partition, one in the top) and chain 21 on cfg_clk.
set core_scan_in [list scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 380 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -max 380 [get_ports {scan_in[21]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$cfg -max 470 [get_ports {scan_out[21]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[21]}]
