// ==============================================================================
// vbus_pipe.sv : two register stages of the pass-through bus
// ==============================================================================

module vbus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] bus_in,
  output logic [143:0] bus_out
);

  logic [143:0] stage_north;

  // North stage at the input pins, south stage at the output pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_north <= '0;
      bus_out     <= '0;
    end else begin
      stage_north <= bus_in;
      bus_out     <= stage_north;
    end
  end

endmodule
