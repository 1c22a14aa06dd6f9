// ==============================================================================
// axi_write_master.sv : AXI4 write bursts with a draining reset
// ==============================================================================

module axi_write_master (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hard_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        drain_request,
  output logic        drain_done,

  // Burst requests
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [31:0] request_address,
  input  logic [3:0]  request_length,

  // Write data, one beat per request beat in request order
  input  logic        data_valid,
  output logic        data_ready,
  input  logic [63:0] data,

  // Write responses
  output logic        response_valid,
  output logic        response_error,

  // AXI4 write channels
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready
);

  localparam int OUTSTANDING = 4;

  // ----------------------------------------------------------------------------
  // Address channel
  // ----------------------------------------------------------------------------

  logic [2:0]  outstanding;
  logic        awvalid_q;
  logic [31:0] awaddr_q;
  logic [3:0]  awlen_q;
  logic        aw_load;
  logic        aw_clk;

  // A new address is taken only into an empty register, so awready drives one flop.
  assign request_ready = !awvalid_q && !drain_request && (outstanding != 3'(OUTSTANDING));
  assign aw_load       = request_valid && request_ready;

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      awvalid_q <= 1'b0;
    end else if (aw_load) begin
      awvalid_q <= 1'b1;
    end else if (axi_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  // Address, length and length queue tail of a taken request
  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    awaddr_q <= request_address;
    awlen_q  <= request_length;
  end

  assign axi_awid    = 4'd0;
  assign axi_awaddr  = awaddr_q;
  assign axi_awlen   = {4'd0, awlen_q};
  assign axi_awsize  = 3'd3;
  assign axi_awburst = 2'd1;
  assign axi_awvalid = awvalid_q;

  // ----------------------------------------------------------------------------
  // Lengths of committed bursts
  // ----------------------------------------------------------------------------

  logic [3:0] burst_length [OUTSTANDING];
  logic [1:0] length_head;
  logic [1:0] length_tail;
  logic [2:0] length_count;
  logic [3:0] beat;
  logic       w_load;
  logic       w_final;
  logic       w_clk;

  assign w_final = w_load && (beat == burst_length[length_head]);

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      length_head  <= '0;
      length_count <= '0;
    end else begin
      if (w_final) begin
        length_head <= length_head + 2'd1;
      end
      length_count <= length_count + 3'(aw_load) - 3'(w_final);
    end
  end

  always_ff @(posedge aw_clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      length_tail <= '0;
    end else begin
      length_tail <= length_tail + 2'd1;
    end
  end

  always_ff @(posedge w_clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      beat <= '0;
    end else if (w_final) begin
      beat <= '0;
    end else begin
      beat <= beat + 4'd1;
    end
  end

  for (genvar entry = 0; entry < OUTSTANDING; entry++) begin : g_length
    logic       burst_length_load;
    logic       burst_length_clk;
    logic [3:0] stored_length;

    assign burst_length_load = aw_load && length_tail == 2'(entry);

    clock_gate u_burst_length_gate (
      .clk         (clk),
      .enable      (burst_length_load),
      .test_enable (scan_en),
      .gated_clk   (burst_length_clk)
    );

    always_ff @(posedge burst_length_clk) begin
      stored_length <= request_length;
    end

    assign burst_length[entry] = stored_length;
  end

  // ----------------------------------------------------------------------------
  // Data channel
  // ----------------------------------------------------------------------------

  logic        wvalid_q;
  logic [63:0] wdata_q;
  logic [7:0]  wstrb_q;
  logic        wlast_q;

  // While draining, every beat not yet on the bus goes out with zero strobes, so a
  // burst cut by a core reset still ends on its own wlast.
  assign w_load     = (!wvalid_q || axi_wready) && (length_count != 3'd0) && (data_valid || drain_request);
  assign data_ready = w_load && !drain_request;

  // Beat data, strobes, wlast and the beat count of a loaded beat
  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      wvalid_q <= 1'b0;
    end else if (w_load) begin
      wvalid_q <= 1'b1;
    end else if (axi_wready) begin
      wvalid_q <= 1'b0;
    end
  end

  // wlast is a control output, so it is known from reset on
  always_ff @(posedge w_clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      wlast_q <= 1'b0;
    end else begin
      wlast_q <= w_final;
    end
  end

  always_ff @(posedge w_clk) begin
    wdata_q <= drain_request ? 64'd0 : data;
    wstrb_q <= drain_request ? 8'h00 : 8'hFF;
  end

  assign axi_wdata  = wdata_q;
  assign axi_wstrb  = wstrb_q;
  assign axi_wlast  = wlast_q;
  assign axi_wvalid = wvalid_q;

  // ----------------------------------------------------------------------------
  // Response channel slice
  // ----------------------------------------------------------------------------

  logic       bready_q;
  logic       bvalid_q;
  logic [1:0] bresp_q;

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      bready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      bvalid_q <= axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    bresp_q <= axi_bresp;
  end

  assign axi_bready     = bready_q;
  assign response_valid = bvalid_q;
  assign response_error = bvalid_q && (bresp_q != 2'd0);

  // ----------------------------------------------------------------------------
  // Outstanding bursts and drain
  // ----------------------------------------------------------------------------

  logic drain_done_q;

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      outstanding  <= '0;
      drain_done_q <= 1'b0;
    end else begin
      outstanding  <= outstanding + 3'(aw_load) - 3'(bvalid_q);
      drain_done_q <= drain_request && (outstanding == 3'd0) && !awvalid_q && !wvalid_q;
    end
  end

  assign drain_done = drain_done_q;

  // ----------------------------------------------------------------------------
  // Protocol assertions
  // ----------------------------------------------------------------------------

  // Bus-side model of the committed lengths, checked against wlast
  logic [3:0] check_length [OUTSTANDING];
  logic [1:0] check_head;
  logic [1:0] check_tail;
  logic [3:0] check_beat;
  logic [3:0] check_expected;

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      check_head <= '0;
      check_tail <= '0;
      check_beat <= '0;
    end else begin
      if (aw_load) begin
        check_length[check_tail] <= request_length;
        check_tail               <= check_tail + 2'd1;
      end
      if (axi_wvalid && axi_wready) begin
        check_beat <= axi_wlast ? 4'd0 : check_beat + 4'd1;
        check_head <= check_head + 2'(axi_wlast);
      end
    end
  end

  assign check_expected = check_length[check_head];

  // A reset synchronizer that starts unknown can release hard_rst_n before
  // axi_rst_n was ever asserted, and the master's registers are then still
  // unknown. outstanding is cleared only by the hard reset, so the assertions
  // wait until it is known.
  a_aw_held : assert property (@(posedge clk) disable iff (hard_rst_n !== 1'b1 || $isunknown(outstanding))
    !$past(axi_awvalid && !axi_awready)
    || (axi_awvalid && axi_awaddr == $past(axi_awaddr) && axi_awlen == $past(axi_awlen)));

  a_w_held : assert property (@(posedge clk) disable iff (hard_rst_n !== 1'b1 || $isunknown(outstanding))
    !$past(axi_wvalid && !axi_wready)
    || (axi_wvalid && axi_wdata == $past(axi_wdata) && axi_wstrb == $past(axi_wstrb) && axi_wlast == $past(axi_wlast)));

  a_w_last : assert property (@(posedge clk) disable iff (hard_rst_n !== 1'b1 || $isunknown(outstanding))
    !(axi_wvalid && axi_wready) || (axi_wlast == (check_beat == check_expected)));

  a_outstanding : assert property (@(posedge clk) disable iff (hard_rst_n !== 1'b1 || $isunknown(outstanding))
    outstanding <= 3'(OUTSTANDING));

  a_boundary : assert property (@(posedge clk) disable iff (hard_rst_n !== 1'b1 || $isunknown(outstanding))
    !(aw_load) || (({1'b0, request_address[6:3]} + {1'b0, request_length}) <= 5'd15));

  a_response_id : assert property (@(posedge clk) disable iff (hard_rst_n !== 1'b1 || $isunknown(outstanding))
    !(axi_bvalid) || (axi_bid == 4'd0));

  a_drain_quiet : assert property (@(posedge clk) disable iff (hard_rst_n !== 1'b1 || $isunknown(outstanding))
    !(drain_request) || (!aw_load && !data_ready));

endmodule
