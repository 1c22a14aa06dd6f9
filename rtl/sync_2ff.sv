// ==============================================================================
// sync_2ff.sv : two-flop data synchronizer
// ==============================================================================

module sync_2ff #(
  parameter int         WIDTH       = 1,
  parameter logic [0:0] RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  // Synchronizer stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= {WIDTH{RESET_VALUE}};
      data_out <= {WIDTH{RESET_VALUE}};
    end else begin
      meta     <= data_in;
      data_out <= meta;
    end
  end

endmodule
