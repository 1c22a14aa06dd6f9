// ==============================================================================
// tsd.sv : transport stream demultiplexer top level
// ==============================================================================

module tsd
  import tsd_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         vbus_clk,
  input  logic         vbus_rst_n,

  // Stream inputs
  input  logic [63:0]  ts_data,
  input  logic [7:0]   ts_valid,
  input  logic [7:0]   ts_start,
  input  logic [7:0]   ts_error,

  // AXI4 write master
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_wdata,
  output logic [7:0]   axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // Pass-through bus
  input  logic [143:0] vbus_in,
  output logic [143:0] vbus_out,

  // Memory BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the netlist, so scan_in has no reader here.
  assign scan_out = '0;

  // ============================================================================
  // Resets
  // ============================================================================

  logic hard_rst_n;
  logic core_run;
  logic rst_n;
  logic drain_request;
  logic drain_done;
  logic vbus_sync_rst_n;

  logic bist_run;
  logic bist_a_done;
  logic bist_a_fail;
  logic bist_a_busy;
  logic bist_b_done;
  logic bist_b_fail;
  logic bist_b_busy;

  reset_sync u_axi_reset_sync (
    .clk         (core_clk),
    .async_rst_n (axi_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (hard_rst_n)
  );

  // core_rst_n is sampled as data, so its assertion is synchronous too and the
  // AXI master never sees a reset edge in mid-handshake.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (hard_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_run)
  );

  reset_control u_reset_control (
    .clk           (core_clk),
    .hard_rst_n    (hard_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .core_run      (core_run),
    .drain_request (drain_request),
    .drain_done    (drain_done),
    .rst_n         (rst_n),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_run      (bist_run),
    .bist_a_done   (bist_a_done),
    .bist_a_fail   (bist_a_fail),
    .bist_a_busy   (bist_a_busy),
    .bist_b_done   (bist_b_done),
    .bist_b_fail   (bist_b_fail),
    .bist_b_busy   (bist_b_busy)
  );

  reset_sync u_vbus_reset_sync (
    .clk         (vbus_clk),
    .async_rst_n (vbus_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (vbus_sync_rst_n)
  );

  // ============================================================================
  // Pass-through bus
  // ============================================================================

  vbus_pipe u_vbus_pipe (
    .clk     (vbus_clk),
    .rst_n   (vbus_sync_rst_n),
    .bus_in  (vbus_in),
    .bus_out (vbus_out)
  );

  // ============================================================================
  // Memory ports
  // ============================================================================

  // input packet buffer
  logic        ipb0_a_enable;
  logic        ipb0_a_write;
  logic [8:0]  ipb0_a_address;
  logic [31:0] ipb0_a_data;
  logic [31:0] ipb0_a_q;
  logic        ipb0_b_enable;
  logic        ipb0_b_write;
  logic [8:0]  ipb0_b_address;
  logic [31:0] ipb0_b_data;
  logic [31:0] ipb0_b_q;
  logic        ipb1_a_enable;
  logic        ipb1_a_write;
  logic [8:0]  ipb1_a_address;
  logic [31:0] ipb1_a_data;
  logic [31:0] ipb1_a_q;
  logic        ipb1_b_enable;
  logic        ipb1_b_write;
  logic [8:0]  ipb1_b_address;
  logic [31:0] ipb1_b_data;
  logic [31:0] ipb1_b_q;

  // contexts
  logic        ctx0_a_enable;
  logic        ctx0_a_write;
  logic [7:0]  ctx0_a_address;
  logic [31:0] ctx0_a_data;
  logic [31:0] ctx0_a_q;
  logic        ctx0_b_enable;
  logic        ctx0_b_write;
  logic [7:0]  ctx0_b_address;
  logic [31:0] ctx0_b_data;
  logic [31:0] ctx0_b_q;
  logic        ctx1_a_enable;
  logic        ctx1_a_write;
  logic [7:0]  ctx1_a_address;
  logic [31:0] ctx1_a_data;
  logic [31:0] ctx1_a_q;
  logic        ctx1_b_enable;
  logic        ctx1_b_write;
  logic [7:0]  ctx1_b_address;
  logic [31:0] ctx1_b_data;
  logic [31:0] ctx1_b_q;

  // AXI burst buffer
  logic        axb0_a_enable;
  logic        axb0_a_write;
  logic [8:0]  axb0_a_address;
  logic [31:0] axb0_a_data;
  logic [31:0] axb0_a_q;
  logic        axb0_b_enable;
  logic        axb0_b_write;
  logic [8:0]  axb0_b_address;
  logic [31:0] axb0_b_data;
  logic [31:0] axb0_b_q;
  logic        axb1_a_enable;
  logic        axb1_a_write;
  logic [8:0]  axb1_a_address;
  logic [31:0] axb1_a_data;
  logic [31:0] axb1_a_q;
  logic        axb1_b_enable;
  logic        axb1_b_write;
  logic [8:0]  axb1_b_address;
  logic [31:0] axb1_b_data;
  logic [31:0] axb1_b_q;

  // hash banks
  logic        hash0_enable;
  logic        hash0_write;
  logic [7:0]  hash0_address;
  logic [31:0] hash0_data;
  logic [31:0] hash0_q;
  logic        hash1_enable;
  logic        hash1_write;
  logic [7:0]  hash1_address;
  logic [31:0] hash1_data;
  logic [31:0] hash1_q;

  // filter values and masks
  logic        flt0_enable;
  logic        flt0_write;
  logic [5:0]  flt0_address;
  logic [63:0] flt0_data;
  logic [63:0] flt0_q;
  logic        flt1_enable;
  logic        flt1_write;
  logic [5:0]  flt1_address;
  logic [63:0] flt1_data;
  logic [63:0] flt1_q;

  // section pages
  logic        sec0_enable;
  logic        sec0_write;
  logic [8:0]  sec0_address;
  logic [31:0] sec0_data;
  logic [31:0] sec0_q;
  logic        sec1_enable;
  logic        sec1_write;
  logic [8:0]  sec1_address;
  logic [31:0] sec1_data;
  logic [31:0] sec1_q;
  logic        sec2_enable;
  logic        sec2_write;
  logic [8:0]  sec2_address;
  logic [31:0] sec2_data;
  logic [31:0] sec2_q;
  logic        sec3_enable;
  logic        sec3_write;
  logic [8:0]  sec3_address;
  logic [31:0] sec3_data;
  logic [31:0] sec3_q;

  // ============================================================================
  // Memory BIST
  // ============================================================================

  // band A macro order: IPB0, IPB1, CTX0, CTX1, AXB0, AXB1, ports A and B each.
  // Vectors and parameters below list the last macro first.
  logic                  band_a_enable;
  logic                  band_a_write;
  logic [8:0]            band_a_address;
  logic                  band_a_data;
  logic [11:0]           band_a_port_enable;
  logic [11:0][63:0]     band_a_port_q;

  // band B macro order: SEC0, SEC1, SEC2, SEC3, HASH0, HASH1, FLT0, FLT1
  logic                  band_b_enable;
  logic                  band_b_write;
  logic [8:0]            band_b_address;
  logic                  band_b_data;
  logic [7:0]            band_b_port_enable;
  logic [7:0][63:0]      band_b_port_q;

  assign band_a_port_q = {
    {32'd0, axb1_b_q}, {32'd0, axb1_a_q},
    {32'd0, axb0_b_q}, {32'd0, axb0_a_q},
    {32'd0, ctx1_b_q}, {32'd0, ctx1_a_q},
    {32'd0, ctx0_b_q}, {32'd0, ctx0_a_q},
    {32'd0, ipb1_b_q}, {32'd0, ipb1_a_q},
    {32'd0, ipb0_b_q}, {32'd0, ipb0_a_q}
  };

  assign band_b_port_q = {
    flt1_q,
    flt0_q,
    {32'd0, hash1_q},
    {32'd0, hash0_q},
    {32'd0, sec3_q},
    {32'd0, sec2_q},
    {32'd0, sec1_q},
    {32'd0, sec0_q}
  };

  mbist #(
    .MACROS       (6),
    .PORTS        (2),
    .ADDRESS_BITS (9),
    .DATA_BITS    (64),
    .DEPTH        ({10'd512, 10'd512, 10'd256, 10'd256, 10'd512, 10'd512}),
    .WIDTH        ({7'd32, 7'd32, 7'd32, 7'd32, 7'd32, 7'd32})
  ) u_mbist_a (
    .clk          (core_clk),
    .rst_n        (hard_rst_n),
    .run          (bist_run),
    .done         (bist_a_done),
    .fail         (bist_a_fail),
    .busy         (bist_a_busy),
    .bist_enable  (band_a_enable),
    .bist_write   (band_a_write),
    .bist_address (band_a_address),
    .bist_data    (band_a_data),
    .port_enable  (band_a_port_enable),
    .port_q       (band_a_port_q)
  );

  mbist #(
    .MACROS       (8),
    .PORTS        (1),
    .ADDRESS_BITS (9),
    .DATA_BITS    (64),
    .DEPTH        ({10'd64, 10'd64, 10'd256, 10'd256, 10'd512, 10'd512, 10'd512, 10'd512}),
    .WIDTH        ({7'd64, 7'd64, 7'd32, 7'd32, 7'd32, 7'd32, 7'd32, 7'd32})
  ) u_mbist_b (
    .clk          (core_clk),
    .rst_n        (hard_rst_n),
    .run          (bist_run),
    .done         (bist_b_done),
    .fail         (bist_b_fail),
    .busy         (bist_b_busy),
    .bist_enable  (band_b_enable),
    .bist_write   (band_b_write),
    .bist_address (band_b_address),
    .bist_data    (band_b_data),
    .port_enable  (band_b_port_enable),
    .port_q       (band_b_port_q)
  );

  // ============================================================================
  // Memories, band A
  // ============================================================================

  sram_dp_512x32 u_ipb0 (
    .clk            (core_clk),
    .a_enable       (ipb0_a_enable),
    .a_write        (ipb0_a_write),
    .a_address      (ipb0_a_address),
    .a_data         (ipb0_a_data),
    .a_q            (ipb0_a_q),
    .b_enable       (ipb0_b_enable),
    .b_write        (ipb0_b_write),
    .b_address      (ipb0_b_address),
    .b_data         (ipb0_b_data),
    .b_q            (ipb0_b_q),
    .bist_enable    (band_a_enable),
    .bist_a_enable  (band_a_port_enable[0]),
    .bist_a_write   (band_a_write),
    .bist_a_address (band_a_address),
    .bist_a_data    ({32{band_a_data}}),
    .bist_b_enable  (band_a_port_enable[1]),
    .bist_b_write   (band_a_write),
    .bist_b_address (band_a_address),
    .bist_b_data    ({32{band_a_data}})
  );

  sram_dp_512x32 u_ipb1 (
    .clk            (core_clk),
    .a_enable       (ipb1_a_enable),
    .a_write        (ipb1_a_write),
    .a_address      (ipb1_a_address),
    .a_data         (ipb1_a_data),
    .a_q            (ipb1_a_q),
    .b_enable       (ipb1_b_enable),
    .b_write        (ipb1_b_write),
    .b_address      (ipb1_b_address),
    .b_data         (ipb1_b_data),
    .b_q            (ipb1_b_q),
    .bist_enable    (band_a_enable),
    .bist_a_enable  (band_a_port_enable[2]),
    .bist_a_write   (band_a_write),
    .bist_a_address (band_a_address),
    .bist_a_data    ({32{band_a_data}}),
    .bist_b_enable  (band_a_port_enable[3]),
    .bist_b_write   (band_a_write),
    .bist_b_address (band_a_address),
    .bist_b_data    ({32{band_a_data}})
  );

  sram_dp_256x32 u_ctx0 (
    .clk            (core_clk),
    .a_enable       (ctx0_a_enable),
    .a_write        (ctx0_a_write),
    .a_address      (ctx0_a_address),
    .a_data         (ctx0_a_data),
    .a_q            (ctx0_a_q),
    .b_enable       (ctx0_b_enable),
    .b_write        (ctx0_b_write),
    .b_address      (ctx0_b_address),
    .b_data         (ctx0_b_data),
    .b_q            (ctx0_b_q),
    .bist_enable    (band_a_enable),
    .bist_a_enable  (band_a_port_enable[4]),
    .bist_a_write   (band_a_write),
    .bist_a_address (band_a_address[7:0]),
    .bist_a_data    ({32{band_a_data}}),
    .bist_b_enable  (band_a_port_enable[5]),
    .bist_b_write   (band_a_write),
    .bist_b_address (band_a_address[7:0]),
    .bist_b_data    ({32{band_a_data}})
  );

  sram_dp_256x32 u_ctx1 (
    .clk            (core_clk),
    .a_enable       (ctx1_a_enable),
    .a_write        (ctx1_a_write),
    .a_address      (ctx1_a_address),
    .a_data         (ctx1_a_data),
    .a_q            (ctx1_a_q),
    .b_enable       (ctx1_b_enable),
    .b_write        (ctx1_b_write),
    .b_address      (ctx1_b_address),
    .b_data         (ctx1_b_data),
    .b_q            (ctx1_b_q),
    .bist_enable    (band_a_enable),
    .bist_a_enable  (band_a_port_enable[6]),
    .bist_a_write   (band_a_write),
    .bist_a_address (band_a_address[7:0]),
    .bist_a_data    ({32{band_a_data}}),
    .bist_b_enable  (band_a_port_enable[7]),
    .bist_b_write   (band_a_write),
    .bist_b_address (band_a_address[7:0]),
    .bist_b_data    ({32{band_a_data}})
  );

  sram_dp_512x32 u_axb0 (
    .clk            (core_clk),
    .a_enable       (axb0_a_enable),
    .a_write        (axb0_a_write),
    .a_address      (axb0_a_address),
    .a_data         (axb0_a_data),
    .a_q            (axb0_a_q),
    .b_enable       (axb0_b_enable),
    .b_write        (axb0_b_write),
    .b_address      (axb0_b_address),
    .b_data         (axb0_b_data),
    .b_q            (axb0_b_q),
    .bist_enable    (band_a_enable),
    .bist_a_enable  (band_a_port_enable[8]),
    .bist_a_write   (band_a_write),
    .bist_a_address (band_a_address),
    .bist_a_data    ({32{band_a_data}}),
    .bist_b_enable  (band_a_port_enable[9]),
    .bist_b_write   (band_a_write),
    .bist_b_address (band_a_address),
    .bist_b_data    ({32{band_a_data}})
  );

  sram_dp_512x32 u_axb1 (
    .clk            (core_clk),
    .a_enable       (axb1_a_enable),
    .a_write        (axb1_a_write),
    .a_address      (axb1_a_address),
    .a_data         (axb1_a_data),
    .a_q            (axb1_a_q),
    .b_enable       (axb1_b_enable),
    .b_write        (axb1_b_write),
    .b_address      (axb1_b_address),
    .b_data         (axb1_b_data),
    .b_q            (axb1_b_q),
    .bist_enable    (band_a_enable),
    .bist_a_enable  (band_a_port_enable[10]),
    .bist_a_write   (band_a_write),
    .bist_a_address (band_a_address),
    .bist_a_data    ({32{band_a_data}}),
    .bist_b_enable  (band_a_port_enable[11]),
    .bist_b_write   (band_a_write),
    .bist_b_address (band_a_address),
    .bist_b_data    ({32{band_a_data}})
  );

  // ============================================================================
  // Memories, band B
  // ============================================================================

  sram_sp_512x32 u_sec0 (
    .clk                (core_clk),
    .enable             (sec0_enable),
    .write              (sec0_write),
    .address            (sec0_address),
    .data               (sec0_data),
    .q                  (sec0_q),
    .bist_enable        (band_b_enable),
    .bist_memory_enable (band_b_port_enable[0]),
    .bist_write         (band_b_write),
    .bist_address       (band_b_address),
    .bist_data          ({32{band_b_data}})
  );

  sram_sp_512x32 u_sec1 (
    .clk                (core_clk),
    .enable             (sec1_enable),
    .write              (sec1_write),
    .address            (sec1_address),
    .data               (sec1_data),
    .q                  (sec1_q),
    .bist_enable        (band_b_enable),
    .bist_memory_enable (band_b_port_enable[1]),
    .bist_write         (band_b_write),
    .bist_address       (band_b_address),
    .bist_data          ({32{band_b_data}})
  );

  sram_sp_512x32 u_sec2 (
    .clk                (core_clk),
    .enable             (sec2_enable),
    .write              (sec2_write),
    .address            (sec2_address),
    .data               (sec2_data),
    .q                  (sec2_q),
    .bist_enable        (band_b_enable),
    .bist_memory_enable (band_b_port_enable[2]),
    .bist_write         (band_b_write),
    .bist_address       (band_b_address),
    .bist_data          ({32{band_b_data}})
  );

  sram_sp_512x32 u_sec3 (
    .clk                (core_clk),
    .enable             (sec3_enable),
    .write              (sec3_write),
    .address            (sec3_address),
    .data               (sec3_data),
    .q                  (sec3_q),
    .bist_enable        (band_b_enable),
    .bist_memory_enable (band_b_port_enable[3]),
    .bist_write         (band_b_write),
    .bist_address       (band_b_address),
    .bist_data          ({32{band_b_data}})
  );

  sram_sp_256x32 u_hash0 (
    .clk                (core_clk),
    .enable             (hash0_enable),
    .write              (hash0_write),
    .address            (hash0_address),
    .data               (hash0_data),
    .q                  (hash0_q),
    .bist_enable        (band_b_enable),
    .bist_memory_enable (band_b_port_enable[4]),
    .bist_write         (band_b_write),
    .bist_address       (band_b_address[7:0]),
    .bist_data          ({32{band_b_data}})
  );

  sram_sp_256x32 u_hash1 (
    .clk                (core_clk),
    .enable             (hash1_enable),
    .write              (hash1_write),
    .address            (hash1_address),
    .data               (hash1_data),
    .q                  (hash1_q),
    .bist_enable        (band_b_enable),
    .bist_memory_enable (band_b_port_enable[5]),
    .bist_write         (band_b_write),
    .bist_address       (band_b_address[7:0]),
    .bist_data          ({32{band_b_data}})
  );

  sram_sp_64x64 u_flt0 (
    .clk                (core_clk),
    .enable             (flt0_enable),
    .write              (flt0_write),
    .address            (flt0_address),
    .data               (flt0_data),
    .q                  (flt0_q),
    .bist_enable        (band_b_enable),
    .bist_memory_enable (band_b_port_enable[6]),
    .bist_write         (band_b_write),
    .bist_address       (band_b_address[5:0]),
    .bist_data          ({64{band_b_data}})
  );

  sram_sp_64x64 u_flt1 (
    .clk                (core_clk),
    .enable             (flt1_enable),
    .write              (flt1_write),
    .address            (flt1_address),
    .data               (flt1_data),
    .q                  (flt1_q),
    .bist_enable        (band_b_enable),
    .bist_memory_enable (band_b_port_enable[7]),
    .bist_write         (band_b_write),
    .bist_address       (band_b_address[5:0]),
    .bist_data          ({64{band_b_data}})
  );

  // ============================================================================
  // Port front ends and packet buffer
  // ============================================================================

  logic                   tables_ready;
  logic                   path_ready;
  logic                   command_done;

  logic [1:0]             fe_write_phase;
  logic [31:0]            fe_arrival_time;
  logic [PORTS-1:0]       fe_request;
  logic [PORTS-1:0][31:0] fe_word;
  logic [PORTS-1:0][5:0]  fe_word_index;
  logic [PORTS-1:0]       fe_keep;
  logic [PORTS-1:0][31:0] fe_stamp;
  logic [PORTS-1:0]       fe_locked;
  logic [PORTS-1:0]       fe_sync_error;
  logic [PORTS-1:0]       fe_transport_error;
  logic [PORTS-1:0]       fe_reserved_drop;
  logic [PORTS-1:0]       fe_lock_loss;

  port_frontend #(
    .PORT (3'd0)
  ) u_frontend_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tables_ready    (tables_ready),
    .ts_data         (ts_data[7:0]),
    .ts_valid        (ts_valid[0]),
    .ts_start        (ts_start[0]),
    .ts_error        (ts_error[0]),
    .write_phase     (fe_write_phase),
    .arrival_time    (fe_arrival_time),
    .request         (fe_request[0]),
    .request_word    (fe_word[0]),
    .request_index   (fe_word_index[0]),
    .request_keep    (fe_keep[0]),
    .stamp           (fe_stamp[0]),
    .locked          (fe_locked[0]),
    .sync_error      (fe_sync_error[0]),
    .transport_error (fe_transport_error[0]),
    .reserved_drop   (fe_reserved_drop[0]),
    .lock_loss       (fe_lock_loss[0])
  );

  port_frontend #(
    .PORT (3'd1)
  ) u_frontend_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tables_ready    (tables_ready),
    .ts_data         (ts_data[15:8]),
    .ts_valid        (ts_valid[1]),
    .ts_start        (ts_start[1]),
    .ts_error        (ts_error[1]),
    .write_phase     (fe_write_phase),
    .arrival_time    (fe_arrival_time),
    .request         (fe_request[1]),
    .request_word    (fe_word[1]),
    .request_index   (fe_word_index[1]),
    .request_keep    (fe_keep[1]),
    .stamp           (fe_stamp[1]),
    .locked          (fe_locked[1]),
    .sync_error      (fe_sync_error[1]),
    .transport_error (fe_transport_error[1]),
    .reserved_drop   (fe_reserved_drop[1]),
    .lock_loss       (fe_lock_loss[1])
  );

  port_frontend #(
    .PORT (3'd2)
  ) u_frontend_2 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tables_ready    (tables_ready),
    .ts_data         (ts_data[23:16]),
    .ts_valid        (ts_valid[2]),
    .ts_start        (ts_start[2]),
    .ts_error        (ts_error[2]),
    .write_phase     (fe_write_phase),
    .arrival_time    (fe_arrival_time),
    .request         (fe_request[2]),
    .request_word    (fe_word[2]),
    .request_index   (fe_word_index[2]),
    .request_keep    (fe_keep[2]),
    .stamp           (fe_stamp[2]),
    .locked          (fe_locked[2]),
    .sync_error      (fe_sync_error[2]),
    .transport_error (fe_transport_error[2]),
    .reserved_drop   (fe_reserved_drop[2]),
    .lock_loss       (fe_lock_loss[2])
  );

  port_frontend #(
    .PORT (3'd3)
  ) u_frontend_3 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tables_ready    (tables_ready),
    .ts_data         (ts_data[31:24]),
    .ts_valid        (ts_valid[3]),
    .ts_start        (ts_start[3]),
    .ts_error        (ts_error[3]),
    .write_phase     (fe_write_phase),
    .arrival_time    (fe_arrival_time),
    .request         (fe_request[3]),
    .request_word    (fe_word[3]),
    .request_index   (fe_word_index[3]),
    .request_keep    (fe_keep[3]),
    .stamp           (fe_stamp[3]),
    .locked          (fe_locked[3]),
    .sync_error      (fe_sync_error[3]),
    .transport_error (fe_transport_error[3]),
    .reserved_drop   (fe_reserved_drop[3]),
    .lock_loss       (fe_lock_loss[3])
  );

  port_frontend #(
    .PORT (3'd4)
  ) u_frontend_4 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tables_ready    (tables_ready),
    .ts_data         (ts_data[39:32]),
    .ts_valid        (ts_valid[4]),
    .ts_start        (ts_start[4]),
    .ts_error        (ts_error[4]),
    .write_phase     (fe_write_phase),
    .arrival_time    (fe_arrival_time),
    .request         (fe_request[4]),
    .request_word    (fe_word[4]),
    .request_index   (fe_word_index[4]),
    .request_keep    (fe_keep[4]),
    .stamp           (fe_stamp[4]),
    .locked          (fe_locked[4]),
    .sync_error      (fe_sync_error[4]),
    .transport_error (fe_transport_error[4]),
    .reserved_drop   (fe_reserved_drop[4]),
    .lock_loss       (fe_lock_loss[4])
  );

  port_frontend #(
    .PORT (3'd5)
  ) u_frontend_5 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tables_ready    (tables_ready),
    .ts_data         (ts_data[47:40]),
    .ts_valid        (ts_valid[5]),
    .ts_start        (ts_start[5]),
    .ts_error        (ts_error[5]),
    .write_phase     (fe_write_phase),
    .arrival_time    (fe_arrival_time),
    .request         (fe_request[5]),
    .request_word    (fe_word[5]),
    .request_index   (fe_word_index[5]),
    .request_keep    (fe_keep[5]),
    .stamp           (fe_stamp[5]),
    .locked          (fe_locked[5]),
    .sync_error      (fe_sync_error[5]),
    .transport_error (fe_transport_error[5]),
    .reserved_drop   (fe_reserved_drop[5]),
    .lock_loss       (fe_lock_loss[5])
  );

  port_frontend #(
    .PORT (3'd6)
  ) u_frontend_6 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tables_ready    (tables_ready),
    .ts_data         (ts_data[55:48]),
    .ts_valid        (ts_valid[6]),
    .ts_start        (ts_start[6]),
    .ts_error        (ts_error[6]),
    .write_phase     (fe_write_phase),
    .arrival_time    (fe_arrival_time),
    .request         (fe_request[6]),
    .request_word    (fe_word[6]),
    .request_index   (fe_word_index[6]),
    .request_keep    (fe_keep[6]),
    .stamp           (fe_stamp[6]),
    .locked          (fe_locked[6]),
    .sync_error      (fe_sync_error[6]),
    .transport_error (fe_transport_error[6]),
    .reserved_drop   (fe_reserved_drop[6]),
    .lock_loss       (fe_lock_loss[6])
  );

  port_frontend #(
    .PORT (3'd7)
  ) u_frontend_7 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tables_ready    (tables_ready),
    .ts_data         (ts_data[63:56]),
    .ts_valid        (ts_valid[7]),
    .ts_start        (ts_start[7]),
    .ts_error        (ts_error[7]),
    .write_phase     (fe_write_phase),
    .arrival_time    (fe_arrival_time),
    .request         (fe_request[7]),
    .request_word    (fe_word[7]),
    .request_index   (fe_word_index[7]),
    .request_keep    (fe_keep[7]),
    .stamp           (fe_stamp[7]),
    .locked          (fe_locked[7]),
    .sync_error      (fe_sync_error[7]),
    .transport_error (fe_transport_error[7]),
    .reserved_drop   (fe_reserved_drop[7]),
    .lock_loss       (fe_lock_loss[7])
  );

  logic                   rd_valid;
  logic [31:0]            rd_word;
  logic                   rd_first;
  logic                   rd_last;
  logic [2:0]             rd_port;
  logic [31:0]            rd_stamp;
  logic                   rd_command;
  logic [31:0]            time_count;
  logic [PORTS-1:0]       lock_state;

  count_increment_t       count_packets_accepted;
  count_increment_t       count_overflow_drops;
  count_increment_t       count_sync_errors;
  count_increment_t       count_transport_errors;
  count_increment_t       count_reserved_drops;
  count_increment_t       count_lock_losses;

  packet_buffer u_packet_buffer (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .fe_request             (fe_request),
    .fe_word                (fe_word),
    .fe_word_index          (fe_word_index),
    .fe_keep                (fe_keep),
    .fe_stamp               (fe_stamp),
    .fe_locked              (fe_locked),
    .fe_sync_error          (fe_sync_error),
    .fe_transport_error     (fe_transport_error),
    .fe_reserved_drop       (fe_reserved_drop),
    .fe_lock_loss           (fe_lock_loss),
    .fe_write_phase         (fe_write_phase),
    .fe_arrival_time        (fe_arrival_time),
    .ipb0_a_enable          (ipb0_a_enable),
    .ipb0_a_write           (ipb0_a_write),
    .ipb0_a_address         (ipb0_a_address),
    .ipb0_a_data            (ipb0_a_data),
    .ipb0_b_enable          (ipb0_b_enable),
    .ipb0_b_write           (ipb0_b_write),
    .ipb0_b_address         (ipb0_b_address),
    .ipb0_b_data            (ipb0_b_data),
    .ipb0_b_q               (ipb0_b_q),
    .ipb1_a_enable          (ipb1_a_enable),
    .ipb1_a_write           (ipb1_a_write),
    .ipb1_a_address         (ipb1_a_address),
    .ipb1_a_data            (ipb1_a_data),
    .ipb1_b_enable          (ipb1_b_enable),
    .ipb1_b_write           (ipb1_b_write),
    .ipb1_b_address         (ipb1_b_address),
    .ipb1_b_data            (ipb1_b_data),
    .ipb1_b_q               (ipb1_b_q),
    .path_ready             (path_ready),
    .command_done           (command_done),
    .rd_valid               (rd_valid),
    .rd_word                (rd_word),
    .rd_first               (rd_first),
    .rd_last                (rd_last),
    .rd_port                (rd_port),
    .rd_stamp               (rd_stamp),
    .rd_command             (rd_command),
    .time_count             (time_count),
    .lock_state             (lock_state),
    .count_packets_accepted (count_packets_accepted),
    .count_overflow_drops   (count_overflow_drops),
    .count_sync_errors      (count_sync_errors),
    .count_transport_errors (count_transport_errors),
    .count_reserved_drops   (count_reserved_drops),
    .count_lock_losses      (count_lock_losses)
  );

  // ============================================================================
  // Packet ID lookup
  // ============================================================================

  logic                   pp_valid;
  logic [31:0]            pp_word;
  logic [5:0]             pp_count;
  logic                   pp_first;
  logic                   pp_last;
  packet_info_t           pp_info;
  logic                   next_valid;
  logic [7:0]             next_index;
  logic                   loop_idle;
  logic                   lookup_init_done;

  logic                   table_valid;
  logic [1:0]             table_op;
  logic [15:0]            table_key;
  logic [7:0]             table_index;
  logic [31:0]            table_data;
  logic                   table_done;
  logic [7:0]             table_result;

  count_increment_t       count_cc_errors;
  count_increment_t       count_unmatched;
  count_increment_t       count_insert_failures;
  count_increment_t       count_duplicates;

  pid_lookup u_pid_lookup (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .rd_valid              (rd_valid),
    .rd_word               (rd_word),
    .rd_first              (rd_first),
    .rd_last               (rd_last),
    .rd_port               (rd_port),
    .rd_stamp              (rd_stamp),
    .rd_command            (rd_command),
    .hash0_enable          (hash0_enable),
    .hash0_write           (hash0_write),
    .hash0_address         (hash0_address),
    .hash0_data            (hash0_data),
    .hash0_q               (hash0_q),
    .hash1_enable          (hash1_enable),
    .hash1_write           (hash1_write),
    .hash1_address         (hash1_address),
    .hash1_data            (hash1_data),
    .hash1_q               (hash1_q),
    .ctx_a_enable          (ctx0_a_enable),
    .ctx_a_write           (ctx0_a_write),
    .ctx_a_address         (ctx0_a_address),
    .ctx_a_data            (ctx0_a_data),
    .ctx_b_enable          (ctx0_b_enable),
    .ctx_b_write           (ctx0_b_write),
    .ctx_b_address         (ctx0_b_address),
    .ctx_b_data            (ctx0_b_data),
    .ctx_b_q               (ctx0_b_q),
    .pp_valid              (pp_valid),
    .pp_word               (pp_word),
    .pp_count              (pp_count),
    .pp_first              (pp_first),
    .pp_last               (pp_last),
    .pp_info               (pp_info),
    .next_valid            (next_valid),
    .next_index            (next_index),
    // verilator lint_off PINCONNECTEMPTY
    .next_hit              (),
    // verilator lint_on PINCONNECTEMPTY
    .table_valid           (table_valid),
    .table_op              (table_op),
    .table_key             (table_key),
    .table_index           (table_index),
    .table_data            (table_data),
    .table_done            (table_done),
    .table_result          (table_result),
    .loop_idle             (loop_idle),
    .init_done             (lookup_init_done),
    .count_cc_errors       (count_cc_errors),
    .count_unmatched       (count_unmatched),
    .count_insert_failures (count_insert_failures),
    .count_duplicates      (count_duplicates)
  );

  // ============================================================================
  // Section reassembly and filter match
  // ============================================================================

  logic                   discard_valid;
  logic [7:0]             discard_index;

  logic                   match_valid;
  logic                   match_ready;
  logic [63:0]            match_header;
  logic [5:0]             match_first;
  logic [5:0]             match_last;
  logic [4:0]             match_tag;
  logic                   result_valid;
  logic [4:0]             result_tag;
  logic                   result_match;
  logic [5:0]             result_filter;

  logic                   section_valid;
  logic                   section_ready;
  logic [63:0]            section_data;
  logic                   section_first;
  logic                   section_last;
  record_desc_t           section_desc;
  logic                   section_path_ready;
  logic                   sections_idle;
  logic                   section_init_done;

  logic                   filter_write_valid;
  logic [5:0]             filter_write_number;
  logic [63:0]            filter_write_value;
  logic [63:0]            filter_write_mask;
  logic                   filter_write_done;
  logic                   filter_init_done;

  count_increment_t       count_crc_errors;
  count_increment_t       count_section_drops;

  section_assembler u_section_assembler (
    .clk                      (core_clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .pp_valid                 (pp_valid),
    .pp_word                  (pp_word),
    .pp_count                 (pp_count),
    .pp_first                 (pp_first),
    .pp_last                  (pp_last),
    .pp_info                  (pp_info),
    .discard_valid            (discard_valid),
    .discard_index            (discard_index),
    .sec0_enable              (sec0_enable),
    .sec0_write               (sec0_write),
    .sec0_address             (sec0_address),
    .sec0_data                (sec0_data),
    .sec0_q                   (sec0_q),
    .sec1_enable              (sec1_enable),
    .sec1_write               (sec1_write),
    .sec1_address             (sec1_address),
    .sec1_data                (sec1_data),
    .sec1_q                   (sec1_q),
    .sec2_enable              (sec2_enable),
    .sec2_write               (sec2_write),
    .sec2_address             (sec2_address),
    .sec2_data                (sec2_data),
    .sec2_q                   (sec2_q),
    .sec3_enable              (sec3_enable),
    .sec3_write               (sec3_write),
    .sec3_address             (sec3_address),
    .sec3_data                (sec3_data),
    .sec3_q                   (sec3_q),
    .match_valid              (match_valid),
    .match_ready              (match_ready),
    .match_header             (match_header),
    .match_first              (match_first),
    .match_last               (match_last),
    .match_tag                (match_tag),
    .result_valid             (result_valid),
    .result_tag               (result_tag),
    .result_match             (result_match),
    .result_filter            (result_filter),
    .section_valid            (section_valid),
    .section_ready            (section_ready),
    .section_data             (section_data),
    .section_first            (section_first),
    .section_last             (section_last),
    .section_desc             (section_desc),
    .path_ready               (section_path_ready),
    .sections_idle            (sections_idle),
    .init_done                (section_init_done),
    .count_crc_errors         (count_crc_errors),
    .count_section_drops      (count_section_drops)
  );

  filter_match u_filter_match (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .match_valid         (match_valid),
    .match_ready         (match_ready),
    .match_header        (match_header),
    .match_first         (match_first),
    .match_last          (match_last),
    .match_tag           (match_tag),
    .result_valid        (result_valid),
    .result_tag          (result_tag),
    .result_match        (result_match),
    .result_filter       (result_filter),
    .flt0_enable         (flt0_enable),
    .flt0_write          (flt0_write),
    .flt0_address        (flt0_address),
    .flt0_data           (flt0_data),
    .flt0_q              (flt0_q),
    .flt1_enable         (flt1_enable),
    .flt1_write          (flt1_write),
    .flt1_address        (flt1_address),
    .flt1_data           (flt1_data),
    .flt1_q              (flt1_q),
    .filter_write_valid  (filter_write_valid),
    .filter_write_number (filter_write_number),
    .filter_write_value  (filter_write_value),
    .filter_write_mask   (filter_write_mask),
    .filter_write_done   (filter_write_done),
    // verilator lint_off PINCONNECTEMPTY
    .comparators_busy    (),
    // verilator lint_on PINCONNECTEMPTY
    .init_done           (filter_init_done)
  );

  // ============================================================================
  // PES parser and ring writer
  // ============================================================================

  logic                   pes_valid;
  logic [63:0]            pes_data;
  logic                   pes_first;
  logic                   pes_last;
  record_desc_t           pes_desc;
  logic                   pes_idle;

  logic                   status_valid;
  logic                   status_ready;
  logic [63:0]            status_data;
  logic                   status_first;
  logic                   status_last;
  record_desc_t           status_desc;

  logic                   ring_valid;
  logic [1:0]             ring_op;
  logic [7:0]             ring_index;
  logic [2:0]             ring_size_code;
  logic [31:0]            ring_address;
  logic [15:0]            ring_offset;
  logic                   ring_done;
  logic                   ring_path_ready;
  logic                   ring_init_done;

  count_increment_t       count_ring_full_drops;
  count_increment_t       count_axi_errors;
  count_increment_t       count_records_written;
  count_increment_t       count_sections_delivered;

  pes_parser u_pes_parser (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pp_valid      (pp_valid),
    .pp_word       (pp_word),
    .pp_count      (pp_count),
    .pp_first      (pp_first),
    .pp_last       (pp_last),
    .pp_info       (pp_info),
    .discard_valid (discard_valid),
    .discard_index (discard_index),
    .pes_valid     (pes_valid),
    .pes_first     (pes_first),
    .pes_last      (pes_last),
    .pes_data      (pes_data),
    .pes_desc      (pes_desc),
    .pes_idle      (pes_idle)
  );

  ring_writer u_ring_writer (
    .clk                      (core_clk),
    .rst_n                    (rst_n),
    .hard_rst_n               (hard_rst_n),
    .scan_en                  (scan_en),
    .drain_request            (drain_request),
    .drain_done               (drain_done),
    .next_valid               (next_valid),
    .next_index               (next_index),
    .pes_valid                (pes_valid),
    .pes_first                (pes_first),
    .pes_last                 (pes_last),
    .pes_data                 (pes_data),
    .pes_desc                 (pes_desc),
    .section_valid            (section_valid),
    .section_ready            (section_ready),
    .section_data             (section_data),
    .section_first            (section_first),
    .section_last             (section_last),
    .section_desc             (section_desc),
    .status_valid             (status_valid),
    .status_ready             (status_ready),
    .status_data              (status_data),
    .status_first             (status_first),
    .status_last              (status_last),
    .status_desc              (status_desc),
    .ring_valid               (ring_valid),
    .ring_op                  (ring_op),
    .ring_index               (ring_index),
    .ring_size_code           (ring_size_code),
    .ring_address             (ring_address),
    .ring_offset              (ring_offset),
    .ring_done                (ring_done),
    .ctx1_a_enable            (ctx1_a_enable),
    .ctx1_a_write             (ctx1_a_write),
    .ctx1_a_address           (ctx1_a_address),
    .ctx1_a_data              (ctx1_a_data),
    .ctx1_b_enable            (ctx1_b_enable),
    .ctx1_b_address           (ctx1_b_address),
    .ctx1_b_q                 (ctx1_b_q),
    .axb0_a_enable            (axb0_a_enable),
    .axb0_a_write             (axb0_a_write),
    .axb0_a_address           (axb0_a_address),
    .axb0_a_data              (axb0_a_data),
    .axb0_b_enable            (axb0_b_enable),
    .axb0_b_address           (axb0_b_address),
    .axb0_b_q                 (axb0_b_q),
    .axb1_a_enable            (axb1_a_enable),
    .axb1_a_write             (axb1_a_write),
    .axb1_a_address           (axb1_a_address),
    .axb1_a_data              (axb1_a_data),
    .axb1_b_enable            (axb1_b_enable),
    .axb1_b_address           (axb1_b_address),
    .axb1_b_q                 (axb1_b_q),
    .axi_awid                 (axi_awid),
    .axi_awaddr               (axi_awaddr),
    .axi_awlen                (axi_awlen),
    .axi_awsize               (axi_awsize),
    .axi_awburst              (axi_awburst),
    .axi_awvalid              (axi_awvalid),
    .axi_awready              (axi_awready),
    .axi_wdata                (axi_wdata),
    .axi_wstrb                (axi_wstrb),
    .axi_wlast                (axi_wlast),
    .axi_wvalid               (axi_wvalid),
    .axi_wready               (axi_wready),
    .axi_bid                  (axi_bid),
    .axi_bresp                (axi_bresp),
    .axi_bvalid               (axi_bvalid),
    .axi_bready               (axi_bready),
    .init_done                (ring_init_done),
    .path_ready               (ring_path_ready),
    // verilator lint_off PINCONNECTEMPTY
    .ring_idle                (),
    // verilator lint_on PINCONNECTEMPTY
    .count_ring_full_drops    (count_ring_full_drops),
    .count_axi_errors         (count_axi_errors),
    .count_records_written    (count_records_written),
    .count_sections_delivered (count_sections_delivered)
  );

  // The ring writer reads CTX1 and the burst buffer through port B only.
  assign ctx1_b_write  = 1'b0;
  assign ctx1_b_data   = '0;
  assign axb0_b_write  = 1'b0;
  assign axb0_b_data   = '0;
  assign axb1_b_write  = 1'b0;
  assign axb1_b_data   = '0;

  // ============================================================================
  // Control and status
  // ============================================================================

  control_status u_control_status (
    .clk                      (core_clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .pp_valid                 (pp_valid),
    .pp_word                  (pp_word),
    .pp_last                  (pp_last),
    .pp_info                  (pp_info),
    .command_done             (command_done),
    .table_valid              (table_valid),
    .table_op                 (table_op),
    .table_key                (table_key),
    .table_index              (table_index),
    .table_data               (table_data),
    .table_done               (table_done),
    .table_result             (table_result),
    .filter_write_valid       (filter_write_valid),
    .filter_write_number      (filter_write_number),
    .filter_write_value       (filter_write_value),
    .filter_write_mask        (filter_write_mask),
    .filter_write_done        (filter_write_done),
    .ring_valid               (ring_valid),
    .ring_op                  (ring_op),
    .ring_index               (ring_index),
    .ring_size_code           (ring_size_code),
    .ring_address             (ring_address),
    .ring_offset              (ring_offset),
    .ring_done                (ring_done),
    .discard_valid            (discard_valid),
    .discard_index            (discard_index),
    .loop_idle                (loop_idle),
    .pes_idle                 (pes_idle),
    .sections_idle            (sections_idle),
    .status_valid             (status_valid),
    .status_ready             (status_ready),
    .status_data              (status_data),
    .status_first             (status_first),
    .status_last              (status_last),
    .status_desc              (status_desc),
    .lock_state               (lock_state),
    .time_count               (time_count),
    .count_packets_accepted   (count_packets_accepted),
    .count_overflow_drops     (count_overflow_drops),
    .count_sync_errors        (count_sync_errors),
    .count_transport_errors   (count_transport_errors),
    .count_cc_errors          (count_cc_errors),
    .count_unmatched          (count_unmatched),
    .count_crc_errors         (count_crc_errors),
    .count_section_drops      (count_section_drops),
    .count_ring_full_drops    (count_ring_full_drops),
    .count_axi_errors         (count_axi_errors),
    .count_reserved_drops     (count_reserved_drops),
    .count_sections_delivered (count_sections_delivered),
    .count_records_written    (count_records_written),
    .count_insert_failures    (count_insert_failures),
    .count_lock_losses        (count_lock_losses),
    .count_duplicates         (count_duplicates)
  );

  // ============================================================================
  // Path and table readiness
  // ============================================================================

  assign path_ready   = section_path_ready & ring_path_ready;
  assign tables_ready = lookup_init_done & section_init_done & filter_init_done & ring_init_done;

endmodule
