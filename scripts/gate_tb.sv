// ==============================================================================
// gate_tb.sv : reset and memory BIST runs on the netlist
// ==============================================================================
//
// +test=reset : four-state start, resets, then no unknown control output.
// +test=bist  : BIST after reset, bist_done within its limit and bist_fail low.

`timescale 1ns/10ps

module gate_tb;

  localparam real CORE_PERIOD  = 8.333;
  localparam real BUS_PERIOD   = 7.5;
  localparam int  RESET_CYCLES = 8;
  localparam int  WATCH_CYCLES = 400;
  localparam int  BIST_LIMIT   = 12000;

  logic          core_clk = 0;
  logic          vbus_clk = 0;
  logic          core_rst_n = 1'bx;
  logic          axi_rst_n = 1'bx;
  logic          vbus_rst_n = 1'bx;
  logic          bist_start = 0;
  logic [143:0]  vbus_in = '0;
  wire           axi_awvalid;
  wire           axi_wvalid;
  wire           axi_wlast;
  wire           axi_bready;
  wire           bist_done;
  wire           bist_fail;
  wire  [143:0]  vbus_out;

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
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_bid     ('0),
    .axi_bresp   ('0),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .vbus_in     (vbus_in),
    .vbus_out    (vbus_out),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(BUS_PERIOD / 2)  vbus_clk = ~vbus_clk;

  // Known bus words, so that vbus_out can only be unknown from the block
  always @(negedge vbus_clk) vbus_in <= {9{$urandom()}} ^ {vbus_in[142:0], vbus_in[143]};

  int failures = 0;
  int unknown [string];

  // First unknown value of each output is printed, the rest only counted
  function automatic void expect_known(string name, logic [143:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $display("FAIL: %s is %h at %0t", name, value, $time);
      end
      unknown[name]++;
    end
  endfunction

  task automatic reset_block();
    repeat (2) @(posedge core_clk);
    core_rst_n = 0;
    axi_rst_n  = 0;
    vbus_rst_n = 0;
    repeat (RESET_CYCLES) @(posedge core_clk);

    // Inside reset
    @(negedge core_clk);
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
      failures++;
      $display("FAIL: axi_awvalid %b and axi_wvalid %b during axi_rst_n", axi_awvalid, axi_wvalid);
    end
    if (vbus_out !== '0) begin
      failures++;
      $display("FAIL: vbus_out is not 0 during vbus_rst_n");
    end

    core_rst_n = 1;
    axi_rst_n  = 1;
    vbus_rst_n = 1;
  endtask

  task automatic watch_controls();
    fork
      repeat (WATCH_CYCLES) begin
        @(negedge core_clk);
        expect_known("axi_awvalid", axi_awvalid);
        expect_known("axi_wvalid", axi_wvalid);
        expect_known("axi_wlast", axi_wlast);
        expect_known("axi_bready", axi_bready);
        expect_known("bist_done", bist_done);
        expect_known("bist_fail", bist_fail);
      end
      repeat (WATCH_CYCLES) begin
        @(negedge vbus_clk);
        expect_known("vbus_out", vbus_out);
      end
    join
  endtask

  task automatic run_bist();
    int cycles;
    @(negedge core_clk);
    bist_start = 1;
    repeat (4) @(negedge core_clk);
    bist_start = 0;
    cycles = 4;
    while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (bist_done !== 1'b1) begin
      failures++;
      $display("FAIL: no bist_done within %0d cycles of bist_start", BIST_LIMIT);
      return;
    end
    $display("FIGURE bist_cycles=%0d bist_fail=%b", cycles, bist_fail);
    if (bist_fail !== 1'b0) begin
      failures++;
      $display("FAIL: bist_fail is %b", bist_fail);
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";
    reset_block();
    case (test)
      "reset": begin
        watch_controls();
        foreach (unknown[name])
          $display("FAIL: %s unknown in %0d of %0d cycles after reset", name, unknown[name], WATCH_CYCLES);
      end
      "bist": begin
        repeat (WATCH_CYCLES) @(negedge core_clk);
        run_bist();
      end
      default: begin
        failures++;
        $display("FAIL: unknown test '%s'", test);
      end
    endcase

    if (failures == 0)
      $display("%s: PASS", test);
    else begin
      $display("%s: FAIL, %0d faults", test, failures);
      $error("gate-level %s run failed", test);
    end
    $finish;
  end

endmodule
