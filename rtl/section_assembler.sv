// ==============================================================================
// section_assembler.sv : section reassembly, CRC check and delivery
// ==============================================================================

module section_assembler
  import tsd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // packet stream
  input  logic         pp_valid,
  input  logic [31:0]  pp_word,
  input  logic [5:0]   pp_count,
  input  logic         pp_first,
  input  logic         pp_last,
  input  packet_info_t pp_info,

  // discards from control
  input  logic         discard_valid,
  input  logic [7:0]   discard_index,

  // section pages
  output logic         sec0_enable,
  output logic         sec0_write,
  output logic [8:0]   sec0_address,
  output logic [31:0]  sec0_data,
  input  logic [31:0]  sec0_q,
  output logic         sec1_enable,
  output logic         sec1_write,
  output logic [8:0]   sec1_address,
  output logic [31:0]  sec1_data,
  input  logic [31:0]  sec1_q,
  output logic         sec2_enable,
  output logic         sec2_write,
  output logic [8:0]   sec2_address,
  output logic [31:0]  sec2_data,
  input  logic [31:0]  sec2_q,
  output logic         sec3_enable,
  output logic         sec3_write,
  output logic [8:0]   sec3_address,
  output logic [31:0]  sec3_data,
  input  logic [31:0]  sec3_q,

  // filter match
  output logic         match_valid,
  input  logic         match_ready,
  output logic [63:0]  match_header,
  output logic [5:0]   match_first,
  output logic [5:0]   match_last,
  output logic [4:0]   match_tag,
  input  logic         result_valid,
  input  logic [4:0]   result_tag,
  input  logic         result_match,
  input  logic [5:0]   result_filter,

  // section records
  output logic         section_valid,
  input  logic         section_ready,
  output logic [63:0]  section_data,
  output logic         section_first,
  output logic         section_last,
  output record_desc_t section_desc,

  output logic         path_ready,
  output logic         sections_idle,
  output logic         init_done,
  output count_increment_t count_crc_errors,
  output count_increment_t count_section_drops
);

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int ENTRIES      = OPEN_SECTIONS;
  localparam int PAGES        = SECTION_PAGES;
  localparam int BEAT_DEPTH   = 2;

  // Sections loaded into the comparators and not yet taken by the delivery,
  // so the result queue never overflows.
  localparam int RESULT_DEPTH = FILTER_COMPARATORS + 2;
  localparam int RESULT_BITS  = $clog2(RESULT_DEPTH);

  localparam logic [12:0] PACKET_END       = 13'd188;
  localparam logic [11:0] LENGTH_FIELD_MIN = 12'd4;
  localparam logic [11:0] LENGTH_FIELD_MAX = 12'(SECTION_MAX - 3);

  // CRC registers that reach the initial value 0xFFFFFFFF after 0 to 3 zero
  // bytes, so a section starting in lane L is checked over the whole word with
  // its leading lanes cleared.
  localparam logic [31:0] CRC_SEED [4] = '{32'hFFFF_FFFF, 32'h9BF1_A90F, 32'h09B9_3859, 32'h8164_74C5};

  typedef struct packed {
    logic [7:0]  index;
    logic [12:0] count;
    logic [11:0] length_field;
    logic        skip;
    logic [23:0] assembly;
    logic [31:0] crc;
    logic [4:0]  first_page;
    logic [4:0]  page;
  } entry_t;

  typedef struct packed {
    logic [7:0] index;
    logic [2:0] port;
    logic [5:0] filter_first;
    logic [5:0] filter_last;
  } record_t;

  // ----------------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------------

  // The reader never pauses within a packet, so the words of one section
  // packet wait here while the input stage holds for a page. The next packet
  // is started before the last READ_LAG words of the previous one arrive,
  // so the buffer holds those words as well.
  localparam int READ_LAG   = 13;
  localparam int SKID_DEPTH = PACKET_WORDS + READ_LAG;

  typedef struct packed {
    logic [2:0] port;
    logic [7:0] index;
    logic       discontinuity;
    logic       pusi;
    logic       has_payload;
    logic [7:0] offset;
    logic [5:0] filter_first;
    logic [5:0] filter_last;
  } packet_head_t;

  logic         push;
  logic         pop;
  logic [5:0]   skid_write;
  logic [5:0]   skid_read;
  logic [5:0]   skid_fill;
  logic [5:0]   skid_fill_next;
  logic [5:0]   skid_incoming;
  logic [31:0]  skid_word [SKID_DEPTH];
  logic         skid_any;
  logic [31:0]  head_word;
  logic [5:0]   head_count;
  logic         head_first;
  packet_head_t head_queue [2];
  logic [1:0]   head_fill;
  logic         head_announced;
  logic         head_pop;
  logic         notice;
  logic [7:0]   next_index;
  logic         s0_advance;
  logic         s0_present;
  logic         s0_first;

  function automatic logic [5:0] skid_next(input logic [5:0] position);
    return (32'(position) == SKID_DEPTH - 1) ? '0 : position + 6'd1;
  endfunction

  assign push           = pp_valid && pp_info.deliver && (pp_info.context_word.mode == MODE_SECTION);
  assign skid_any       = (skid_fill != '0);
  assign head_first     = (head_count == '0);
  assign pop            = skid_any && s0_advance && (!head_first || head_announced);
  assign head_pop       = pop && head_first;
  assign skid_fill_next = skid_fill + 6'(push) - 6'(pop);
  assign skid_incoming  = (push && !pp_last) ? 6'(PACKET_WORDS - 1) - pp_count : '0;

  // The next packet is announced to the open-section table ahead of its
  // first word, but never in the cycle of a packet start, which clears the
  // selection.
  assign notice     = (head_fill != '0) && !head_announced && !(s0_present && s0_first);
  assign next_index = head_queue[0].index;

  always_comb begin
    head_word = '0;
    for (int w = 0; w < SKID_DEPTH; w++) begin
      head_word = head_word | (skid_word[w] & {32{skid_read == 6'(w)}});
    end
  end

  for (genvar w = 0; w < SKID_DEPTH; w++) begin : g_skid
    logic        skid_clk;
    logic [31:0] stored;

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (push && (skid_write == 6'(w))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= pp_word;
      end
    end

    assign skid_word[w] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write     <= '0;
      skid_read      <= '0;
      skid_fill      <= '0;
      head_count     <= '0;
      head_queue     <= '{default: '0};
      head_fill      <= '0;
      head_announced <= 1'b0;
    end else begin
      if (push) begin
        skid_write <= skid_next(skid_write);
      end
      if (pop) begin
        skid_read  <= skid_next(skid_read);
        head_count <= (32'(head_count) == PACKET_WORDS - 1) ? '0 : head_count + 6'd1;
      end
      skid_fill <= skid_fill_next;

      // packet heads, written with the first word
      if (head_pop) begin
        head_queue[0] <= head_queue[1];
      end
      if (push && pp_first) begin
        head_queue[1'(head_fill - 2'(head_pop))] <= '{
          port:          pp_info.port,
          index:         pp_info.index,
          discontinuity: pp_info.discontinuity,
          pusi:          pp_info.pusi,
          has_payload:   pp_info.has_payload,
          offset:        pp_info.payload_offset,
          filter_first:  pp_info.context_word.filter_first,
          filter_last:   pp_info.context_word.filter_last
        };
      end
      head_fill <= head_fill + 2'(push && pp_first) - 2'(head_pop);
      if (head_pop) begin
        head_announced <= 1'b0;
      end else if (notice) begin
        head_announced <= 1'b1;
      end
    end
  end

  // buffer bounds and packet framing
  always_ff @(posedge clk) begin
    if (push) begin
      assert ((32'(skid_fill) < SKID_DEPTH) || pop)
        else $error("skid buffer overflow");
      assert (pp_first == (pp_count == '0))
        else $error("section packet out of frame");
    end
  end

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------

  logic        s0_valid;
  logic [31:0] s0_word;
  logic [5:0]  s0_count;
  logic        s0_last;
  logic [2:0]  s0_port;
  logic [7:0]  s0_index;
  logic        s0_discontinuity;
  logic        s0_pusi;
  logic        s0_has_payload;
  logic [7:0]  s0_offset;
  logic [5:0]  s0_filter_first;
  logic [5:0]  s0_filter_last;
  logic [3:0]  s0_pointer_limit;
  logic [3:0]  s0_pointer_start;
  logic [8:0]  s0_pointer_target;

  // pointer field decoded one word ahead, with the offset of the packet in the stage
  logic [1:0] head_pointer_lane;
  logic [7:0] head_pointer_value;
  logic [3:0] head_pointer_limit;
  logic [3:0] head_pointer_start;

  assign head_pointer_lane  = s0_offset[1:0];
  assign head_pointer_value = head_word[31 - 8*head_pointer_lane -: 8];

  always_comb begin
    logic [1:0] distance;
    for (int l = 0; l < 4; l++) begin
      distance              = 2'(l) - head_pointer_lane;
      head_pointer_limit[l] = (2'(l) > head_pointer_lane) && (8'(distance) <= head_pointer_value);
      head_pointer_start[l] = (2'(l) > head_pointer_lane) && (8'(distance) == head_pointer_value + 8'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_present        <= 1'b0;
      s0_word           <= '0;
      s0_count          <= '0;
      s0_first          <= 1'b0;
      s0_last           <= 1'b0;
      s0_pointer_limit  <= '0;
      s0_pointer_start  <= '0;
      s0_pointer_target <= '0;
    end else if (s0_advance) begin
      s0_present <= pop;
      if (pop) begin
        s0_word           <= head_word;
        s0_count          <= head_count;
        s0_first          <= head_first;
        s0_last           <= (32'(head_count) == PACKET_WORDS - 1);
        s0_pointer_limit  <= head_pointer_limit;
        s0_pointer_start  <= head_pointer_start;
        s0_pointer_target <= 9'(s0_offset) + 9'(head_pointer_value) + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_port          <= '0;
      s0_index         <= '0;
      s0_discontinuity <= 1'b0;
      s0_pusi          <= 1'b0;
      s0_has_payload   <= 1'b0;
      s0_offset        <= '0;
      s0_filter_first  <= '0;
      s0_filter_last   <= '0;
    end else if (head_pop) begin
      s0_port          <= head_queue[0].port;
      s0_index         <= head_queue[0].index;
      s0_discontinuity <= head_queue[0].discontinuity;
      s0_pusi          <= head_queue[0].pusi;
      s0_has_payload   <= head_queue[0].has_payload;
      s0_offset        <= head_queue[0].offset;
      s0_filter_first  <= head_queue[0].filter_first;
      s0_filter_last   <= head_queue[0].filter_last;
    end
  end

  logic packet_start;
  logic parse_word;

  assign packet_start = s0_valid && s0_first;
  assign parse_word   = s0_valid && !s0_first;

  // ----------------------------------------------------------------------------
  // State declarations
  // ----------------------------------------------------------------------------

  // working section
  logic        a_open;
  logic        a_skip;
  logic        a_known;
  logic [11:0] a_length_field;
  logic [12:0] a_end;
  logic [8:0]  a_length_position;
  logic [8:0]  a_nibble_position;
  logic        a_nibble_valid;
  logic [3:0]  a_nibble;
  logic [10:0] a_word;
  logic [1:0]  a_pending;
  logic [23:0] a_assembly;
  logic [31:0] a_crc;
  logic [4:0]  a_first_page;
  logic [4:0]  a_page;

  // packet positions
  logic [8:0]  from_position;
  logic        pointer_live;
  logic [5:0]  pointer_word_index;
  logic        start_valid;
  logic [8:0]  start_position;
  logic        starts_stopped;
  logic [8:0]  continue_limit;
  logic        a_new_section;

  // open-section table
  logic [ENTRIES-1:0] e_valid;
  entry_t             entry [ENTRIES];
  logic [ENTRIES-1:0] e_paged;

  // older(i, j) for i < j
  logic [ENTRIES*(ENTRIES-1)/2-1:0] e_older;

  // pages
  logic [PAGES-1:0] page_used;
  logic [PAGES-1:0] page_complete;
  logic [4:0]       page_owner [PAGES];
  logic [4:0]       page_link  [PAGES];

  // ----------------------------------------------------------------------------
  // Entry age
  // ----------------------------------------------------------------------------

  function automatic int pair(input int i, input int j);
    return i * ENTRIES - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  function automatic logic older(input int i, input int j, input logic [ENTRIES*(ENTRIES-1)/2-1:0] matrix);
    if (i < j) begin
      return matrix[pair(i, j)];
    end
    return !matrix[pair(j, i)];
  endfunction

  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] mask, input logic [ENTRIES*(ENTRIES-1)/2-1:0] matrix);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = mask[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if ((j != i) && mask[j] && !older(i, j, matrix)) begin
          result[i] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest16(input logic [ENTRIES-1:0] mask);
    return mask & (~mask + 1'b1);
  endfunction

  function automatic logic [4:0] first_page_of(input logic [ENTRIES-1:0] onehot, input entry_t table_entry [ENTRIES]);
    logic [4:0] result;
    result = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      result = result | (table_entry[e].first_page & {5{onehot[e]}});
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Lane classification
  // ----------------------------------------------------------------------------

  logic [7:0] lane_byte [4];
  logic [7:0] lane_position [4];
  logic       pointer_word;
  logic [3:0] limit_ok;
  logic [3:0] start_here;
  logic [3:0] a_lane;
  logic       a_any;
  logic [1:0] a_low;
  logic [2:0] a_bytes;
  logic       a_ends;
  logic       start_any;
  logic [1:0] start_lane;
  logic [7:0] table_id;
  logic       stuffing;

  assign pointer_word  = pointer_live && (s0_count == pointer_word_index);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_byte[l]     = s0_word[31 - 8*l -: 8];
      lane_position[l] = {s0_count, 2'(l)};
    end
    for (int l = 0; l < 4; l++) begin
      if (pointer_word) begin
        limit_ok[l]   = s0_pointer_limit[l];
        start_here[l] = s0_pointer_start[l];
      end else begin
        limit_ok[l]   = a_new_section || ({1'b0, lane_position[l]} < continue_limit);
        start_here[l] = start_valid && ({1'b0, lane_position[l]} == start_position);
      end
      start_here[l] = start_here[l] && !starts_stopped;
      a_lane[l]     = parse_word && a_open && limit_ok[l] &&
                      ({1'b0, lane_position[l]} >= from_position) &&
                      (!a_known || ({5'd0, lane_position[l]} <= a_end));
    end
  end

  always_comb begin
    a_low   = '0;
    a_bytes = '0;
    for (int l = 3; l >= 0; l--) begin
      if (a_lane[l]) begin
        a_low = 2'(l);
      end
    end
    for (int l = 0; l < 4; l++) begin
      a_bytes = a_bytes + 3'(a_lane[l]);
    end
    start_lane = '0;
    for (int l = 0; l < 4; l++) begin
      if (start_here[l]) begin
        start_lane = 2'(l);
      end
    end
  end

  assign a_any     = (a_lane != '0);
  assign a_ends    = a_known && (a_end[12:2] == {5'd0, s0_count}) && a_lane[a_end[1:0]];
  assign start_any = parse_word && (start_here != '0);
  assign table_id  = lane_byte[start_lane];
  assign stuffing  = (table_id == 8'hFF);

  // ----------------------------------------------------------------------------
  // Length fields
  // ----------------------------------------------------------------------------

  // working section: byte 2 of its header in this word
  logic        a_length_here;
  logic [1:0]  a_length_lane;
  logic [3:0]  a_nibble_now;
  logic [11:0] a_field;
  logic        a_short;
  logic        a_oversize;
  logic        a_nibble_here;

  assign a_length_lane = a_length_position[1:0];
  assign a_length_here = !a_known && (a_length_position[8:2] == {1'b0, s0_count}) && a_lane[a_length_lane];
  assign a_nibble_here = !a_nibble_valid && (a_nibble_position[8:2] == {1'b0, s0_count}) && a_lane[a_nibble_position[1:0]];
  assign a_nibble_now  = a_nibble_valid ? a_nibble : lane_byte[a_length_lane - 2'd1][3:0];
  assign a_field       = {a_nibble_now, lane_byte[a_length_lane]};
  assign a_short       = a_length_here && (a_field < LENGTH_FIELD_MIN);
  assign a_oversize    = a_length_here && (a_field > LENGTH_FIELD_MAX);

  // new section: byte 2 in this word when it starts in lane 0 or 1
  logic        start_go;
  logic        n_known;
  logic [11:0] n_field;
  logic        n_short;
  logic        n_oversize;
  logic [7:0]  start_at;

  assign start_go   = start_any && !stuffing && !a_short;
  assign start_at   = lane_position[start_lane];
  assign n_known    = (start_lane <= 2'd1);
  assign n_field    = {lane_byte[start_lane + 2'd1][3:0], lane_byte[start_lane + 2'd2]};
  assign n_short    = start_go && n_known && (n_field < LENGTH_FIELD_MIN);
  assign n_oversize = start_go && n_known && (n_field > LENGTH_FIELD_MAX);

  logic drop_old;

  // A start while the working section is incomplete discards it.
  assign drop_old = start_go && a_open && !a_ends;

  // ----------------------------------------------------------------------------
  // Segment data and CRC
  // ----------------------------------------------------------------------------

  logic [31:0] a_data;
  logic [31:0] n_data;
  logic [31:0] a_crc_out;
  logic [31:0] n_crc_out;

  always_comb begin
    a_data = s0_word << (8 * a_low);
    case (a_bytes)
      3'd1:    a_data = a_data & 32'hFF00_0000;
      3'd2:    a_data = a_data & 32'hFFFF_0000;
      3'd3:    a_data = a_data & 32'hFFFF_FF00;
      default: a_data = a_data;
    endcase
    n_data = s0_word & (32'hFFFF_FFFF >> (8 * start_lane));
  end

  crc32_word u_crc_continue (
    .crc_in  (a_crc),
    .data    (a_data),
    .size    (2'(a_bytes - 3'd1)),
    .crc_out (a_crc_out)
  );

  crc32_word u_crc_start (
    .crc_in  (CRC_SEED[start_lane]),
    .data    (n_data),
    .size    (2'd3),
    .crc_out (n_crc_out)
  );

  // ----------------------------------------------------------------------------
  // Word assembly and page writes
  // ----------------------------------------------------------------------------

  logic [63:0] merged;
  logic [3:0]  total;
  logic        full;
  logic [31:0] rest;
  logic [5:0]  tail_word;
  logic        a_writes;
  logic        x_request;
  logic        y_request;
  logic        n_request;
  logic        need_page;
  logic        need_first;
  logic        free_any;
  logic [4:0]  free_page;
  logic [ENTRIES-1:0] page_victim;
  logic        victim_any;
  logic        page_evict;
  logic        lost;
  logic        a_lost;
  logic        n_lost;
  logic [4:0]  new_page;
  logic [4:0]  x_page;
  logic [4:0]  y_page;
  logic        x_write;
  logic        y_write;

  assign merged    = {a_assembly, 40'd0} | ({a_data, 32'd0} >> (8 * a_pending));
  assign total     = 4'(a_pending) + 4'(a_bytes);
  assign full      = (total >= 4'd4);
  assign rest      = full ? merged[31:0] : merged[63:32];
  assign tail_word = a_word[5:0] + 6'(full);

  // The working section stores only while it is kept: not skipped, not
  // replaced by a new start and with a valid length field.
  assign a_writes  = a_any && !a_skip && !drop_old && !a_short && !a_oversize;
  assign x_request = a_writes && full;
  assign y_request = a_writes && a_ends && (total[1:0] != 2'd0);
  assign n_request = start_go && (start_lane == 2'd0) && !n_short && !n_oversize;

  // Two writes in a cycle are consecutive words of one section, so they are
  // always in different banks.
  assign need_page  = (x_request && (a_word[5:0] == 6'd0)) || (y_request && (tail_word == 6'd0)) || n_request;
  assign need_first = n_request || (x_request && (a_word == 11'd0));

  always_comb begin
    free_any  = 1'b0;
    free_page = '0;
    for (int p = PAGES - 1; p >= 0; p--) begin
      if (!page_used[p]) begin
        free_any  = 1'b1;
        free_page = 5'(p);
      end
    end
  end

  assign page_victim = oldest(e_valid & e_paged, e_older);
  assign victim_any  = (page_victim != '0);
  assign page_evict  = need_page && !free_any && victim_any;
  assign lost        = need_page && !free_any && !victim_any;
  assign a_lost      = lost && !n_request;
  assign n_lost      = lost && n_request;
  assign new_page    = free_any ? free_page : first_page_of(page_victim, entry);
  assign x_page      = (a_word[5:0] == 6'd0) ? new_page : a_page;
  assign y_page      = (tail_word == 6'd0) ? new_page : x_page;
  assign x_write     = (x_request || n_request) && !lost;
  assign y_write     = y_request && !lost;

  // ----------------------------------------------------------------------------
  // Completion
  // ----------------------------------------------------------------------------

  logic       completes;
  logic [4:0] complete_tag;

  assign completes    = a_ends && a_writes && !lost;
  assign complete_tag = (x_request && need_first) ? new_page : a_first_page;

  // ----------------------------------------------------------------------------
  // Load of the open section at packet start
  // ----------------------------------------------------------------------------

  logic [ENTRIES-1:0] load_select;
  logic [7:0]         load_index;
  logic               writeback;
  logic [7:0]         writeback_index;
  logic               chain;
  logic [ENTRIES-1:0] writeback_free;
  logic [ENTRIES-1:0] writeback_victim;
  logic [ENTRIES-1:0] writeback_target;
  logic               writeback_evict;
  logic [ENTRIES-1:0] load_live;
  logic               load_hit;
  logic               discontinuity_drop;
  entry_t             loaded;
  entry_t             working;

  assign working = '{
    index:        writeback_index,
    count:        {a_word, a_pending},
    length_field: a_length_field,
    skip:         a_skip,
    assembly:     a_assembly,
    crc:          a_crc,
    first_page:   a_first_page,
    page:         a_page
  };

  // The entry written back in this cycle is the one loaded when the next
  // packet has the same index, so it bypasses the table.
  assign chain            = writeback && packet_start && (writeback_index == load_index);
  assign writeback_free   = ~e_valid;
  assign writeback_victim = oldest(e_valid, e_older);
  assign writeback_evict  = writeback && (writeback_free == '0);
  assign writeback_target = (writeback_free == '0) ? writeback_victim : lowest16(writeback_free);
  assign load_live        = load_select & ~(writeback_evict ? writeback_victim : '0);
  assign load_hit         = packet_start && (chain || (load_live != '0));
  assign discontinuity_drop = load_hit && s0_discontinuity;

  always_comb begin
    loaded = chain ? working : '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (load_live[e]) begin
        loaded = loaded | entry[e];
      end
    end
  end

  // positions of the loaded section in this packet
  logic [8:0]  start_from;
  logic        loaded_known;
  logic [12:0] loaded_end;

  assign start_from   = s0_has_payload ? (9'(s0_offset) + 9'(s0_pusi)) : 9'h1FF;
  assign loaded_known = (loaded.count > 13'd2);
  assign loaded_end   = 13'(start_from) + 13'(loaded.length_field) + 13'd2 - loaded.count;

  // ----------------------------------------------------------------------------
  // Working section
  // ----------------------------------------------------------------------------

  logic        n_open;
  logic [12:0] n_end;
  logic [12:0] a_end_found;

  assign n_end       = 13'(start_at) + 13'd2 + 13'(n_field);
  assign a_end_found = 13'(a_length_position) + 13'(a_field);
  assign n_open      = !n_short;

  // register loads
  logic a_section_load;
  logic a_length_load;
  logic a_nibble_load;
  logic a_position_load;
  logic a_page_load;
  logic a_first_page_load;
  logic a_section_clk;
  logic a_length_clk;
  logic a_nibble_clk;
  logic a_position_clk;
  logic a_page_clk;
  logic a_first_page_clk;

  assign a_section_load    = packet_start || start_go || a_any;
  assign a_length_load     = packet_start || start_go || (a_any && a_length_here);
  assign a_nibble_load     = packet_start || start_go || (a_any && a_nibble_here);
  assign a_position_load   = packet_start || start_go;
  assign a_page_load       = packet_start || start_go || (a_any && need_page && !lost);
  assign a_first_page_load = packet_start || start_go || (a_any && need_first && !lost);

  clock_gate u_a_section_gate (
    .clk         (clk),
    .enable      (a_section_load),
    .test_enable (scan_en),
    .gated_clk   (a_section_clk)
  );

  clock_gate u_a_length_gate (
    .clk         (clk),
    .enable      (a_length_load),
    .test_enable (scan_en),
    .gated_clk   (a_length_clk)
  );

  clock_gate u_a_nibble_gate (
    .clk         (clk),
    .enable      (a_nibble_load),
    .test_enable (scan_en),
    .gated_clk   (a_nibble_clk)
  );

  clock_gate u_a_position_gate (
    .clk         (clk),
    .enable      (a_position_load),
    .test_enable (scan_en),
    .gated_clk   (a_position_clk)
  );

  clock_gate u_a_page_gate (
    .clk         (clk),
    .enable      (a_page_load),
    .test_enable (scan_en),
    .gated_clk   (a_page_clk)
  );

  clock_gate u_a_first_page_gate (
    .clk         (clk),
    .enable      (a_first_page_load),
    .test_enable (scan_en),
    .gated_clk   (a_first_page_clk)
  );

  // section state and CRC
  always_ff @(posedge a_section_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_open     <= 1'b0;
      a_skip     <= 1'b0;
      a_known    <= 1'b0;
      a_word     <= '0;
      a_pending  <= '0;
      a_assembly <= '0;
      a_crc      <= '0;
    end else if (packet_start) begin
      a_open     <= load_hit && !s0_discontinuity;
      a_skip     <= loaded.skip;
      a_known    <= loaded_known;
      a_word     <= loaded.count[12:2];
      a_pending  <= loaded.count[1:0];
      a_assembly <= loaded.assembly;
      a_crc      <= loaded.crc;
    end else if (start_go) begin
      a_open     <= n_open;
      a_skip     <= n_oversize || n_lost;
      a_known    <= n_known;
      a_word     <= (start_lane == 2'd0) ? 11'd1 : 11'd0;
      a_pending  <= 2'd0 - start_lane;
      a_assembly <= (start_lane == 2'd0) ? 24'd0 : 24'((n_data << (8 * start_lane)) >> 8);
      a_crc      <= n_crc_out;
    end else begin
      a_open     <= !a_ends && !a_short;
      a_skip     <= a_skip || a_oversize || a_lost;
      a_known    <= a_known || a_length_here;
      a_word     <= a_word + 11'(full);
      a_pending  <= total[1:0];
      a_assembly <= rest[31:8];
      a_crc      <= a_crc_out;
    end
  end

  // length field and end
  always_ff @(posedge a_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_length_field <= '0;
      a_end          <= '0;
    end else if (packet_start) begin
      a_length_field <= loaded.length_field;
      a_end          <= loaded_end;
    end else if (start_go) begin
      a_length_field <= n_field;
      a_end          <= n_end;
    end else begin
      a_length_field <= a_field;
      a_end          <= a_end_found;
    end
  end

  // high nibble of the length field
  always_ff @(posedge a_nibble_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_nibble_valid <= 1'b0;
      a_nibble       <= '0;
    end else if (packet_start) begin
      a_nibble_valid <= (loaded.count > 13'd1);
      a_nibble       <= loaded.assembly[11:8];
    end else if (start_go) begin
      a_nibble_valid <= (start_lane <= 2'd2);
      a_nibble       <= lane_byte[start_lane + 2'd1][3:0];
    end else begin
      a_nibble_valid <= 1'b1;
      a_nibble       <= lane_byte[a_nibble_position[1:0]][3:0];
    end
  end

  // length field positions
  always_ff @(posedge a_position_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_length_position <= '0;
      a_nibble_position <= '0;
    end else if (packet_start) begin
      a_length_position <= start_from + 9'd2 - 9'(loaded.count);
      a_nibble_position <= start_from + 9'd1 - 9'(loaded.count);
    end else begin
      a_length_position <= 9'(start_at) + 9'd2;
      a_nibble_position <= 9'(start_at) + 9'd1;
    end
  end

  // current page
  always_ff @(posedge a_page_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_page <= '0;
    end else if (packet_start) begin
      a_page <= loaded.page;
    end else begin
      a_page <= new_page;
    end
  end

  // first page
  always_ff @(posedge a_first_page_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_first_page <= '0;
    end else if (packet_start) begin
      a_first_page <= loaded.first_page;
    end else begin
      a_first_page <= new_page;
    end
  end

  // ----------------------------------------------------------------------------
  // Packet positions
  // ----------------------------------------------------------------------------

  logic [8:0] pointer_target;

  assign pointer_target = s0_pointer_target;

  // register loads
  logic packet_load;
  logic pointer_load;
  logic start_position_load;
  logic packet_clk;
  logic pointer_clk;
  logic start_position_clk;

  assign packet_load         = packet_start;
  assign pointer_load        = packet_start || (parse_word && pointer_word);
  assign start_position_load = parse_word && ((pointer_word && !start_any) || (start_go && n_known) ||
                                              (a_length_here && !a_short && a_new_section));

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_load),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  clock_gate u_start_position_gate (
    .clk         (clk),
    .enable      (start_position_load),
    .test_enable (scan_en),
    .gated_clk   (start_position_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      from_position      <= '0;
      pointer_word_index <= '0;
    end else begin
      from_position      <= start_from;
      pointer_word_index <= s0_offset[7:2];
    end
  end

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_live   <= 1'b0;
      continue_limit <= '0;
    end else if (packet_start) begin
      pointer_live   <= s0_pusi && s0_has_payload;
      continue_limit <= 9'h1FF;
    end else begin
      pointer_live   <= 1'b0;
      continue_limit <= pointer_target;
    end
  end

  // Same priority as for start_valid below, where the last write wins.
  always_ff @(posedge start_position_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_position <= '0;
    end else if (a_length_here && !a_short && a_new_section) begin
      start_position <= 9'(a_end_found) + 9'd1;
    end else if (start_go && n_known) begin
      start_position <= 9'(n_end) + 9'd1;
    end else begin
      start_position <= pointer_target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid    <= 1'b0;
      starts_stopped <= 1'b0;
    end else if (packet_start) begin
      start_valid    <= 1'b0;
      starts_stopped <= !s0_pusi;
    end else if (parse_word) begin
      if (pointer_word && !start_any) begin
        start_valid    <= (pointer_target < 9'(PACKET_END));
      end
      if (start_any && stuffing) begin
        starts_stopped <= 1'b1;
      end
      if (a_short || n_short) begin
        starts_stopped <= 1'b1;
      end
      if (start_any) begin
        start_valid <= 1'b0;
      end
      if (start_go && n_known) begin
        start_valid    <= (n_end < (PACKET_END - 13'd1));
      end
      if (a_length_here && !a_short && a_new_section) begin
        start_valid    <= (a_end_found < (PACKET_END - 13'd1));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_new_section <= 1'b0;
    end else if (packet_start) begin
      a_new_section <= 1'b0;
    end else if (start_go) begin
      a_new_section <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Open-section table
  // ----------------------------------------------------------------------------

  logic               discard_pending;
  logic [7:0]         discard_pending_index;
  logic               discard_now;
  logic [ENTRIES-1:0] discard_hit;
  logic [ENTRIES-1:0] notice_hit;
  logic [7:0]         notice_index;
  logic               writeback_write;

  assign discard_now     = discard_pending && !s0_present && !skid_any && !writeback;
  assign writeback_write = writeback && !chain;
  assign notice_index    = notice ? next_index : load_index;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      discard_hit[e] = e_valid[e] && (entry[e].index == discard_pending_index);
      notice_hit[e]  = e_valid[e] && (entry[e].index == next_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback       <= 1'b0;
      writeback_index <= '0;
    end else begin
      writeback       <= parse_word && s0_last && (start_go ? n_open : (a_open && !(a_any && (a_ends || a_short))));
      writeback_index <= s0_index;
    end
  end

  // register loads
  logic discard_load;
  logic notice_load;
  logic older_load;
  logic discard_clk;
  logic notice_clk;
  logic older_clk;

  assign discard_load = discard_valid;
  assign notice_load  = notice;
  assign older_load   = writeback_write;

  clock_gate u_discard_gate (
    .clk         (clk),
    .enable      (discard_load),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (notice_load),
    .test_enable (scan_en),
    .gated_clk   (notice_clk)
  );

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_load),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid         <= '0;
      discard_pending <= 1'b0;
      load_select     <= '0;
    end else begin
      if (discard_valid) begin
        discard_pending <= 1'b1;
      end else if (discard_now) begin
        discard_pending <= 1'b0;
      end

      if (packet_start) begin
        load_select <= '0;
      end else begin
        load_select <= ((notice ? notice_hit : load_select) & ~(page_evict ? page_victim : '0) &
                        ~(discard_now ? discard_hit : '0) & ~(writeback_evict ? writeback_victim : '0)) |
                       ((writeback_write && (writeback_index == notice_index)) ? writeback_target : '0);
      end

      e_valid <= (e_valid & ~(page_evict ? page_victim : '0) & ~(discard_now ? discard_hit : '0) &
                  ~(writeback_evict ? writeback_victim : '0) & ~(packet_start ? load_live : '0)) |
                 (writeback_write ? writeback_target : '0);
    end
  end

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_pending_index <= '0;
    end else begin
      discard_pending_index <= discard_index;
    end
  end

  // early notice of the next packet
  always_ff @(posedge notice_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index <= '0;
    end else begin
      load_index <= next_index;
    end
  end

  always_ff @(posedge older_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_older <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (writeback_target[i]) begin
            e_older[pair(i, j)] <= 1'b0;
          end
          if (writeback_target[j]) begin
            e_older[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // The paged flag is written with its entry.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic   entry_clk;
    entry_t stored;
    logic   paged;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (writeback_write && writeback_target[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
        paged  <= 1'b0;
      end else begin
        stored <= working;
        paged  <= !a_skip && (a_word != 11'd0);
      end
    end

    assign entry[e]   = stored;
    assign e_paged[e] = paged;
  end

  // ----------------------------------------------------------------------------
  // Completion stage
  // ----------------------------------------------------------------------------

  logic        s2_end;
  logic [31:0] s2_crc;
  logic [4:0]  s2_tag;
  record_t     s2_record;
  logic        s2_good;
  logic        s2_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_end    <= 1'b0;
      s2_crc    <= '0;
      s2_tag    <= '0;
      s2_record <= '0;
    end else begin
      s2_end    <= completes;
      s2_crc    <= a_crc_out;
      s2_tag    <= complete_tag;
      s2_record <= '{
        index:        s0_index,
        port:         s0_port,
        filter_first: s0_filter_first,
        filter_last:  s0_filter_last
      };
    end
  end

  assign s2_good = s2_end && (s2_crc == 32'd0);
  assign s2_bad  = s2_end && (s2_crc != 32'd0);

  // ----------------------------------------------------------------------------
  // Pages
  // ----------------------------------------------------------------------------

  logic       release_pending;
  logic [4:0] release_tag;
  logic       page_read;
  logic       d_later;
  logic [4:0] d_page;
  logic       release_now;
  logic       free_a_valid;
  logic [4:0] free_a_tag;
  logic       free_b_valid;
  logic [4:0] free_b_tag;
  logic       free_c_valid;
  logic [4:0] free_c_tag;
  logic       a_paged;

  assign a_paged      = !a_skip && (a_word != 11'd0);
  assign release_now  = release_pending && !s2_end;
  assign free_a_valid = s2_bad || release_now;
  assign free_a_tag   = s2_end ? s2_tag : release_tag;

  always_comb begin
    free_b_valid = 1'b0;
    free_b_tag   = a_first_page;
    if (discontinuity_drop) begin
      free_b_valid = (loaded.count > 13'd3) && !loaded.skip;
      free_b_tag   = loaded.first_page;
    end else if (discard_now) begin
      free_b_valid = (discard_hit & e_paged) != '0;
      free_b_tag   = first_page_of(discard_hit, entry);
    end else if (drop_old || a_lost) begin
      free_b_valid = a_paged;
    end
    free_c_valid = page_evict || (writeback_evict && ((writeback_victim & e_paged) != '0));
    free_c_tag   = page_evict ? new_page : first_page_of(writeback_victim, entry);
  end

  // A word waits in the input stage while no page is free and a complete
  // section will free one. Only when open sections hold every page does a
  // section need a victim or get dropped.
  logic stall;
  logic pages_pending;

  assign pages_pending = (page_complete != '0) || s2_end;
  assign stall         = s0_present && !s0_first && !free_any && pages_pending;
  assign s0_advance    = !stall;
  assign s0_valid      = s0_present && !stall;

  // pages freed in this cycle
  logic [PAGES-1:0] page_free;
  logic             page_free_any;

  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      page_free[p] = (free_a_valid && (page_owner[p] == free_a_tag)) ||
                     (free_b_valid && (page_owner[p] == free_b_tag)) ||
                     (free_c_valid && (page_owner[p] == free_c_tag)) ||
                     (page_read && (d_page == 5'(p)));
    end
  end

  assign page_free_any = free_a_valid || free_b_valid || free_c_valid || page_read;

  // register loads
  logic page_used_load;
  logic page_complete_load;
  logic page_owner_load;
  logic page_link_load;
  logic page_used_clk;
  logic page_complete_clk;
  logic page_owner_clk;
  logic page_link_clk;

  assign page_used_load     = page_free_any || (need_page && !lost);
  assign page_complete_load = page_free_any || s2_good;
  assign page_owner_load    = need_page && !lost;
  assign page_link_load     = need_page && !lost && !need_first;

  clock_gate u_page_used_gate (
    .clk         (clk),
    .enable      (page_used_load),
    .test_enable (scan_en),
    .gated_clk   (page_used_clk)
  );

  clock_gate u_page_complete_gate (
    .clk         (clk),
    .enable      (page_complete_load),
    .test_enable (scan_en),
    .gated_clk   (page_complete_clk)
  );

  clock_gate u_page_owner_gate (
    .clk         (clk),
    .enable      (page_owner_load),
    .test_enable (scan_en),
    .gated_clk   (page_owner_clk)
  );

  clock_gate u_page_link_gate (
    .clk         (clk),
    .enable      (page_link_load),
    .test_enable (scan_en),
    .gated_clk   (page_link_clk)
  );

  always_ff @(posedge page_used_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_used <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if (page_free[p]) begin
          page_used[p] <= 1'b0;
        end
      end
      if (need_page && !lost) begin
        page_used[new_page] <= 1'b1;
      end
    end
  end

  always_ff @(posedge page_complete_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_complete <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if (page_free[p]) begin
          page_complete[p] <= 1'b0;
        end
        if (s2_good && page_used[p] && (page_owner[p] == s2_tag)) begin
          page_complete[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge page_owner_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_owner <= '{default: '0};
    end else begin
      page_owner[new_page] <= need_first ? new_page : a_first_page;
    end
  end

  always_ff @(posedge page_link_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_link <= '{default: '0};
    end else begin
      page_link[a_page] <= new_page;
    end
  end

  // ----------------------------------------------------------------------------
  // Section records by tag
  // ----------------------------------------------------------------------------

  record_t record [PAGES];

  for (genvar t = 0; t < PAGES; t++) begin : g_tag
    logic    tag_clk;
    record_t stored;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (s2_good && (s2_tag == 5'(t))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= s2_record;
      end
    end

    assign record[t] = stored;
  end

  // ----------------------------------------------------------------------------
  // Completion order
  // ----------------------------------------------------------------------------

  logic [4:0] order [PAGES];
  logic [5:0] order_tail;
  logic [5:0] order_head;
  logic [5:0] order_done;
  logic       order_any;
  logic [4:0] fetch_tag;
  logic [4:0] done_tag;
  logic       results_any;

  logic       order_load;
  logic       order_clk;

  assign order_any  = (order_head != order_tail);
  assign fetch_tag  = order[order_head[4:0]];
  assign done_tag   = order[order_done[4:0]];
  assign order_load = s2_good;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (order_load),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order      <= '{default: '0};
      order_tail <= '0;
    end else begin
      order[order_tail[4:0]] <= s2_tag;
      order_tail             <= order_tail + 6'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Page writes
  // ----------------------------------------------------------------------------

  logic        wx_valid;
  logic [1:0]  wx_bank;
  logic [8:0]  wx_address;
  logic [31:0] wx_data;
  logic        wy_valid;
  logic [1:0]  wy_bank;
  logic [8:0]  wy_address;
  logic [31:0] wy_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wx_valid   <= 1'b0;
      wx_bank    <= '0;
      wx_address <= '0;
      wx_data    <= '0;
      wy_valid   <= 1'b0;
      wy_bank    <= '0;
      wy_address <= '0;
      wy_data    <= '0;
    end else begin
      wx_valid   <= x_write;
      wx_bank    <= n_request ? 2'd0 : a_word[1:0];
      wx_address <= n_request ? {new_page, 4'd0} : {x_page, a_word[5:2]};
      wx_data    <= n_request ? s0_word : merged[63:32];
      wy_valid   <= y_write;
      wy_bank    <= tail_word[1:0];
      wy_address <= {y_page, tail_word[5:2]};
      wy_data    <= rest;
    end
  end

  // ----------------------------------------------------------------------------
  // Page reads
  // ----------------------------------------------------------------------------

  logic [3:0]  bank_written;
  logic        fetch_issue;
  logic        deliver_issue;
  logic [8:0]  deliver_address;
  logic [9:0]  d_beat;
  logic        result_pop;
  logic [3:0]  bank_read;
  logic [8:0]  read_address [4];
  logic        bank_enable [4];
  logic        bank_write [4];
  logic [8:0]  bank_address [4];
  logic [31:0] bank_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_written[b] = (wx_valid && (wx_bank == 2'(b))) || (wy_valid && (wy_bank == 2'(b)));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]    = (fetch_issue && (b < 2)) || (deliver_issue && ((b >> 1) == int'(d_beat[0])));
      read_address[b] = (fetch_issue && (b < 2)) ? {fetch_tag, 4'd0} : deliver_address;
      bank_write[b]   = bank_written[b];
      bank_enable[b]  = bank_written[b] || bank_read[b];
      bank_address[b] = (wx_valid && (wx_bank == 2'(b))) ? wx_address :
                        (wy_valid && (wy_bank == 2'(b))) ? wy_address : read_address[b];
      bank_data[b]    = (wx_valid && (wx_bank == 2'(b))) ? wx_data : wy_data;
    end
  end

  assign sec0_enable  = bank_enable[0];
  assign sec0_write   = bank_write[0];
  assign sec0_address = bank_address[0];
  assign sec0_data    = bank_data[0];
  assign sec1_enable  = bank_enable[1];
  assign sec1_write   = bank_write[1];
  assign sec1_address = bank_address[1];
  assign sec1_data    = bank_data[1];
  assign sec2_enable  = bank_enable[2];
  assign sec2_write   = bank_write[2];
  assign sec2_address = bank_address[2];
  assign sec2_data    = bank_data[2];
  assign sec3_enable  = bank_enable[3];
  assign sec3_write   = bank_write[3];
  assign sec3_address = bank_address[3];
  assign sec3_data    = bank_data[3];

  logic [31:0] bank_q [4];

  assign bank_q[0] = sec0_q;
  assign bank_q[1] = sec1_q;
  assign bank_q[2] = sec2_q;
  assign bank_q[3] = sec3_q;

  // ----------------------------------------------------------------------------
  // Header fetch
  // ----------------------------------------------------------------------------

  // Headers are read from banks 0 and 1 only in cycles without a page write
  // to either, and a packet of short sections writes them for most of its 47
  // cycles. So HEADER_QUEUE headers wait behind the head: at K = 4 the
  // comparators take one every 16 cycles, and with one header queued they ran
  // empty for 3 cycles a packet (section_cycles 16.01 against 16).
  localparam int HEADER_QUEUE = 4;

  logic [1:0]  fetch_pipe;
  logic [4:0]  fetch_pipe_tag [2];
  logic [63:0] queue_header [HEADER_QUEUE];
  logic [4:0]  queue_tag [HEADER_QUEUE];
  logic [2:0]  queue_fill;
  logic        queue_pop;
  logic        queue_push;
  logic [2:0]  queue_slot;
  logic        head_valid;
  logic [63:0] head_header;
  logic [4:0]  head_tag;
  logic [4:0]  flight;
  logic        take;
  logic        fetched;
  logic [2:0]  fetch_room;

  assign take       = match_valid && match_ready;
  assign fetched    = fetch_pipe[1];
  assign fetch_room = 3'(head_valid) + queue_fill + 3'(fetch_pipe[0]) + 3'(fetch_pipe[1]);

  // A read is issued only while the head and the queue have room for it and
  // for every read in flight.
  assign fetch_issue = order_any && !bank_written[0] && !bank_written[1] &&
                       (32'(fetch_room - 3'(take)) < HEADER_QUEUE + 1);

  // The head takes the oldest queued header; a fetched header goes straight
  // to the head only when the queue is empty.
  assign queue_pop  = (!head_valid || take) && (queue_fill != '0);
  assign queue_push = fetched && !((!head_valid || take) && (queue_fill == '0));
  assign queue_slot = queue_fill - 3'(queue_pop);

  assign match_valid  = head_valid && (32'(flight) < RESULT_DEPTH);
  assign match_header = head_header;
  assign match_tag    = head_tag;
  assign match_first  = record[head_tag].filter_first;
  assign match_last   = record[head_tag].filter_last;

  // register loads
  logic order_head_load;
  logic order_done_load;
  logic head_load;
  logic queue_load;
  logic order_head_clk;
  logic order_done_clk;
  logic head_clk;
  logic queue_clk;

  assign order_head_load = fetch_issue;
  assign order_done_load = result_pop;
  assign head_load       = !head_valid || take;
  assign queue_load      = queue_pop || queue_push;

  clock_gate u_order_head_gate (
    .clk         (clk),
    .enable      (order_head_load),
    .test_enable (scan_en),
    .gated_clk   (order_head_clk)
  );

  clock_gate u_order_done_gate (
    .clk         (clk),
    .enable      (order_done_load),
    .test_enable (scan_en),
    .gated_clk   (order_done_clk)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe     <= '0;
      fetch_pipe_tag <= '{default: '0};
      queue_fill     <= '0;
    end else begin
      fetch_pipe        <= {fetch_pipe[0], fetch_issue};
      fetch_pipe_tag[0] <= fetch_tag;
      fetch_pipe_tag[1] <= fetch_pipe_tag[0];
      queue_fill        <= queue_fill + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge order_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= '0;
    end else begin
      order_head <= order_head + 6'd1;
    end
  end

  always_ff @(posedge order_done_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_done <= '0;
    end else begin
      order_done <= order_done + 6'd1;
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_header <= '0;
      head_tag    <= '0;
    end else if (queue_fill != '0) begin
      head_valid  <= 1'b1;
      head_header <= queue_header[0];
      head_tag    <= queue_tag[0];
    end else begin
      head_valid  <= fetched;
      head_header <= {bank_q[0], bank_q[1]};
      head_tag    <= fetch_pipe_tag[1];
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_header <= '{default: '0};
      queue_tag    <= '{default: '0};
    end else begin
      if (queue_pop) begin
        for (int i = 0; i < HEADER_QUEUE - 1; i++) begin
          queue_header[i] <= queue_header[i + 1];
          queue_tag[i]    <= queue_tag[i + 1];
        end
      end
      if (queue_push) begin
        queue_header[queue_slot] <= {bank_q[0], bank_q[1]};
        queue_tag[queue_slot]    <= fetch_pipe_tag[1];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Filter results
  // ----------------------------------------------------------------------------

  logic                 rq_match  [RESULT_DEPTH];
  logic [5:0]           rq_filter [RESULT_DEPTH];
  logic [RESULT_BITS-1:0] rq_head;
  logic [RESULT_BITS-1:0] rq_tail;
  logic [RESULT_BITS:0]   rq_fill;

  function automatic logic [RESULT_BITS-1:0] rq_next(input logic [RESULT_BITS-1:0] position);
    return (32'(position) == RESULT_DEPTH - 1) ? '0 : position + 1'b1;
  endfunction

  // register loads
  logic result_load;
  logic rq_fill_load;
  logic flight_load;
  logic result_clk;
  logic rq_fill_clk;
  logic flight_clk;

  assign result_load  = result_valid;
  assign rq_fill_load = result_valid || result_pop;
  assign flight_load  = take || result_pop;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_rq_fill_gate (
    .clk         (clk),
    .enable      (rq_fill_load),
    .test_enable (scan_en),
    .gated_clk   (rq_fill_clk)
  );

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (flight_load),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_match  <= '{default: 1'b0};
      rq_filter <= '{default: '0};
      rq_tail   <= '0;
    end else begin
      rq_match[rq_tail]  <= result_match;
      rq_filter[rq_tail] <= result_filter;
      rq_tail            <= rq_next(rq_tail);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_head <= '0;
    end else if (result_pop) begin
      rq_head <= rq_next(rq_head);
    end
  end

  always_ff @(posedge rq_fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_fill <= '0;
    end else begin
      rq_fill <= rq_fill + (RESULT_BITS+1)'(result_valid) - (RESULT_BITS+1)'(result_pop);
    end
  end

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= flight + 5'(take) - 5'(result_pop);
    end
  end

  // The fetch condition leaves room for every header in flight.
  always_ff @(posedge clk) begin
    if (queue_push) begin
      assert (32'(queue_slot) < HEADER_QUEUE)
        else $error("header queue overflow");
    end
  end

  // Comparators finish in the order of their loads, so a result belongs to the
  // first section without one.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      assert (result_tag == order[5'(order_done + 6'(rq_fill))])
        else $error("filter result out of order");
    end
  end

  // ----------------------------------------------------------------------------
  // Delivery
  // ----------------------------------------------------------------------------

  logic        d_busy;
  logic [4:0]  d_tag;
  logic [5:0]  d_filter;
  logic [7:0]  d_index;
  logic [2:0]  d_port;
  logic        d_known;
  logic [12:0] d_length;
  logic [9:0]  d_beats;
  logic        d_issued_all;
  logic        start_delivery;
  logic        start_release;
  logic        beat_pop;
  logic        last_pop;
  logic [2:0]  beat_fill;
  logic [1:0]  beat_owed;

  // Results return in the order of the loads, which is the order of completion.
  assign results_any    = (rq_fill != '0) && (!release_pending || release_now);
  assign start_delivery = results_any && (!d_busy || last_pop) && rq_match[rq_head];
  assign start_release  = results_any && !d_busy && !rq_match[rq_head];
  assign result_pop     = start_delivery || start_release;

  // Beats 0 and 1 are read before the length is known; a section has at least 7 bytes.
  assign d_issued_all    = d_known ? (d_beat >= d_beats) : (d_beat >= 10'd2);
  assign deliver_address = {d_page, d_beat[4:1]};
  assign deliver_issue   = d_busy && !d_issued_all && !(fetch_issue && !d_beat[0]) &&
                           !bank_written[{d_beat[0], 1'b0}] && !bank_written[{d_beat[0], 1'b1}] &&
                           ((32'(beat_fill) + 32'(beat_owed)) < BEAT_DEPTH);

  // read returns
  logic [1:0] deliver_pipe;
  logic [9:0] deliver_pipe_beat [2];
  logic [31:0] even_q;
  logic [31:0] odd_q;
  logic [12:0] q_length;
  logic [12:0] beat_length;
  logic        beat_first;
  logic [9:0]  beat_count;
  logic        beat_keep;
  logic        beat_last;
  logic [63:0] beat_data;

  assign even_q      = deliver_pipe_beat[1][0] ? bank_q[2] : bank_q[0];
  assign odd_q       = deliver_pipe_beat[1][0] ? bank_q[3] : bank_q[1];
  assign q_length    = 13'd3 + 13'({bank_q[0][19:16], bank_q[0][15:8]});
  // Beat 0 is always kept, and it is the last one for sections of 8 bytes or less.
  assign beat_first  = (deliver_pipe_beat[1] == 10'd0);
  assign beat_length = d_length;
  assign beat_count  = 10'((q_length + 13'd7) >> 3);
  assign beat_keep   = deliver_pipe[1] && (beat_first || (deliver_pipe_beat[1] < d_beats));
  assign beat_last   = beat_first ? ({bank_q[0][19:16], bank_q[0][15:8]} <= 12'd5) :
                                    (deliver_pipe_beat[1] == d_beats - 10'd1);

  function automatic logic [31:0] swap_bytes(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // words past the end of the section are cleared
  always_comb begin
    logic [12:0] word_start;
    word_start = {deliver_pipe_beat[1], 3'd0};
    beat_data  = {(beat_first || ((word_start + 13'd4) < beat_length)) ? swap_bytes(odd_q) : 32'd0, swap_bytes(even_q)};
  end

  // register loads
  logic delivery_load;
  logic d_beat_load;
  logic d_page_load;
  logic d_length_load;
  logic delivery_clk;
  logic d_beat_clk;
  logic d_page_clk;
  logic d_length_clk;

  assign delivery_load = start_delivery;
  assign d_beat_load   = start_delivery || deliver_issue;
  assign d_page_load   = start_delivery || (deliver_issue && (d_beat[4:0] == 5'd31));
  assign d_length_load = !start_delivery && deliver_pipe[1] && beat_first;

  // A page after the first is free once its last beat is read. The first
  // page names the section and is freed with the release.
  assign page_read = deliver_issue && (d_beat[4:0] == 5'd31) && d_later;

  clock_gate u_delivery_gate (
    .clk         (clk),
    .enable      (delivery_load),
    .test_enable (scan_en),
    .gated_clk   (delivery_clk)
  );

  clock_gate u_d_beat_gate (
    .clk         (clk),
    .enable      (d_beat_load),
    .test_enable (scan_en),
    .gated_clk   (d_beat_clk)
  );

  clock_gate u_d_page_gate (
    .clk         (clk),
    .enable      (d_page_load),
    .test_enable (scan_en),
    .gated_clk   (d_page_clk)
  );

  clock_gate u_d_length_gate (
    .clk         (clk),
    .enable      (d_length_load),
    .test_enable (scan_en),
    .gated_clk   (d_length_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_pipe      <= '0;
      deliver_pipe_beat <= '{default: '0};
      d_busy            <= 1'b0;
      d_known           <= 1'b0;
      d_later           <= 1'b0;
    end else begin
      deliver_pipe         <= {deliver_pipe[0], deliver_issue};
      deliver_pipe_beat[0] <= d_beat;
      deliver_pipe_beat[1] <= deliver_pipe_beat[0];
      if (start_delivery) begin
        d_busy  <= 1'b1;
        d_known <= 1'b0;
        d_later <= 1'b0;
      end else begin
        if (deliver_issue && (d_beat[4:0] == 5'd31)) begin
          d_later <= 1'b1;
        end
        if (deliver_pipe[1] && beat_first) begin
          d_known <= 1'b1;
        end
        if (last_pop) begin
          d_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge delivery_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_tag    <= '0;
      d_filter <= '0;
      d_index  <= '0;
      d_port   <= '0;
    end else begin
      d_tag    <= done_tag;
      d_filter <= rq_filter[rq_head];
      d_index  <= record[done_tag].index;
      d_port   <= record[done_tag].port;
    end
  end

  always_ff @(posedge d_beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_beat <= '0;
    end else if (start_delivery) begin
      d_beat <= '0;
    end else begin
      d_beat <= d_beat + 10'd1;
    end
  end

  always_ff @(posedge d_page_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_page <= '0;
    end else if (start_delivery) begin
      d_page <= done_tag;
    end else begin
      d_page <= page_link[d_page];
    end
  end

  always_ff @(posedge d_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_length <= '0;
      d_beats  <= '0;
    end else begin
      d_length <= q_length;
      d_beats  <= beat_count;
    end
  end

  // ----------------------------------------------------------------------------
  // Beat queue
  // ----------------------------------------------------------------------------

  logic [63:0] bq_data  [BEAT_DEPTH];
  logic        bq_first [BEAT_DEPTH];
  logic        bq_last  [BEAT_DEPTH];
  logic        bq_head;
  logic        bq_tail;

  logic        beat_queue_load;
  logic        beat_queue_clk;

  assign beat_pop        = section_valid && section_ready;
  assign last_pop        = beat_pop && section_last;
  assign beat_queue_load = beat_keep;

  clock_gate u_beat_queue_gate (
    .clk         (clk),
    .enable      (beat_queue_load),
    .test_enable (scan_en),
    .gated_clk   (beat_queue_clk)
  );

  always_ff @(posedge beat_queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      bq_data  <= '{default: '0};
      bq_first <= '{default: 1'b0};
      bq_last  <= '{default: 1'b0};
      bq_tail  <= 1'b0;
    end else begin
      bq_data[bq_tail]  <= beat_data;
      bq_first[bq_tail] <= beat_first;
      bq_last[bq_tail]  <= beat_last;
      bq_tail           <= !bq_tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bq_head   <= 1'b0;
      beat_fill <= '0;
      beat_owed <= '0;
    end else begin
      if (beat_pop) begin
        bq_head <= !bq_head;
      end
      beat_fill <= beat_fill + 3'(beat_keep) - 3'(beat_pop);
      beat_owed <= beat_owed + 2'(deliver_issue) - 2'(deliver_pipe[1]);
    end
  end

  assign section_valid = (beat_fill != 3'd0);
  assign section_data  = bq_data[bq_head];
  assign section_first = bq_first[bq_head];
  assign section_last  = bq_last[bq_head];

  always_comb begin
    section_desc             = '0;
    section_desc.record_type = RECORD_SECTION;
    section_desc.port        = d_port;
    section_desc.index       = d_index;
    section_desc.length      = 16'(d_length);
    section_desc.info        = 32'(d_filter);
  end

  // ----------------------------------------------------------------------------
  // Release
  // ----------------------------------------------------------------------------

  logic release_tag_load;
  logic release_tag_clk;

  assign release_tag_load = last_pop || start_release;

  clock_gate u_release_tag_gate (
    .clk         (clk),
    .enable      (release_tag_load),
    .test_enable (scan_en),
    .gated_clk   (release_tag_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      if (last_pop) begin
        release_pending <= 1'b1;
      end else if (start_release) begin
        release_pending <= 1'b1;
      end else if (release_now) begin
        release_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge release_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_tag <= '0;
    end else if (last_pop) begin
      release_tag <= d_tag;
    end else begin
      release_tag <= done_tag;
    end
  end

  // ----------------------------------------------------------------------------
  // Status and counters
  // ----------------------------------------------------------------------------

  logic [3:0] section_drops;

  always_comb begin
    section_drops = 4'(drop_old) + 4'(a_short) + 4'(a_oversize) + 4'(n_short) + 4'(n_oversize) +
                    4'(lost) + 4'(page_evict) + 4'(discontinuity_drop) + 4'(writeback_evict);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_crc_errors         <= '0;
      count_section_drops      <= '0;
      path_ready               <= 1'b0;
      sections_idle            <= 1'b0;
      init_done                <= 1'b0;
    end else begin
      count_crc_errors         <= 4'(s2_bad);
      count_section_drops      <= section_drops;
      path_ready               <= ((7'(skid_fill_next) + 7'(skid_incoming)) <= 7'(SKID_DEPTH - PACKET_WORDS));
      sections_idle            <= !s0_present && !skid_any && (head_fill == '0) && !s2_end && !wx_valid && !wy_valid && !order_any &&
                                  (fetch_pipe == 2'd0) && !head_valid && (queue_fill == '0) && (flight == 5'd0) &&
                                  (rq_fill == '0) && !d_busy && !release_pending;
      init_done                <= 1'b1;
    end
  end

endmodule
