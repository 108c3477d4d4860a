// Times at which the top's four ADC valid inputs are all high, bound into
// the grade's RTL top for the workload's bench run. Each change of the
// four-input AND is printed with its time, and the traffic window is the
// longest span in which it stays high (scripts/traffic_window.py).
module traffic_span (
  input logic [3:0] valid
);

  logic all_high;
  assign all_high = &valid;

  always @(all_high)
    $display("TRAFFIC_SPAN %.4f %0b", $realtime, all_high);

endmodule

bind chautauqua traffic_span u_traffic_span (
  .valid ({adc3_valid, adc2_valid, adc1_valid, adc0_valid})
);
