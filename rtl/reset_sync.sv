// ==============================================================================
// reset_sync.sv : reset synchronizer, async assert and sync release
// ==============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic released;

  // Synchronizer stages
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // The reset pin drives the flops directly in test mode, so scan controls them.
  assign sync_rst_n = test_mode ? async_rst_n : released;

endmodule
