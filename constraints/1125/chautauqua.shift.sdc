# SPEED GRADE 1,125 MHz
# Scan shift runs at 100 MHz as in release 1.0, so this file is the released
# one unchanged.

# CLOCKS
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
set cfg [at_mean_arrival cfg_clk]
set outside 3000

# core_clk ports
set core_in [get_ports {adc*_data[*] adc*_valid upstream*_symbol[*] core_rst_n}]
set core_out [get_ports {decoder_symbols[*] decoder_erasures[*] decoder_marker decoder_valid}]
set_input_delay {*}$core -max $outside $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $outside $core_out
set_output_delay {*}$core -min 0 $core_out

# cfg_clk ports
set cfg_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                       s_axi_araddr[*] s_axi_arvalid s_axi_rready cfg_rst_n}]
set cfg_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                        s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg -max $outside $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set_output_delay {*}$cfg -max $outside $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# scan ports
# Chains 0 to 20 run on core_clk (16 in the lanes, 4 in the crosstalk partition, one in the top) and chain 21 on cfg_clk.
set core_scan_in [list scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $outside [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $outside [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -max $outside [get_ports {scan_in[21]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$cfg -max $outside [get_ports {scan_out[21]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[21]}]
