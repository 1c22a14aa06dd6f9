// ==============================================================================
// port_frontend.sv : stream port capture, sync lock and word packing
// ==============================================================================

module port_frontend
  import tsd_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tables_ready,

  // Stream pins
  input  logic [7:0]  ts_data,
  input  logic        ts_valid,
  input  logic        ts_start,
  input  logic        ts_error,

  // Packet buffer write slot
  input  logic [1:0]  write_phase,
  input  logic [31:0] arrival_time,
  output logic        request,
  output logic [31:0] request_word,
  output logic [5:0]  request_index,
  output logic        request_keep,
  output logic [31:0] stamp,

  // Status
  output logic        locked,
  output logic        sync_error,
  output logic        transport_error,
  output logic        reserved_drop,
  output logic        lock_loss
);

  localparam logic [7:0] LAST_BYTE     = 8'(PACKET_BYTES - 1);
  localparam logic [7:0] PCR_FIELD_MIN = 8'd7;
  localparam logic [1:0] LOCK_RUN_LAST = 2'd2;
  localparam logic       RESERVED_DROP = (PORT != HOST_PORT);

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  logic [7:0] pin_data;
  logic       pin_valid;
  logic       pin_start;
  logic       pin_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data  <= '0;
      pin_valid <= 1'b0;
      pin_start <= 1'b0;
      pin_error <= 1'b0;
    end else begin
      pin_data  <= ts_data;
      pin_valid <= ts_valid;
      pin_start <= ts_start;
      pin_error <= ts_error;
    end
  end

  // ----------------------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------------------

  logic       packet_active;
  logic [7:0] byte_count;
  logic       sync_ok;
  logic       error_seen;
  logic       pid_high_match;
  logic       null_pid;
  logic       reserved_pid;
  logic       pcr_present;
  logic [1:0] lock_run;

  logic       byte_valid;
  logic       packet_start;
  logic       packet_byte;
  logic [7:0] byte_number;
  logic       word_done;
  logic       packet_full;
  logic       truncation;
  logic       packet_end;
  logic       good_end;
  logic       bad_end;
  logic       error_any;
  logic       taken;
  logic       keep;
  logic       lock_toward;

  assign byte_valid   = pin_valid & tables_ready;
  assign packet_start = byte_valid & pin_start;
  assign packet_byte  = byte_valid & ~pin_start & packet_active;
  assign byte_number  = packet_start ? 8'd0 : byte_count + 8'd1;

  assign word_done    = packet_byte & (byte_number[1:0] == 2'd3);
  assign packet_full  = packet_byte & (byte_number == LAST_BYTE);
  assign truncation   = packet_start & packet_active;
  assign packet_end   = packet_full | truncation;
  assign good_end     = packet_full & sync_ok;
  assign bad_end      = packet_end & ~good_end;

  assign error_any    = error_seen | pin_error;
  assign taken        = good_end & locked;
  assign keep         = taken & ~error_any & ~null_pid & ~reserved_pid;

  // Byte bank, with the error flag of the header fields
  logic byte_load;
  logic byte_clk;

  assign byte_load = packet_start | packet_byte;

  clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (byte_load),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      byte_count    <= '0;
      request_word  <= '0;
    end else begin
      packet_active <= ~packet_full;
      byte_count    <= byte_number;
      request_word  <= {request_word[23:0], pin_data};
    end
  end

  // ----------------------------------------------------------------------------
  // Header fields
  // ----------------------------------------------------------------------------

  // Fields are taken at fixed byte numbers. A packet that reaches its last
  // byte has overwritten every one of them, so none is cleared at the start.
  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
    end else if (packet_start) begin
      error_seen <= pin_error;
    end else begin
      error_seen <= error_any | ((byte_number == 8'd1) & pin_data[7]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_ok        <= 1'b0;
      pid_high_match <= 1'b0;
      null_pid       <= 1'b0;
      reserved_pid   <= 1'b0;
      pcr_present    <= 1'b0;
    end else if (packet_start) begin
      sync_ok <= (pin_data == SYNC_BYTE);
    end else if (packet_byte) begin
      // PID_NULL and PID_RESERVED share their upper five bits
      if (byte_number == 8'd1) begin
        pid_high_match <= (pin_data[4:0] == PID_NULL[12:8]);
      end
      if (byte_number == 8'd2) begin
        null_pid     <= pid_high_match & (pin_data == PID_NULL[7:0]);
        reserved_pid <= pid_high_match & (pin_data == PID_RESERVED[7:0]) & RESERVED_DROP;
      end
      if (byte_number == 8'd3) begin
        pcr_present <= pin_data[5];
      end
      if (byte_number == 8'd4) begin
        pcr_present <= pcr_present & (pin_data >= PCR_FIELD_MIN);
      end
      if (byte_number == 8'd5) begin
        pcr_present <= pcr_present & pin_data[4];
      end
    end
  end

  // Stamp bank
  logic stamp_load;
  logic stamp_clk;

  assign stamp_load = packet_byte & (byte_number == 8'd11);

  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (stamp_load),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= pcr_present ? arrival_time : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Write request
  // ----------------------------------------------------------------------------

  // A request is served in the cycle whose phase equals the port's phase,
  // which comes within four cycles, before the next byte can arrive. Only the
  // last word of a kept packet carries keep, which commits the slot. A packet
  // that ends otherwise leaves its slot uncommitted, so the slot stays free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b0;
      request_keep <= 1'b0;
    end else if (word_done) begin
      request      <= 1'b1;
      request_keep <= keep;
    end else if (write_phase == PORT[1:0]) begin
      request      <= 1'b0;
    end
  end

  assign request_index = byte_count[7:2];

  // ----------------------------------------------------------------------------
  // Lock state
  // ----------------------------------------------------------------------------

  assign lock_toward = locked ? bad_end : good_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked   <= 1'b0;
      lock_run <= '0;
    end else if (packet_end) begin
      if (!lock_toward) begin
        lock_run <= '0;
      end else if (lock_run == LOCK_RUN_LAST) begin
        lock_run <= '0;
        locked   <= ~locked;
      end else begin
        lock_run <= lock_run + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Counter events
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_error      <= 1'b0;
      transport_error <= 1'b0;
      reserved_drop   <= 1'b0;
      lock_loss       <= 1'b0;
    end else begin
      sync_error      <= bad_end;
      transport_error <= taken & error_any;
      reserved_drop   <= taken & ~error_any & ~null_pid & reserved_pid;
      lock_loss       <= bad_end & locked & (lock_run == LOCK_RUN_LAST);
    end
  end

endmodule
