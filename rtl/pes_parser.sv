// ==============================================================================
// pes_parser.sv : packet, PCR, PES header and PES data records
// ==============================================================================

module pes_parser
  import tsd_pkg::*;
(
  input  logic         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,

  // Packet stream
  input  logic         pp_valid,
  input  logic [31:0]  pp_word,
  input  logic [5:0]   pp_count,
  input  logic         pp_first,
  input  logic         pp_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  packet_info_t pp_info,
  /* verilator lint_on UNUSEDSIGNAL */

  // Commands
  input  logic         discard_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   discard_index,
  /* verilator lint_on UNUSEDSIGNAL */

  // Records to the ring writer, one beat a cycle, never held
  output logic         pes_valid,
  output logic         pes_first,
  output logic         pes_last,
  output logic [63:0]  pes_data,
  output record_desc_t pes_desc,

  output logic         pes_idle
);

  localparam int FIFO_BITS = 3;
  localparam int FIFO_DEPTH = 1 << FIFO_BITS;

  // ----------------------------------------------------------------------------
  // Packet intake
  // ----------------------------------------------------------------------------

  logic       take;
  logic       take_pes;
  logic       take_data;
  logic [7:0] take_offset;
  logic [7:0] take_length;
  logic       take_pcr;
  logic       take_ticket;

  assign take_pes    = pp_info.context_word.mode == MODE_PES;
  assign take        = pp_valid && pp_first && pp_info.deliver
                       && (take_pes || pp_info.context_word.mode == MODE_PACKET);
  assign take_data   = !take_pes || (pp_info.has_payload && pp_info.payload_offset <= 8'd187);
  assign take_offset = take_pes ? pp_info.payload_offset : 8'd0;
  assign take_length = 8'd188 - take_offset;
  assign take_pcr    = take_pes && pp_info.has_pcr && pp_info.context_word.pcr_enable;
  assign take_ticket = take && (take_data || take_pcr);

  // Payload alignment: beat j of a record holds packet bytes offset + 8j to
  // offset + 8j + 7 and is complete at word first_beat_word + 2j.
  logic       in_active;
  logic       in_data;
  logic [1:0] in_phase;
  logic [5:0] in_first_word;
  logic [4:0] in_beats;
  logic [4:0] in_made;
  logic       in_ticket;
  logic       in_parity;
  logic       tail_pending;

  logic [31:0] word_older;
  logic [31:0] word_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_active <= 1'b0;
      in_parity <= 1'b0;
    end else begin
      if (take_ticket) begin
        in_active <= 1'b1;
        in_parity <= !in_parity;
      end else if (pp_valid && pp_last) begin
        in_active <= 1'b0;
      end
    end
  end

  // Intake fields
  logic in_load;
  logic in_clk;

  assign in_load = take_ticket;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data       <= take_data;
    in_phase      <= take_offset[1:0];
    in_first_word <= take_offset[7:2] + ((take_offset[1:0] == 2'd0) ? 6'd1 : 6'd2);
    in_beats      <= 5'((take_length + 8'd7) >> 3);
  end

  // Word window
  logic word_load;
  logic word_clk;

  assign word_load = pp_valid;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_older <= word_old;
    word_old   <= pp_word;
  end

  // ----------------------------------------------------------------------------
  // Beat extraction
  // ----------------------------------------------------------------------------

  logic        emit_word;
  logic        emit;
  logic        tail_odd;
  logic [2:0]  shift;
  logic [7:0]  window [12];
  logic [63:0] beat;

  assign emit_word     = pp_valid && in_active && in_data
                         && (pp_count >= in_first_word) && (pp_count[0] == in_first_word[0]);
  assign emit          = emit_word || tail_pending;

  // The tail beat is taken in the cycle after the last word, when words 45 and
  // 46 are still in the window and the next packet's word 0 is masked.
  assign tail_odd = in_first_word[0];

  always_comb begin
    if (tail_pending && !tail_odd) begin
      shift = {1'b1, in_phase};
    end else if (in_phase == 2'd0) begin
      shift = 3'd4;
    end else begin
      shift = {1'b0, in_phase};
    end
    for (int position = 0; position < 4; position++) begin
      window[position]     = word_older[31 - 8 * position -: 8];
      window[position + 4] = word_old[31 - 8 * position -: 8];
      window[position + 8] = tail_pending ? 8'd0 : pp_word[31 - 8 * position -: 8];
    end
    beat = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int position = 1; position < 8; position++) begin
        if (shift == 3'(position) && position + lane < 12) begin
          beat[8 * lane +: 8] = window[position + lane];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else begin
      tail_pending <= pp_valid && pp_last && in_active && in_data && ((in_made + 5'(emit_word)) != in_beats);
    end
  end

  // Beat counter
  logic made_load;
  logic made_clk;

  assign made_load = take_ticket || emit;

  clock_gate u_made_gate (
    .clk         (clk),
    .enable      (made_load),
    .test_enable (scan_en),
    .gated_clk   (made_clk)
  );

  always_ff @(posedge made_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_made <= '0;
    end else if (take_ticket) begin
      in_made <= '0;
    end else begin
      in_made <= in_made + 5'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // PES header fields and PCR, taken from the first beats of the packet
  // ----------------------------------------------------------------------------

  // These registers hold one packet. The sequencer uses them before the next
  // packet can reach its own first beats, at the earliest in its word 2.
  logic        start_code;
  logic [7:0]  stream_id;
  logic [15:0] header_length;
  logic [1:0]  flag_bits;
  logic [32:0] pts;
  logic [10:0] dts_high;
  logic [21:0] dts_low;
  logic [41:0] pcr;
  logic [31:0] pcr_stamp;
  logic        pcr_take;
  logic        fields_done;
  logic [2:0]  fields_parity;
  logic        pcr_parity;

  assign pcr_take    = pp_valid && in_active && (pp_count == 6'd2);
  assign fields_done = emit && ((in_made == 5'd2) || (in_made + 5'd1 == in_beats));

  always_ff @(posedge clk) begin
    if (emit && in_made == 5'd0) begin
      fields_parity[0] <= in_parity;
    end
    if (emit && in_made == 5'd1) begin
      fields_parity[1] <= in_parity;
    end
    if (emit && in_made == 5'd2) begin
      fields_parity[2] <= in_parity;
    end
  end

  // Header bank
  logic header_load;
  logic header_clk;

  assign header_load = emit && in_made == 5'd0;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    start_code    <= (beat[23:0] == 24'h010000);
    stream_id     <= beat[31:24];
    header_length <= {beat[39:32], beat[47:40]};
    flag_bits     <= beat[63:62];
  end

  // PTS bank
  logic pts_load;
  logic pts_clk;

  assign pts_load = emit && in_made == 5'd1;

  clock_gate u_pts_gate (
    .clk         (clk),
    .enable      (pts_load),
    .test_enable (scan_en),
    .gated_clk   (pts_clk)
  );

  always_ff @(posedge pts_clk) begin
    pts      <= {beat[11:9], beat[23:16], beat[31:25], beat[39:32], beat[47:41]};
    dts_high <= {beat[51:49], beat[63:56]};
  end

  // DTS bank
  logic dts_load;
  logic dts_clk;

  assign dts_load = emit && in_made == 5'd2;

  clock_gate u_dts_gate (
    .clk         (clk),
    .enable      (dts_load),
    .test_enable (scan_en),
    .gated_clk   (dts_clk)
  );

  always_ff @(posedge dts_clk) begin
    dts_low <= {beat[7:1], beat[15:8], beat[23:17]};
  end

  // PCR bank
  logic pcr_load;
  logic pcr_clk;

  assign pcr_load = pcr_take;

  clock_gate u_pcr_gate (
    .clk         (clk),
    .enable      (pcr_load),
    .test_enable (scan_en),
    .gated_clk   (pcr_clk)
  );

  always_ff @(posedge pcr_clk) begin
    pcr        <= {pp_word[8], pp_word[7:0],
                   word_old[15:8], word_old[7:0], pp_word[31:24], pp_word[23:16], pp_word[15]};
    pcr_stamp  <= pp_info.stamp;
    pcr_parity <= in_parity;
  end

  // ----------------------------------------------------------------------------
  // Packet tickets
  // ----------------------------------------------------------------------------

  logic       ticket_packet [2];
  logic       ticket_pcr    [2];
  logic       ticket_header [2];
  logic       ticket_data   [2];
  logic [7:0] ticket_length [2];
  logic [2:0] ticket_port   [2];
  logic [7:0] ticket_index  [2];
  logic       ticket_pusi   [2];
  logic       ticket_discontinuity [2];
  logic [1:0] ticket_scrambling    [2];
  logic       ticket_parity [2];
  logic       ticket_pcr_ready    [2];
  logic       ticket_fields_ready [2];
  logic       ticket_head;
  logic       ticket_tail;
  logic [1:0] ticket_count;
  logic       ticket_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticket_head  <= 1'b0;
      ticket_tail  <= 1'b0;
      ticket_count <= '0;
      in_ticket    <= 1'b0;
    end else begin
      ticket_tail  <= ticket_tail ^ take_ticket;
      ticket_head  <= ticket_head ^ ticket_pop;
      ticket_count <= ticket_count + 2'(take_ticket) - 2'(ticket_pop);
      if (take_ticket) begin
        in_ticket <= ticket_tail;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_ticket
    logic       ticket_load;
    logic       ticket_clk;
    logic       slot_packet;
    logic       slot_pcr;
    logic       slot_header;
    logic       slot_data;
    logic [7:0] slot_length;
    logic [2:0] slot_port;
    logic [7:0] slot_index;
    logic       slot_pusi;
    logic       slot_discontinuity;
    logic [1:0] slot_scrambling;
    logic       slot_parity;

    assign ticket_load = take_ticket && ticket_tail == 1'(slot);

    clock_gate u_ticket_gate (
      .clk         (clk),
      .enable      (ticket_load),
      .test_enable (scan_en),
      .gated_clk   (ticket_clk)
    );

    always_ff @(posedge ticket_clk) begin
      slot_packet        <= !take_pes;
      slot_pcr           <= take_pcr;
      slot_header        <= take_pes && take_data && pp_info.pusi && pp_info.context_word.header_enable
                            && pp_word[7:6] == 2'b00;
      slot_data          <= take_data;
      slot_length        <= take_length;
      slot_port          <= pp_info.port;
      slot_index         <= pp_info.index;
      slot_pusi          <= pp_info.pusi;
      slot_discontinuity <= pp_info.discontinuity;
      slot_parity        <= !in_parity;
    end

    // The scrambling control is held on the free clock through its enable,
    // as the metal-only change builds it from spare flip-flops.
    always_ff @(posedge clk) begin
      if (ticket_load) begin
        slot_scrambling <= pp_word[7:6];
      end
    end

    assign ticket_packet[slot]        = slot_packet;
    assign ticket_pcr[slot]           = slot_pcr;
    assign ticket_header[slot]        = slot_header;
    assign ticket_data[slot]          = slot_data;
    assign ticket_length[slot]        = slot_length;
    assign ticket_port[slot]          = slot_port;
    assign ticket_index[slot]         = slot_index;
    assign ticket_pusi[slot]          = slot_pusi;
    assign ticket_discontinuity[slot] = slot_discontinuity;
    assign ticket_scrambling[slot]    = slot_scrambling;
    assign ticket_parity[slot]        = slot_parity;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (take_ticket && ticket_tail == 1'(slot)) begin
        ticket_pcr_ready[slot]     <= 1'b0;
        ticket_fields_ready[slot]  <= 1'b0;
      end else if (in_ticket == 1'(slot)) begin
        if (pcr_take) begin
          ticket_pcr_ready[slot] <= 1'b1;
        end
        if (fields_done) begin
          ticket_fields_ready[slot] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Data beats
  // ----------------------------------------------------------------------------

  logic [63:0]        fifo_beat [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_head;
  logic [FIFO_BITS-1:0] fifo_tail;
  logic [FIFO_BITS:0]   fifo_count;
  logic                 fifo_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      fifo_tail <= fifo_tail + FIFO_BITS'(emit);
      fifo_head <= fifo_head + FIFO_BITS'(fifo_pop);
    end
  end

  // Fill count
  logic fifo_count_load;
  logic fifo_count_clk;

  assign fifo_count_load = emit || fifo_pop;

  clock_gate u_fifo_count_gate (
    .clk         (clk),
    .enable      (fifo_count_load),
    .test_enable (scan_en),
    .gated_clk   (fifo_count_clk)
  );

  always_ff @(posedge fifo_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + (FIFO_BITS+1)'(emit) - (FIFO_BITS+1)'(fifo_pop);
    end
  end

  // Beat entries
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [63:0] stored;

    assign entry_load = emit && fifo_tail == FIFO_BITS'(entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= beat;
    end

    assign fifo_beat[entry] = stored;
  end

  // ----------------------------------------------------------------------------
  // Record sequencer
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STEP_PCR,
    STEP_PCR_BEAT,
    STEP_HEADER,
    STEP_PTS,
    STEP_DTS,
    STEP_DATA,
    STEP_BEAT
  } step_t;

  step_t        step;
  logic [4:0]   data_left;
  logic         ticket_valid;
  logic [7:0]   length;
  logic         excluded;
  logic         pts_present;
  logic         dts_present;
  logic         truncated;
  logic [15:0]  length_field;
  logic         pts_kept;
  logic         dts_kept;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [63:0]  out_data;
  record_desc_t out_desc;

  assign ticket_valid = ticket_count != 2'd0;
  assign length       = ticket_length[ticket_head];

  always_comb begin
    case (stream_id)
      8'hBC, 8'hBE, 8'hBF, 8'hF0, 8'hF1, 8'hF2, 8'hF8, 8'hFF: excluded = 1'b1;
      default:                                              excluded = 1'b0;
    endcase
  end

  assign pts_present  = !excluded && flag_bits[1] && (length >= 8'd14);
  assign dts_present  = !excluded && (flag_bits == 2'b11) && (length >= 8'd19);
  assign length_field = (length >= 8'd6) ? header_length : 16'd0;
  assign truncated    = (length < 8'd6)
                        || (!excluded && ((length < 8'd8)
                                          || (flag_bits[1] && length < 8'd14)
                                          || (flag_bits == 2'b11 && length < 8'd19)));

  always_comb begin
    out_valid  = 1'b0;
    out_first  = 1'b0;
    out_last   = 1'b0;
    out_data   = 64'd0;
    out_desc   = '0;
    fifo_pop   = 1'b0;
    ticket_pop = 1'b0;
    out_desc.port  = ticket_port[ticket_head];
    out_desc.index = ticket_index[ticket_head];
    case (step)
      STEP_PCR: begin
        out_valid               = ticket_valid && ticket_pcr[ticket_head] && ticket_pcr_ready[ticket_head];
        out_first               = 1'b1;
        out_desc.record_type    = RECORD_PCR;
        out_desc.length         = 16'd8;
        out_desc.info           = pcr_stamp;
      end
      STEP_PCR_BEAT: begin
        out_valid = 1'b1;
        out_last  = 1'b1;
        out_data  = {22'd0, pcr};
      end
      STEP_HEADER: begin
        out_valid               = ticket_valid && ticket_header[ticket_head]
                                  && ticket_fields_ready[ticket_head] && start_code;
        out_first               = 1'b1;
        out_desc.record_type    = RECORD_PES_HEADER;
        out_desc.length         = 16'd16;
        out_desc.info           = {length_field, 5'd0, truncated, excluded ? 2'd0 : flag_bits, stream_id};
      end
      STEP_PTS: begin
        out_valid = 1'b1;
        out_data  = pts_kept ? {31'd0, pts} : 64'd0;
      end
      STEP_DTS: begin
        out_valid = 1'b1;
        out_last  = 1'b1;
        out_data  = dts_kept ? {31'd0, dts_high, dts_low} : 64'd0;
      end
      STEP_DATA: begin
        out_valid               = ticket_valid && ticket_data[ticket_head];
        out_first               = 1'b1;
        out_desc.record_type    = ticket_packet[ticket_head] ? RECORD_PACKET : RECORD_PES_DATA;
        out_desc.length         = {8'd0, length};
        out_desc.info           = {28'd0, ticket_packet[ticket_head] ? 2'b00 : ticket_scrambling[ticket_head],
                                   ticket_discontinuity[ticket_head],
                                   ticket_pusi[ticket_head] && !ticket_packet[ticket_head]};
        ticket_pop              = ticket_valid && !ticket_data[ticket_head];
      end
      STEP_BEAT: begin
        out_valid  = fifo_count != '0;
        out_last   = data_left == 5'd1;
        out_data   = fifo_beat[fifo_head];
        fifo_pop   = out_valid;
        ticket_pop = out_valid && out_last;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_PCR;
    end else begin
      case (step)
        STEP_PCR: begin
          if (out_valid) begin
            step <= STEP_PCR_BEAT;
          end else if (ticket_valid && !ticket_pcr[ticket_head]) begin
            step <= STEP_HEADER;
          end
        end
        STEP_PCR_BEAT: begin
          step <= STEP_HEADER;
        end
        STEP_HEADER: begin
          if (out_valid) begin
            step <= STEP_PTS;
          end else if (ticket_valid && (!ticket_header[ticket_head] || ticket_fields_ready[ticket_head])) begin
            step <= STEP_DATA;
          end
        end
        STEP_PTS: begin
          step <= STEP_DTS;
        end
        STEP_DTS: begin
          step <= STEP_DATA;
        end
        STEP_DATA: begin
          if (out_valid) begin
            step <= STEP_BEAT;
          end else if (ticket_pop) begin
            step <= STEP_PCR;
          end
        end
        STEP_BEAT: begin
          if (ticket_pop) begin
            step <= STEP_PCR;
          end
        end
        default: begin
          step <= STEP_PCR;
        end
      endcase
    end
  end

  // The next packet's first beat can replace stream_id and flag_bits one cycle
  // after the header slot, so the two presence bits are kept from the slot.
  always_ff @(posedge clk) begin
    if (step == STEP_HEADER) begin
      pts_kept <= pts_present;
      dts_kept <= dts_present;
    end
  end

  logic data_left_load;
  logic data_left_clk;

  assign data_left_load = (step == STEP_DATA) || fifo_pop;

  clock_gate u_data_left_gate (
    .clk         (clk),
    .enable      (data_left_load),
    .test_enable (scan_en),
    .gated_clk   (data_left_clk)
  );

  always_ff @(posedge data_left_clk) begin
    if (step == STEP_DATA) begin
      data_left <= 5'((length + 8'd7) >> 3);
    end else begin
      data_left <= data_left - 5'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  logic         pes_valid_q;
  logic         pes_first_q;
  logic         pes_last_q;
  logic [63:0]  pes_data_q;
  record_desc_t pes_desc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pes_valid_q <= 1'b0;
    end else begin
      pes_valid_q <= out_valid;
    end
  end

  logic out_load;
  logic out_clk;

  assign out_load = out_valid;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pes_first_q <= out_first;
    pes_last_q  <= out_last;
    pes_data_q  <= out_data;
    pes_desc_q  <= out_desc;
  end

  assign pes_valid = pes_valid_q;
  assign pes_first = pes_first_q;
  assign pes_last  = pes_last_q;
  assign pes_data  = pes_data_q;
  assign pes_desc  = pes_desc_q;
  assign pes_idle  = !in_active && !tail_pending && (ticket_count == 2'd0) && !pes_valid_q;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  logic head_parity;

  assign head_parity = ticket_parity[ticket_head];

  // The parser keeps no PES state across packets, so a discard, which a command
  // issues only while the parser is idle, has nothing to drop.
  a_discard_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(discard_valid) || (pes_idle));

  a_tickets : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(take_ticket) || (ticket_count != 2'd2 || ticket_pop));

  a_fifo : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(emit) || (fifo_count != (FIFO_BITS+1)'(FIFO_DEPTH) || fifo_pop));

  a_pcr_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(step == STEP_PCR && out_valid) || (pcr_parity == head_parity));

  a_header_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(step == STEP_HEADER && out_valid) || (fields_parity[0] == head_parity));

  a_pts_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(step == STEP_PTS && pts_kept) || (fields_parity[1] == head_parity));

  a_dts_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(step == STEP_DTS && dts_kept) || (fields_parity[2] == head_parity));

  a_beat_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pp_valid && !pp_first) || (pp_count == $past(pp_count) + 6'd1));

endmodule
