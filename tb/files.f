rtl/common/booth_partial_products.sv
rtl/common/carry_save_adder.sv
rtl/common/carry_save_tree.sv
rtl/common/clock_gate.sv
rtl/common/error_quantizer.sv
rtl/common/lms_update.sv
rtl/lane/deskew_ram.sv
rtl/lane/lane.sv
rtl/lane/lane_deskew.sv
rtl/lane/lane_dfe.sv
rtl/lane/lane_dfe_loop.sv
rtl/lane/lane_ffe.sv
rtl/lane/lane_monitor.sv
rtl/lane/lane_registers.sv
rtl/crosstalk/crosstalk.sv
rtl/crosstalk/crosstalk_delay_line.sv
rtl/crosstalk/crosstalk_filter.sv
rtl/crosstalk/crosstalk_registers.sv
rtl/crosstalk/crosstalk_tap.sv
rtl/crosstalk/crosstalk_victim_sum.sv
rtl/top/alignment_search.sv
rtl/top/axi_lite_slave.sv
rtl/top/chautauqua.sv
rtl/top/core_registers.sv
rtl/top/deskew_stream.sv
rtl/top/framer.sv
rtl/top/register_bus_master.sv
rtl/top/reset_pipeline.sv
tb/fakeregfile_32x46.v
tb/chautauqua_tb.sv
