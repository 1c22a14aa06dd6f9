// ==============================================================================
// scan_shift_tb.sv : shift of every scan chain on the netlist
// ==============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int  EXTRA  = 96;

  logic          core_clk = 0;
  logic          vbus_clk = 0;
  logic          core_rst_n = 0;
  logic          axi_rst_n = 0;
  logic          vbus_rst_n = 0;
  logic          scan_en = 1;
  logic          test_mode = 1;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  tsd dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .vbus_clk    (vbus_clk),
    .vbus_rst_n  (vbus_rst_n),
    .ts_data     ('0),
    .ts_valid    ('0),
    .ts_start    ('0),
    .ts_error    ('0),
    .axi_awid    (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_bid     ('0),
    .axi_bresp   ('0),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .vbus_in     ('0),
    .vbus_out    (),
    .bist_start  (1'b0),
    .bist_done   (),
    .bist_fail   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Pattern bit of a chain at a shift step
  function automatic logic pattern(int chain, int step);
    logic [31:0] x;
    x = step * 32'h9E3779B1 + (chain + 1) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  int   longest;
  int   steps;
  logic seen [CHAINS][];
  int   failures = 0;

  // Shift one domain and record what leaves each of its chains
  task automatic shift(input bit bus);
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if ((chain == 15) == bus)
          scan_in[chain] = pattern(chain, step);
      #(PERIOD / 4);
      if (bus) vbus_clk = 1; else core_clk = 1;
      #(PERIOD / 2);
      if (bus) vbus_clk = 0; else core_clk = 0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        if ((chain == 15) == bus)
          seen[chain][step + 1] = scan_out[chain];
    end
  endtask

  // Shortest delay at which the output repeats the input to the end
  function automatic int latency(int chain);
    for (int delay = 1; delay + EXTRA / 2 <= steps; delay++) begin
      bit match = 1;
      for (int edge_count = delay; edge_count <= steps && match; edge_count++)
        match = seen[chain][edge_count] === (pattern(chain, edge_count - delay) ^ CHAIN_INVERTS[chain]);
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    steps = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain] = new[steps + 1];

    // Resets in test mode reach every clear directly
    #(PERIOD);
    core_rst_n = 1;
    axi_rst_n  = 1;
    vbus_rst_n = 1;
    #(PERIOD);

    shift(0);
    shift(1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = latency(chain);
      if (measured == CHAIN_LENGTH[chain])
        $display("chain %2d: %4d flip-flops, pattern out after %4d edges", chain, CHAIN_LENGTH[chain], measured);
      else begin
        failures++;
        $display("FAIL: chain %2d: %4d flip-flops, pattern out after %4d edges (-1: never)", chain, CHAIN_LENGTH[chain], measured);
      end
    end

    if (failures == 0)
      $display("scan_shift: PASS, %0d chains shift exactly their length", CHAINS);
    else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
