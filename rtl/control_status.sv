// ==============================================================================
// control_status.sv : host commands, counters and status records
// ==============================================================================

module control_status
  import tsd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Packet stream
  input  logic             pp_valid,
  input  logic [31:0]      pp_word,
  input  logic             pp_last,
  input  packet_info_t     pp_info,

  // Reader
  output logic             command_done,

  // Quiescence
  input  logic             loop_idle,
  input  logic             pes_idle,
  input  logic             sections_idle,

  // Hash table and contexts
  output logic             table_valid,
  output logic [1:0]       table_op,
  output logic [15:0]      table_key,
  output logic [7:0]       table_index,
  output logic [31:0]      table_data,
  input  logic             table_done,
  input  logic [7:0]       table_result,

  // Filters
  output logic             filter_write_valid,
  output logic [5:0]       filter_write_number,
  output logic [63:0]      filter_write_value,
  output logic [63:0]      filter_write_mask,
  input  logic             filter_write_done,

  // Rings
  output logic             ring_valid,
  output logic [1:0]       ring_op,
  output logic [7:0]       ring_index,
  output logic [2:0]       ring_size_code,
  output logic [31:0]      ring_address,
  output logic [15:0]      ring_offset,
  input  logic             ring_done,

  // Open section and PES state
  output logic             discard_valid,
  output logic [7:0]       discard_index,

  // Status record source
  output logic             status_valid,
  input  logic             status_ready,
  output logic [63:0]      status_data,
  output logic             status_first,
  output logic             status_last,
  output record_desc_t     status_desc,

  input  logic [7:0]       lock_state,
  input  logic [31:0]      time_count,

  // Counter increments
  input  count_increment_t count_packets_accepted,
  input  count_increment_t count_overflow_drops,
  input  count_increment_t count_sync_errors,
  input  count_increment_t count_transport_errors,
  input  count_increment_t count_cc_errors,
  input  count_increment_t count_unmatched,
  input  count_increment_t count_crc_errors,
  input  count_increment_t count_section_drops,
  input  count_increment_t count_ring_full_drops,
  input  count_increment_t count_axi_errors,
  input  count_increment_t count_reserved_drops,
  input  count_increment_t count_sections_delivered,
  input  count_increment_t count_records_written,
  input  count_increment_t count_insert_failures,
  input  count_increment_t count_lock_losses,
  input  count_increment_t count_duplicates
);

  localparam int          FIFO_WORDS       = PACKET_WORDS - 1;
  localparam int          HEAD             = FIFO_WORDS - 1;
  localparam logic [5:0]  LAST_FILTER_WORD = 6'd40;
  localparam logic [3:0]  STATUS_BEATS     = 4'd10;
  localparam logic [15:0] STATUS_LENGTH    = 16'd80;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DECODE,
    S_QUIESCE,
    S_DISCARD,
    S_TABLE,
    S_FILTER,
    S_RING,
    S_STATUS,
    S_SHIFT,
    S_FINISH
  } state_t;

  state_t     state;
  logic [5:0] consumed;
  logic [2:0] shift_left;
  logic [3:0] beat;
  logic [7:0] last_result;

  // ----------------------------------------------------------------------------
  // Command buffer
  // ----------------------------------------------------------------------------

  // A command packet shifts in whole, one word a cycle. The buffer is one word
  // short of a packet, so the header falls off the far end and the first
  // command word ends at the head. Each executed word shifts out and zeros,
  // read as the end opcode, shift in behind.
  logic        payload_word;
  logic        fifo_shift;
  logic        fifo_clk;
  logic [31:0] fifo [0:HEAD];

  assign payload_word = pp_valid & pp_info.command;
  assign fifo_shift   = payload_word | (state == S_SHIFT);

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_shift),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w <= HEAD; w++) begin
        fifo[w] <= '0;
      end
    end else begin
      fifo[0] <= payload_word ? pp_word : 32'd0;
      for (int w = 1; w <= HEAD; w++) begin
        fifo[w] <= fifo[w-1];
      end
    end
  end

  // Head command word, big-endian bytes 0 to 7
  logic [7:0]  opcode;
  logic [7:0]  byte1;
  logic [15:0] bytes12;
  logic [15:0] bytes23;
  logic [7:0]  byte3;
  logic [31:0] bytes4to7;

  assign opcode    = fifo[HEAD][31:24];
  assign byte1     = fifo[HEAD][23:16];
  assign bytes12   = fifo[HEAD][23:8];
  assign bytes23   = fifo[HEAD][15:0];
  assign byte3     = fifo[HEAD][7:0];
  assign bytes4to7 = fifo[HEAD-1];

  // ----------------------------------------------------------------------------
  // Command sequencer
  // ----------------------------------------------------------------------------

  logic packet_end;
  logic packet_bad;
  logic filter_short;
  logic unknown_opcode;
  logic bad_command;
  logic quiet;

  assign packet_end     = pp_valid & pp_last & pp_info.command;
  assign packet_bad     = ~pp_info.has_payload | (pp_info.payload_offset != 8'd4);
  assign filter_short   = consumed > LAST_FILTER_WORD;
  assign unknown_opcode = opcode > OPCODE_STATUS_REQUEST;
  assign quiet          = loop_idle & pes_idle & sections_idle;

  assign bad_command = ((state == S_IDLE) & packet_end & packet_bad)
                     | ((state == S_DECODE) & (unknown_opcode | ((opcode == OPCODE_FILTER_WRITE) & filter_short)));

  // Counted a cycle late, so the counter adder starts at a register; a bad
  // command ends its packet, so no status record of the packet can miss it.
  logic bad_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_count <= 1'b0;
    end else begin
      bad_count <= bad_command;
    end
  end

  // Consumed is cleared in every idle cycle, so it stays on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed   <= '0;
      shift_left <= '0;
    end else begin
      if (state == S_IDLE) begin
        consumed <= '0;
      end
      if (state == S_DECODE) begin
        shift_left <= (opcode == OPCODE_FILTER_WRITE) ? 3'd6 : 3'd2;
      end
      if (state == S_SHIFT) begin
        consumed   <= consumed + 6'd1;
        shift_left <= shift_left - 3'd1;
      end
    end
  end

  // State register
  logic state_load;
  logic state_clk;

  assign state_load = ((state == S_IDLE) & packet_end)
                    | (state == S_DECODE)
                    | ((state == S_QUIESCE) & quiet)
                    | (state == S_DISCARD)
                    | ((state == S_TABLE) & table_done)
                    | ((state == S_FILTER) & filter_write_done)
                    | ((state == S_RING) & ring_done)
                    | ((state == S_STATUS) & status_ready & status_last)
                    | ((state == S_SHIFT) & (shift_left == 3'd1))
                    | (state == S_FINISH);

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      unique case (state)
        S_IDLE: begin
          state <= packet_bad ? S_FINISH : S_DECODE;
        end

        S_DECODE: begin
          unique case (opcode)
            OPCODE_HASH_INSERT:    state <= S_TABLE;
            OPCODE_HASH_REMOVE:    state <= S_QUIESCE;
            OPCODE_CONTEXT_WRITE:  state <= S_QUIESCE;
            OPCODE_FILTER_WRITE:   state <= filter_short ? S_FINISH : S_FILTER;
            OPCODE_RING_SETUP:     state <= S_RING;
            OPCODE_POINTER_BASE:   state <= S_RING;
            OPCODE_READ_OFFSET:    state <= S_RING;
            OPCODE_STATUS_REQUEST: state <= S_STATUS;
            default:               state <= S_FINISH;
          endcase
        end

        // A context write discards the old state before the write; a remove
        // learns its index from the table and discards after it.
        S_QUIESCE: begin
          state <= (opcode == OPCODE_CONTEXT_WRITE) ? S_DISCARD : S_TABLE;
        end

        S_DISCARD: begin
          state <= (opcode == OPCODE_CONTEXT_WRITE) ? S_TABLE : S_SHIFT;
        end

        S_TABLE: begin
          state <= (opcode == OPCODE_HASH_REMOVE) ? S_DISCARD : S_SHIFT;
        end

        S_FILTER: begin
          state <= S_SHIFT;
        end

        S_RING: begin
          state <= S_SHIFT;
        end

        S_STATUS: begin
          state <= S_SHIFT;
        end

        S_SHIFT: begin
          state <= S_DECODE;
        end

        S_FINISH: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Status beat counter
  logic beat_load;
  logic beat_clk;

  assign beat_load = (state == S_DECODE) | ((state == S_STATUS) & status_ready);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (state == S_DECODE) begin
      beat <= '0;
    end else begin
      beat <= beat + 4'd1;
    end
  end

  // Insert result
  logic result_load;
  logic result_clk;

  assign result_load = (state == S_TABLE) & table_done & (opcode == OPCODE_HASH_INSERT);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_result <= '0;
    end else begin
      last_result <= table_result;
    end
  end

  assign command_done = (state == S_FINISH);

  // ----------------------------------------------------------------------------
  // Unit requests
  // ----------------------------------------------------------------------------

  // Opcodes 1 to 3 and 5 to 7 map in order onto the table and ring operations.
  assign table_valid = (state == S_TABLE);
  assign table_op    = opcode[1:0] - 2'd1;
  assign table_key   = bytes12;
  assign table_index = (opcode == OPCODE_HASH_INSERT) ? byte3 : byte1;
  assign table_data  = bytes4to7;

  assign filter_write_valid  = (state == S_FILTER);
  assign filter_write_number = byte1[5:0];
  assign filter_write_value  = {fifo[HEAD-2], fifo[HEAD-3]};
  assign filter_write_mask   = {fifo[HEAD-4], fifo[HEAD-5]};

  assign ring_valid     = (state == S_RING);
  assign ring_op        = opcode[1:0] - 2'd1;
  assign ring_index     = byte1;
  assign ring_size_code = byte1[2:0];
  assign ring_address   = bytes4to7;
  assign ring_offset    = bytes23;

  assign discard_valid = (state == S_DISCARD);
  assign discard_index = (opcode == OPCODE_CONTEXT_WRITE) ? byte1 : table_result;

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  count_increment_t increment [COUNTERS];
  logic [31:0]      counter   [COUNTERS];

  assign increment[COUNT_PACKETS_ACCEPTED]   = count_packets_accepted;
  assign increment[COUNT_OVERFLOW_DROPS]     = count_overflow_drops;
  assign increment[COUNT_SYNC_ERRORS]        = count_sync_errors;
  assign increment[COUNT_TRANSPORT_ERRORS]   = count_transport_errors;
  assign increment[COUNT_CC_ERRORS]          = count_cc_errors;
  assign increment[COUNT_UNMATCHED]          = count_unmatched;
  assign increment[COUNT_CRC_ERRORS]         = count_crc_errors;
  assign increment[COUNT_SECTION_DROPS]      = count_section_drops;
  assign increment[COUNT_RING_FULL_DROPS]    = count_ring_full_drops;
  assign increment[COUNT_AXI_ERRORS]         = count_axi_errors;
  assign increment[COUNT_RESERVED_DROPS]     = count_reserved_drops;
  assign increment[COUNT_BAD_COMMANDS]       = {3'd0, bad_count};
  assign increment[COUNT_SECTIONS_DELIVERED] = count_sections_delivered;
  assign increment[COUNT_RECORDS_WRITTEN]    = count_records_written;
  assign increment[COUNT_INSERT_FAILURES]    = count_insert_failures;
  assign increment[COUNT_LOCK_LOSSES]        = count_lock_losses;
  assign increment[COUNT_DUPLICATES]         = count_duplicates;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|increment[c]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[c]);
      end
    end

    assign counter[c] = value;
  end

  // ----------------------------------------------------------------------------
  // Status record
  // ----------------------------------------------------------------------------

  // Beat 0 carries tag, insert result, lock state and time, beat k the
  // counters 2k-2 and 2k-1, and beat 9 the duplicates counter alone.
  logic [2:0]  pair;
  logic [63:0] counter_pair;

  assign pair = 3'(beat - 4'd1);

  always_comb begin
    if (beat == STATUS_BEATS - 4'd1) begin
      counter_pair = {32'd0, counter[COUNT_DUPLICATES]};
    end else begin
      counter_pair = {counter[{pair, 1'b1}], counter[{pair, 1'b0}]};
    end
  end

  assign status_valid = (state == S_STATUS);
  assign status_first = (beat == 4'd0);
  assign status_last  = (beat == STATUS_BEATS - 4'd1);
  assign status_data  = status_first ? {time_count, 8'd0, lock_state, last_result, byte1}
                                     : counter_pair;

  assign status_desc.record_type = RECORD_STATUS;
  assign status_desc.port        = HOST_PORT;
  assign status_desc.index       = STATUS_INDEX;
  assign status_desc.length      = STATUS_LENGTH;
  assign status_desc.info        = '0;

  // Only the command flag and payload position of the packet decision are used.
  logic unused_info;
  assign unused_info = ^{pp_info.port, pp_info.index, pp_info.context_word, pp_info.deliver,
                         pp_info.discontinuity, pp_info.pusi, pp_info.has_pcr, pp_info.stamp};

endmodule
