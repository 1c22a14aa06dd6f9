// ==============================================================================
// pid_lookup.sv : hashed packet ID lookup and context loop
// ==============================================================================

module pid_lookup
  import tsd_pkg::*;
(
  input  logic             clk,
  // rst_n also disables the assertions at the end
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             scan_en,

  // Packet reader, stage C0
  input  logic             rd_valid,
  input  logic [31:0]      rd_word,
  input  logic             rd_first,
  input  logic             rd_last,
  input  logic [2:0]       rd_port,
  input  logic [31:0]      rd_stamp,
  input  logic             rd_command,

  // HASH0
  output logic             hash0_enable,
  output logic             hash0_write,
  output logic [7:0]       hash0_address,
  output logic [31:0]      hash0_data,
  input  logic [31:0]      hash0_q,

  // HASH1
  output logic             hash1_enable,
  output logic             hash1_write,
  output logic [7:0]       hash1_address,
  output logic [31:0]      hash1_data,
  input  logic [31:0]      hash1_q,

  // CTX0 port A
  output logic             ctx_a_enable,
  output logic             ctx_a_write,
  output logic [7:0]       ctx_a_address,
  output logic [31:0]      ctx_a_data,

  // CTX0 port B
  output logic             ctx_b_enable,
  output logic             ctx_b_write,
  output logic [7:0]       ctx_b_address,
  output logic [31:0]      ctx_b_data,
  input  logic [31:0]      ctx_b_q,

  // Packet stream, stage C7
  output logic             pp_valid,
  output logic [31:0]      pp_word,
  output logic [5:0]       pp_count,
  output logic             pp_first,
  output logic             pp_last,
  output packet_info_t     pp_info,

  // Early notice, stage C3
  output logic             next_valid,
  output logic [7:0]       next_index,
  output logic             next_hit,

  // Table commands
  input  logic             table_valid,
  input  logic [1:0]       table_op,
  input  logic [15:0]      table_key,
  input  logic [7:0]       table_index,
  input  logic [31:0]      table_data,
  output logic             table_done,
  output logic [7:0]       table_result,

  // Counters
  output count_increment_t count_cc_errors,
  output count_increment_t count_unmatched,
  output count_increment_t count_insert_failures,
  output count_increment_t count_duplicates,

  output logic             loop_idle,
  output logic             init_done
);

  localparam int STAGES = 7;

  typedef enum logic [3:0] {
    S_START,
    S_CLEAR,
    S_IDLE,
    S_LOOKUP,
    S_LOOKUP_WAIT,
    S_CHECK,
    S_MOVE_READ,
    S_MOVE_WAIT,
    S_MOVE_WRITE,
    S_DONE
  } state_t;

  state_t      state;
  logic [15:0] carry_key;
  logic [7:0]  carry_index;
  logic        insert_op;
  logic        bank;
  logic        undo;
  logic [5:0]  moves;
  logic [7:0]  result;
  logic        insert_failed;

  // ----------------------------------------------------------------------------
  // Delay line C1 to C7
  // ----------------------------------------------------------------------------

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_first;
  logic [STAGES:1] stage_last;
  logic [31:0]     stage_word [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      for (int s = 1; s <= STAGES; s++) begin
        stage_word[s] <= '0;
      end
    end else begin
      stage_valid   <= {stage_valid[STAGES-1:1], rd_valid};
      stage_first   <= {stage_first[STAGES-1:1], rd_first};
      stage_last    <= {stage_last[STAGES-1:1], rd_last};
      stage_word[1] <= rd_word;
      for (int s = 2; s <= STAGES; s++) begin
        stage_word[s] <= stage_word[s-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_count <= '0;
    end else if (stage_first[STAGES-1]) begin
      pp_count <= '0;
    end else begin
      pp_count <= pp_count + 6'd1;
    end
  end

  assign pp_valid  = stage_valid[STAGES];
  assign pp_first  = stage_first[STAGES];
  assign pp_last   = stage_last[STAGES];
  assign pp_word   = stage_word[STAGES];
  assign loop_idle = ~(rd_valid | (|stage_valid));

  // ----------------------------------------------------------------------------
  // Packet fields, C0
  // ----------------------------------------------------------------------------

  // Held for the whole packet, because the reader starts at most one header
  // every 47 cycles.
  logic [2:0]  packet_port;
  logic        packet_command;
  logic [31:0] packet_stamp;
  logic        packet_load;
  logic        packet_clk;

  assign packet_load = rd_first;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_load),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_port    <= '0;
      packet_command <= 1'b0;
      packet_stamp   <= '0;
    end else begin
      packet_port    <= rd_port;
      packet_command <= rd_command;
      packet_stamp   <= rd_stamp;
    end
  end

  // ----------------------------------------------------------------------------
  // Hash banks, C1 address and C3 compare
  // ----------------------------------------------------------------------------

  logic [15:0] address_key;
  logic [15:0] compare_key;
  logic        hit0;
  logic        hit1;
  logic [7:0]  found_index;
  logic        moving;
  logic        place0;
  logic        place1;
  logic        hash_write;
  logic [31:0] hash_entry;
  logic        evicted_valid;
  logic [15:0] evicted_key;
  logic [7:0]  evicted_index;

  assign address_key = stage_first[1] ? {packet_port, stage_word[1][20:8]} : carry_key;

  // Selected a cycle ahead to keep the C3 crossing short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_key <= '0;
    end else begin
      compare_key <= stage_first[2] ? {packet_port, stage_word[2][20:8]} : carry_key;
    end
  end

  assign hit0        = hash0_q[31] & (hash0_q[23:8] == compare_key);
  assign hit1        = hash1_q[31] & (hash1_q[23:8] == compare_key);
  assign found_index = hit0 ? hash0_q[7:0] : hash1_q[7:0];

  // Insert: replace, else empty h0, else empty h1. Remove: clear the hit.
  assign place0     = hit0 | (insert_op & ~hit1 & ~hash0_q[31]);
  assign place1     = hit1 | (insert_op & ~hit0 & hash0_q[31] & ~hash1_q[31]);
  assign moving     = (state == S_MOVE_READ) | (state == S_MOVE_WRITE);
  assign hash_write = (state == S_CLEAR) | (state == S_CHECK) | (state == S_MOVE_WRITE);
  assign hash_entry = {(state == S_MOVE_WRITE) | ((state == S_CHECK) & insert_op), 7'd0, carry_key, carry_index};

  assign evicted_valid = bank ? hash1_q[31] : hash0_q[31];
  assign evicted_key   = bank ? hash1_q[23:8] : hash0_q[23:8];
  assign evicted_index = bank ? hash1_q[7:0] : hash0_q[7:0];

  assign hash0_enable  = stage_first[1] | (state == S_CLEAR) | (state == S_LOOKUP)
                       | ((state == S_CHECK) & place0) | (moving & ~bank);
  assign hash1_enable  = stage_first[1] | (state == S_CLEAR) | (state == S_LOOKUP)
                       | ((state == S_CHECK) & place1) | (moving & bank);
  assign hash0_write   = hash_write;
  assign hash1_write   = hash_write;
  assign hash0_address = hash0(address_key);
  assign hash1_address = hash1(address_key);
  assign hash0_data    = hash_entry;
  assign hash1_data    = hash_entry;

  assign next_valid = stage_first[3];
  assign next_index = found_index;
  assign next_hit   = hit0 | hit1;

  // ----------------------------------------------------------------------------
  // Context read, C3
  // ----------------------------------------------------------------------------

  logic        write_enable;
  logic [7:0]  write_index;
  context_t    write_word;
  logic        collision;

  // A write of the same index in this cycle would collide in the macro, so the
  // read is dropped and C5 takes the written word two cycles later. Both banks
  // are compared beside the key compare to keep the C3 crossing short.
  assign collision = write_enable & (hit0 ? (hash0_q[7:0] == write_index) : (hash1_q[7:0] == write_index));

  assign ctx_b_enable  = stage_first[3] & ~collision;
  assign ctx_b_write   = 1'b0;
  assign ctx_b_address = found_index;
  assign ctx_b_data    = '0;

  // ----------------------------------------------------------------------------
  // Discontinuity indicator, C4
  // ----------------------------------------------------------------------------

  // The indicator is in the second word, one stage behind the header word, so
  // it is decoded here and registered for the check at C5.
  logic indicator5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      indicator5 <= 1'b0;
    end else begin
      indicator5 <= stage_word[4][5] & (stage_word[3][31:24] != 8'd0) & stage_word[3][23];
    end
  end

  // ----------------------------------------------------------------------------
  // Lookup result, C4 and C5
  // ----------------------------------------------------------------------------

  logic [7:0] index4;
  logic [7:0] index5;
  logic       hit4;
  logic       hit5;
  logic       from_oldest4;
  logic       from_oldest5;
  logic       from_older5;
  context_t   history1;
  context_t   history2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index4       <= '0;
      index5       <= '0;
      hit4         <= 1'b0;
      hit5         <= 1'b0;
      from_oldest4 <= 1'b0;
      from_oldest5 <= 1'b0;
      from_older5  <= 1'b0;
      history1     <= '0;
      history2     <= '0;
    end else begin
      index4       <= found_index;
      index5       <= index4;
      hit4         <= hit0 | hit1;
      hit5         <= hit4;
      from_oldest4 <= collision;
      from_oldest5 <= from_oldest4;
      from_older5  <= write_enable & (write_index == index4);
      history1     <= write_word;
      history2     <= history1;
    end
  end

  // ----------------------------------------------------------------------------
  // Forward, continuity check and update, C5
  // ----------------------------------------------------------------------------

  logic        from_newest5;
  context_t    context_read;
  context_t    context_next;
  logic        payload;
  logic [3:0]  packet_cc;
  logic        deliver;
  logic        checked;
  logic        repeated;
  logic        duplicate;
  logic        discontinuity;

  // Newest write first: the write now on port A, then the two before it.
  assign from_newest5 = write_enable & (write_index == index5);

  always_comb begin
    if (from_newest5) begin
      context_read = write_word;
    end else if (from_older5) begin
      context_read = history1;
    end else if (from_oldest5) begin
      context_read = history2;
    end else begin
      context_read = context_t'(ctx_b_q);
    end
  end

  // Header byte 3 in word 0
  assign payload   = stage_word[5][4];
  assign packet_cc = stage_word[5][3:0];

  // A duplicate keeps the counter and sets its bit, so a third packet with the
  // same counter is a break.
  assign deliver       = hit5 & context_read.valid & (context_read.mode != MODE_DROP) & ~packet_command;
  assign checked       = deliver & payload;
  assign repeated      = context_read.cc_seen & (packet_cc == context_read.cc);
  assign duplicate     = checked & repeated & ~context_read.duplicate;
  assign discontinuity = checked & context_read.cc_seen & (packet_cc != context_read.cc + 4'd1) & ~duplicate;

  always_comb begin
    context_next = context_read;
    if (duplicate) begin
      context_next.duplicate = 1'b1;
    end else if (checked) begin
      context_next.cc        = packet_cc;
      context_next.cc_seen   = 1'b1;
      context_next.duplicate = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Write-back, C6
  // ----------------------------------------------------------------------------

  logic context_command;

  assign context_command = (state == S_IDLE) & table_valid & (table_op == TABLE_CONTEXT_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_index  <= '0;
      write_word   <= '0;
    end else if (state == S_CLEAR) begin
      write_enable <= 1'b1;
      write_index  <= carry_key[7:0];
      write_word   <= '0;
    end else if (context_command) begin
      write_enable <= 1'b1;
      write_index  <= table_index;
      write_word   <= context_t'(table_data);
    end else begin
      write_enable <= stage_first[5] & checked;
      write_index  <= index5;
      write_word   <= context_next;
    end
  end

  assign ctx_a_enable  = write_enable;
  assign ctx_a_write   = 1'b1;
  assign ctx_a_address = write_index;
  assign ctx_a_data    = write_word;

  // ----------------------------------------------------------------------------
  // Packet decision, C6
  // ----------------------------------------------------------------------------

  logic       deliver6;
  logic       discontinuity6;
  logic       pusi;
  logic       adaptation;
  logic [7:0] field_length;
  logic       pcr_flag;
  logic [7:0] payload_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver6       <= 1'b0;
      discontinuity6 <= 1'b0;
    end else begin
      deliver6       <= deliver & ~duplicate;
      discontinuity6 <= discontinuity;
    end
  end

  // Header bytes 1 and 3 in word 0, bytes 4 and 5 in word 1
  assign pusi         = stage_word[6][22];
  assign adaptation   = stage_word[6][5];
  assign field_length = stage_word[5][31:24];
  assign pcr_flag     = stage_word[5][20];

  // Offset 188 stands for an adaptation field that leaves no payload byte.
  always_comb begin
    if (!adaptation) begin
      payload_offset = 8'd4;
    end else if (field_length > 8'd183) begin
      payload_offset = 8'd188;
    end else begin
      payload_offset = field_length + 8'd5;
    end
  end

  // Loaded at C6, one cycle after the last word of the packet before
  logic info_load;
  logic info_clk;

  assign info_load = stage_first[6];

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (info_load),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_info <= '0;
    end else begin
      pp_info.port           <= packet_port;
      pp_info.index          <= write_index;
      pp_info.context_word   <= write_word;
      pp_info.deliver        <= deliver6;
      pp_info.command        <= packet_command;
      pp_info.discontinuity  <= discontinuity6;
      pp_info.pusi           <= pusi;
      pp_info.has_payload    <= stage_word[6][4];
      pp_info.payload_offset <= payload_offset;
      pp_info.has_pcr        <= adaptation & (field_length >= 8'd7) & pcr_flag;
      pp_info.stamp          <= packet_stamp;
    end
  end

  // A jump under the indicator is a break but no error.
  logic cc_error;
  logic unmatched;
  logic duplicated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_error   <= 1'b0;
      unmatched  <= 1'b0;
      duplicated <= 1'b0;
    end else begin
      cc_error   <= stage_first[5] & discontinuity & ~indicator5;
      unmatched  <= stage_first[5] & ~packet_command & ~(hit5 & context_read.valid);
      duplicated <= stage_first[5] & duplicate;
    end
  end

  assign count_cc_errors       = {3'd0, cc_error};
  assign count_unmatched       = {3'd0, unmatched};
  assign count_insert_failures = {3'd0, insert_failed};
  assign count_duplicates      = {3'd0, duplicated};

  // ----------------------------------------------------------------------------
  // Table commands and initialization pass
  // ----------------------------------------------------------------------------

  // The clear pass walks the keys 0 to 255, whose two hashes each visit every
  // address once, so the hash address needs no clear input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_op     <= 1'b0;
      undo          <= 1'b0;
      insert_failed <= 1'b0;
      init_done     <= 1'b0;
    end else begin
      insert_failed <= 1'b0;
      if ((state == S_CLEAR) && (&carry_key[7:0])) begin
        init_done <= 1'b1;
      end
      if ((state == S_IDLE) && table_valid) begin
        insert_op <= (table_op == TABLE_INSERT);
      end
      if (state == S_CHECK) begin
        undo <= 1'b0;
      end
      if ((state == S_MOVE_WRITE) && undo && (moves == '0)) begin
        insert_failed <= 1'b1;
      end
      if ((state == S_MOVE_WRITE) && !undo && evicted_valid && (&moves)) begin
        undo <= 1'b1;
      end
    end
  end

  // State register
  logic state_load;
  logic state_clk;

  assign state_load = ((state != S_IDLE) | table_valid) & ((state != S_CLEAR) | (&carry_key[7:0]));

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_START;
    end else begin
      unique case (state)
        S_START: begin
          state <= S_CLEAR;
        end

        S_CLEAR: begin
          state <= S_IDLE;
        end

        S_IDLE: begin
          if (table_op == TABLE_CONTEXT_WRITE) begin
            state <= S_DONE;
          end else if ((table_op == TABLE_INSERT) && (table_index == STATUS_INDEX)) begin
            state <= S_DONE;
          end else begin
            state <= S_LOOKUP;
          end
        end

        S_LOOKUP: begin
          state <= S_LOOKUP_WAIT;
        end

        S_LOOKUP_WAIT: begin
          state <= S_CHECK;
        end

        // An insert that finds both slots taken relocates.
        S_CHECK: begin
          if (insert_op & ~hit0 & ~hit1 & hash0_q[31] & hash1_q[31]) begin
            state <= S_MOVE_READ;
          end else begin
            state <= S_DONE;
          end
        end

        S_MOVE_READ: begin
          state <= S_MOVE_WAIT;
        end

        S_MOVE_WAIT: begin
          state <= S_MOVE_WRITE;
        end

        S_MOVE_WRITE: begin
          if (undo) begin
            if (moves == '0) begin
              state <= S_DONE;
            end else begin
              state <= S_MOVE_READ;
            end
          end else if (!evicted_valid) begin
            state <= S_DONE;
          end else begin
            state <= S_MOVE_READ;
          end
        end

        S_DONE: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Carried key and index
  // The upper key byte is fed back in the clear pass, so that one gate serves
  // the whole key.
  logic carry_index_load;
  logic carry_index_clk;
  logic carry_key_load;
  logic carry_key_clk;

  assign carry_index_load = ((state == S_IDLE) & table_valid) | (state == S_MOVE_WRITE);
  assign carry_key_load   = carry_index_load | (state == S_CLEAR);

  clock_gate u_carry_index_gate (
    .clk         (clk),
    .enable      (carry_index_load),
    .test_enable (scan_en),
    .gated_clk   (carry_index_clk)
  );

  clock_gate u_carry_key_gate (
    .clk         (clk),
    .enable      (carry_key_load),
    .test_enable (scan_en),
    .gated_clk   (carry_key_clk)
  );

  always_ff @(posedge carry_key_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_key <= '0;
    end else if (state == S_CLEAR) begin
      carry_key <= {carry_key[15:8], carry_key[7:0] + 8'd1};
    end else if (state == S_MOVE_WRITE) begin
      carry_key <= evicted_key;
    end else begin
      carry_key <= table_key;
    end
  end

  always_ff @(posedge carry_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_index <= '0;
    end else if (state == S_MOVE_WRITE) begin
      carry_index <= evicted_index;
    end else begin
      carry_index <= table_index;
    end
  end

  // Move count and bank
  // One move: the carried entry takes its slot in the current bank and the
  // occupant is carried on. An undo step is the same move run in reverse order
  // of banks, so the slot follows from the carried key.
  logic move_load;
  logic move_clk;

  assign move_load = (state == S_CHECK)
                   | ((state == S_MOVE_WRITE) & (undo ? (moves != '0) : (evicted_valid & ~(&moves))));

  clock_gate u_move_gate (
    .clk         (clk),
    .enable      (move_load),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank  <= 1'b0;
      moves <= '0;
    end else if (state == S_CHECK) begin
      bank  <= 1'b0;
      moves <= '0;
    end else if (undo) begin
      moves <= moves - 6'd1;
      bank  <= ~bank;
    end else begin
      moves <= moves + 6'd1;
      bank  <= ~bank;
    end
  end

  // Command result
  // A remove returns the index it freed, or 255 when the key is absent.
  logic result_load;
  logic result_clk;

  assign result_load = ((state == S_IDLE) & table_valid & (table_op == TABLE_INSERT) & (table_index == STATUS_INDEX))
                     | (state == S_CHECK)
                     | ((state == S_MOVE_WRITE) & undo & (moves == '0));

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (state == S_IDLE) begin
      result <= INSERT_REFUSED;
    end else if (state == S_MOVE_WRITE) begin
      result <= INSERT_FAILED;
    end else if (insert_op) begin
      result <= (hit0 | hit1) ? INSERT_UPDATED : INSERT_ADDED;
    end else begin
      result <= (hit0 | hit1) ? found_index : STATUS_INDEX;
    end
  end

  assign table_done   = (state == S_DONE);
  assign table_result = result;

  // Entry bits 30:24 are always written as 0 and never read.
  logic unused_entry_bits;
  assign unused_entry_bits = ^{hash0_q[30:24], hash1_q[30:24]};

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // The packet fields above are held, not piped.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(rd_first && (|stage_first[5:1])));

  // Table commands never meet a header at the hash or CTX0 pins.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(stage_first[1] && (hash_write || (state == S_LOOKUP) || moving)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(stage_first[3] && (state == S_CHECK)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(stage_first[5] && context_command));

  // Headers are at least 47 cycles apart and table commands write CTX0 only
  // into an empty loop, so no header at C5 takes a forwarded word, a command
  // packet's included.
  a_no_forward : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(stage_first[5] && (from_newest5 || from_older5 || from_oldest5)));

  // The closest case: a duplicate whose original was the header just before.
  c_duplicate_back_to_back : cover property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage_first[5] && duplicate && $past(stage_first[5], 47) && ($past(index5, 47) == index5));

endmodule
