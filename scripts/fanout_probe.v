// ==============================================================================
// fanout_probe.v : one buffer driving twelve inverters
// ==============================================================================

module fanout_probe (a, y);

  input a;
  output [11:0] y;

  wire net;

  sg13g2_buf_1 u_driver (.A(a), .X(net));

  sg13g2_inv_1 u_sink_0 (.A(net), .Y(y[0]));
  sg13g2_inv_1 u_sink_1 (.A(net), .Y(y[1]));
  sg13g2_inv_1 u_sink_2 (.A(net), .Y(y[2]));
  sg13g2_inv_1 u_sink_3 (.A(net), .Y(y[3]));
  sg13g2_inv_1 u_sink_4 (.A(net), .Y(y[4]));
  sg13g2_inv_1 u_sink_5 (.A(net), .Y(y[5]));
  sg13g2_inv_1 u_sink_6 (.A(net), .Y(y[6]));
  sg13g2_inv_1 u_sink_7 (.A(net), .Y(y[7]));
  sg13g2_inv_1 u_sink_8 (.A(net), .Y(y[8]));
  sg13g2_inv_1 u_sink_9 (.A(net), .Y(y[9]));
  sg13g2_inv_1 u_sink_10 (.A(net), .Y(y[10]));
  sg13g2_inv_1 u_sink_11 (.A(net), .Y(y[11]));

endmodule
