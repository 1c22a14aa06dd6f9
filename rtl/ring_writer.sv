// ==============================================================================
// ring_writer.sv : per-ID DRAM rings, burst buffer and write pointers
// ==============================================================================

module ring_writer
  import tsd_pkg::*;
(
  input  logic         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  input  logic         hard_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,
  input  logic         drain_request,
  output logic         drain_done,

  // Lookup notice
  input  logic         next_valid,
  input  logic [7:0]   next_index,

  // PES records, never held
  input  logic         pes_valid,
  input  logic         pes_first,
  input  logic         pes_last,
  input  logic [63:0]  pes_data,
  input  record_desc_t pes_desc,

  // Section records
  input  logic         section_valid,
  output logic         section_ready,
  input  logic [63:0]  section_data,
  input  logic         section_first,
  input  logic         section_last,
  input  record_desc_t section_desc,

  // Status records
  input  logic         status_valid,
  output logic         status_ready,
  input  logic [63:0]  status_data,
  input  logic         status_first,
  input  logic         status_last,
  input  record_desc_t status_desc,

  // Ring commands
  input  logic         ring_valid,
  input  logic [1:0]   ring_op,
  input  logic [7:0]   ring_index,
  input  logic [2:0]   ring_size_code,
  input  logic [31:0]  ring_address,
  input  logic [15:0]  ring_offset,
  output logic         ring_done,

  // CTX1, port A writes, port B reads
  output logic         ctx1_a_enable,
  output logic         ctx1_a_write,
  output logic [7:0]   ctx1_a_address,
  output logic [31:0]  ctx1_a_data,
  output logic         ctx1_b_enable,
  output logic [7:0]   ctx1_b_address,
  input  logic [31:0]  ctx1_b_q,

  // Burst buffer, AXB0 low word, AXB1 high word
  output logic         axb0_a_enable,
  output logic         axb0_a_write,
  output logic [8:0]   axb0_a_address,
  output logic [31:0]  axb0_a_data,
  output logic         axb0_b_enable,
  output logic [8:0]   axb0_b_address,
  input  logic [31:0]  axb0_b_q,
  output logic         axb1_a_enable,
  output logic         axb1_a_write,
  output logic [8:0]   axb1_a_address,
  output logic [31:0]  axb1_a_data,
  output logic         axb1_b_enable,
  output logic [8:0]   axb1_b_address,
  input  logic [31:0]  axb1_b_q,

  // AXI4 write channels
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

  // Status
  output logic         init_done,
  output logic         path_ready,
  output logic         ring_idle,
  output count_increment_t count_ring_full_drops,
  output count_increment_t count_axi_errors,
  output count_increment_t count_records_written,
  output count_increment_t count_sections_delivered
);

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int PES_QUEUE_BITS = 5;
  localparam int AUX_QUEUE_BITS = 2;
  localparam int CACHE_ENTRIES  = 4;
  localparam int TRACK_DEPTH    = 4;
  localparam int FIFO_DEPTH     = 4;

  // A PES record holds at most 255 bytes, 33 beats, so its queue entries keep
  // six bits of the beat count.
  localparam int PES_BEATS_BITS = 6;

  // Room kept in the PES region for the records of the packet being parsed and
  // of the next one: two packets of at most 28 beats and 3 records each.
  localparam logic [8:0] PACKET_BEATS   = 9'd56;
  localparam logic [5:0] PACKET_RECORDS = 6'd6;

  // PES records take buffer words 0 to 383, sections and status 384 to 511.
  localparam logic       PES_REGION     = 1'b0;
  localparam logic       AUX_REGION     = 1'b1;
  localparam logic [8:0] PES_WORDS      = 9'd384;
  localparam logic [8:0] AUX_WORDS      = 9'd128;
  localparam logic [8:0] PES_READY      = PES_WORDS - PACKET_BEATS;
  localparam logic [5:0] QUEUE_READY    = 6'(1 << PES_QUEUE_BITS) - PACKET_RECORDS;

  // ----------------------------------------------------------------------------
  // Initialization pass
  // ----------------------------------------------------------------------------

  logic       awake;
  logic [8:0] init_count;
  logic       init_write;
  logic       init_count_clk;

  assign init_done  = init_count[8];
  assign init_write = awake && !init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  clock_gate u_init_count_gate (
    .clk         (clk),
    .enable      (init_write),
    .test_enable (scan_en),
    .gated_clk   (init_count_clk)
  );

  always_ff @(posedge init_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
    end else begin
      init_count <= init_count + 9'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Ring settings
  // ----------------------------------------------------------------------------

  logic [2:0]  size_code;
  logic [15:0] size_mask;
  logic [31:0] ring_base;
  logic [31:0] pointer_base;
  logic        apply_setup;
  logic        apply_pointer_base;
  logic        setup_clk;
  logic        pointer_base_clk;

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (apply_setup),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      size_code <= '0;
      size_mask <= 16'h01FF;
      ring_base <= '0;
    end else begin
      size_code <= ring_size_code;
      size_mask <= (16'h0200 << ring_size_code) - 16'd1;
      ring_base <= ring_address;
    end
  end

  clock_gate u_pointer_base_gate (
    .clk         (clk),
    .enable      (apply_pointer_base),
    .test_enable (scan_en),
    .gated_clk   (pointer_base_clk)
  );

  always_ff @(posedge pointer_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_base <= '0;
    end else begin
      pointer_base <= ring_address;
    end
  end

  function automatic logic [9:0] record_beats(input logic [15:0] length);
    logic [13:0] words;
    words = 14'(({1'b0, length} + 17'd7) >> 3);
    return 10'(words + 14'd1);
  endfunction

  function automatic logic [15:0] ring_space(input logic [31:0] word, input logic [15:0] mask);
    return (word[31:16] - word[15:0] - 16'd1) & mask;
  endfunction

  // Offsets run up to 15 past a region's end before they wrap.
  function automatic logic [8:0] region_wrap(input logic region, input logic [8:0] offset);
    if (region == AUX_REGION || offset[8:7] == 2'b11) begin
      return {2'b00, offset[6:0]};
    end
    return offset;
  endfunction

  function automatic logic [8:0] region_address(input logic region, input logic [8:0] offset);
    return (region == AUX_REGION) ? {2'b11, offset[6:0]} : offset;
  endfunction

  function automatic logic [63:0] header_word(input record_desc_t desc);
    return {desc.record_type, 1'b0, desc.port, desc.index, desc.length, desc.info};
  endfunction

  // ----------------------------------------------------------------------------
  // CTX1 write requests, applied at the macro one cycle later
  // ----------------------------------------------------------------------------

  logic        pes_alloc;
  logic [31:0] pes_word_new;
  logic        aux_write;
  logic [7:0]  aux_index;
  logic [31:0] aux_word_new;

  logic        ctx_write;
  logic [7:0]  ctx_write_index;
  logic [31:0] ctx_write_word;

  assign ctx_write       = init_write || pes_alloc || aux_write;
  assign ctx_write_index = init_write ? init_count[7:0] : pes_alloc ? pes_desc.index : aux_index;
  assign ctx_write_word  = init_write ? 32'd0 : pes_alloc ? pes_word_new : aux_word_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx1_a_enable <= 1'b0;
    end else begin
      ctx1_a_enable <= ctx_write;
    end
  end

  always_ff @(posedge clk) begin
    ctx1_a_address <= ctx_write_index;
    ctx1_a_data    <= ctx_write_word;
  end

  assign ctx1_a_write = ctx1_a_enable;

  // ----------------------------------------------------------------------------
  // CTX1 reads with forwarding
  // ----------------------------------------------------------------------------

  // A read issued in the cycle of a write request to the same index would meet
  // that write at the macro pins, so it is not sent and takes the written word.
  logic       prefetch_read;
  logic       aux_read;
  logic       read_go;
  logic [7:0] read_index;
  logic       read_bypass;

  logic        read_valid [1:3];
  logic        read_aux   [1:3];
  logic [7:0]  read_slot_index [1:3];
  logic        read_forward [1:3];
  logic [31:0] read_word  [1:3];
  logic [31:0] read_result;
  logic [1:0]  cache_fill_slot;

  assign prefetch_read = next_valid && init_done;
  assign read_go       = prefetch_read || aux_read;
  assign read_index    = prefetch_read ? next_index : aux_index;
  assign read_bypass   = ctx_write && (ctx_write_index == read_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx1_b_enable <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
      read_valid[3] <= 1'b0;
    end else begin
      ctx1_b_enable <= read_go && !read_bypass;
      read_valid[1] <= read_go;
      read_valid[2] <= read_valid[1];
      read_valid[3] <= read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    ctx1_b_address     <= read_index;
    read_aux[1]        <= !prefetch_read;
    read_slot_index[1] <= read_index;
    read_forward[1]    <= read_bypass;
    read_word[1]       <= ctx_write_word;
    for (int stage = 2; stage <= 3; stage++) begin
      read_aux[stage]        <= read_aux[stage-1];
      read_slot_index[stage] <= read_slot_index[stage-1];
      if (ctx_write && ctx_write_index == read_slot_index[stage-1]) begin
        read_forward[stage] <= 1'b1;
        read_word[stage]    <= ctx_write_word;
      end else begin
        read_forward[stage] <= read_forward[stage-1];
        read_word[stage]    <= read_word[stage-1];
      end
    end
  end

  always_comb begin
    if (ctx_write && ctx_write_index == read_slot_index[3]) begin
      read_result = ctx_write_word;
    end else if (read_forward[3]) begin
      read_result = read_word[3];
    end else begin
      read_result = ctx1_b_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Ring state cache of the PES source
  // ----------------------------------------------------------------------------

  // Entries are written on separate gated clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic                     cache_valid [CACHE_ENTRIES];
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]               cache_index [CACHE_ENTRIES];
  logic [31:0]              cache_word  [CACHE_ENTRIES];
  logic                     cache_fill;

  assign cache_fill = read_valid[3] && !read_aux[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_fill_slot <= '0;
    end else begin
      cache_fill_slot <= cache_fill_slot + 2'(cache_fill);
    end
  end

  // Each entry's index and word are registers of its own, so that the
  // cache stays registers on separate gated clocks rather than one memory.
  for (genvar entry = 0; entry < CACHE_ENTRIES; entry++) begin : g_cache
    logic        cache_tag_load;
    logic        cache_word_load;
    logic        cache_tag_clk;
    logic        cache_word_clk;
    logic [7:0]  stored_index;
    logic [31:0] stored_word;

    assign cache_tag_load  = cache_fill && cache_fill_slot == 2'(entry);
    assign cache_word_load = cache_tag_load || (ctx_write && ctx_write_index == cache_index[entry]);

    // Index and valid bit
    clock_gate u_cache_tag_gate (
      .clk         (clk),
      .enable      (cache_tag_load),
      .test_enable (scan_en),
      .gated_clk   (cache_tag_clk)
    );

    always_ff @(posedge cache_tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        cache_valid[entry] <= 1'b0;
      end else begin
        cache_valid[entry] <= 1'b1;
      end
    end

    always_ff @(posedge cache_tag_clk) begin
      stored_index <= read_slot_index[3];
    end

    assign cache_index[entry] = stored_index;

    // Ring state word
    clock_gate u_cache_word_gate (
      .clk         (clk),
      .enable      (cache_word_load),
      .test_enable (scan_en),
      .gated_clk   (cache_word_clk)
    );

    always_ff @(posedge cache_word_clk) begin
      if (cache_tag_load) begin
        stored_word <= read_result;
      end else begin
        stored_word <= ctx_write_word;
      end
    end

    assign cache_word[entry] = stored_word;
  end

  // ----------------------------------------------------------------------------
  // PES record intake
  // ----------------------------------------------------------------------------

  logic [CACHE_ENTRIES-1:0] pes_hit;
  logic [31:0]              pes_word;
  logic [9:0]               pes_beats;
  logic                     pes_fit;
  logic                     pes_slot;
  logic                     pes_keep;
  logic                     pes_open;
  logic                     pes_write;
  logic                     pes_queue_wait;
  logic [AUX_QUEUE_BITS:0]  aux_alloc_pointer;
  logic                     aux_match;

  always_comb begin
    pes_word = '0;
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      pes_hit[entry] = cache_valid[entry] && (cache_index[entry] == pes_desc.index);
      pes_word       = pes_word | (pes_hit[entry] ? cache_word[entry] : 32'd0);
    end
  end

  assign pes_slot     = pes_valid && pes_first;
  assign pes_beats    = record_beats(pes_desc.length);
  assign pes_fit      = {6'd0, pes_beats} <= ring_space(pes_word, size_mask);
  assign pes_alloc    = pes_slot && pes_fit;
  assign pes_word_new = {pes_word[31:16], (pes_word[15:0] + {6'd0, pes_beats}) & size_mask};
  assign pes_write    = pes_alloc || (pes_valid && !pes_first && pes_keep);
  assign pes_queue_wait = aux_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pes_keep <= 1'b0;
      pes_open <= 1'b0;
    end else begin
      if (pes_slot) begin
        pes_keep <= pes_fit;
      end
      if (pes_valid) begin
        pes_open <= !pes_last;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Section, status and read offset commands
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    AUX_IDLE,
    AUX_READ,
    AUX_WAIT,
    AUX_DECIDE,
    AUX_PAYLOAD,
    AUX_DISCARD
  } aux_state_t;

  typedef enum logic [1:0] {
    SOURCE_SECTION,
    SOURCE_STATUS,
    SOURCE_COMMAND
  } aux_source_t;

  aux_state_t   aux_state;
  aux_source_t  aux_source;
  logic [31:0]  aux_word;
  logic [15:0]  aux_offset;
  record_desc_t aux_desc;
  logic [9:0]   aux_beats;
  logic         aux_fit;
  logic         aux_alloc;
  logic         aux_drop;
  logic         aux_valid;
  logic         aux_last;
  logic [63:0]  aux_data;
  logic         aux_take;
  logic         aux_space;
  logic         aux_room;
  logic         aux_queue_full;
  logic         settings_idle;
  logic         ring_done_q;
  logic         command_write;
  logic         record_start;
  logic         start_command;
  logic         start_status;
  logic         start_section;
  logic         aux_start_load;
  logic         aux_word_load;
  logic         aux_start_clk;
  logic         aux_offset_clk;
  logic         aux_word_clk;
  logic [PES_QUEUE_BITS:0] pes_alloc_pointer;
  logic                    pes_match;

  assign aux_desc  = (aux_source == SOURCE_STATUS) ? status_desc : section_desc;
  assign aux_valid = (aux_source == SOURCE_STATUS) ? status_valid : section_valid;
  assign aux_last  = (aux_source == SOURCE_STATUS) ? status_last : section_last;
  assign aux_data  = (aux_source == SOURCE_STATUS) ? status_data : section_data;
  assign aux_beats = record_beats(aux_desc.length);
  assign aux_fit   = {6'd0, aux_beats} <= ring_space(aux_word, size_mask);

  assign aux_read      = (aux_state == AUX_READ);
  assign command_write = (aux_state == AUX_DECIDE) && (aux_source == SOURCE_COMMAND) && !pes_alloc;
  assign aux_alloc     = (aux_state == AUX_DECIDE) && (aux_source != SOURCE_COMMAND) && aux_fit
                         && !pes_alloc && !pes_write && aux_room && !aux_queue_full;
  assign aux_drop      = (aux_state == AUX_DECIDE) && (aux_source != SOURCE_COMMAND) && !aux_fit;
  assign aux_write     = command_write || aux_alloc;
  assign aux_word_new  = command_write ? {aux_offset, aux_word[15:0]}
                                       : {aux_word[31:16], (aux_word[15:0] + {6'd0, aux_beats}) & size_mask};

  // Payload beats take the write port only when the PES source leaves it free.
  assign aux_space = (aux_state == AUX_PAYLOAD) && !pes_write && aux_room;
  assign aux_take  = aux_valid && (aux_space || (aux_state == AUX_DISCARD));

  assign section_ready = (aux_source == SOURCE_SECTION) && (aux_space || (aux_state == AUX_DISCARD));
  assign status_ready  = (aux_source == SOURCE_STATUS) && (aux_space || (aux_state == AUX_DISCARD));

  // Ring setup and pointer base wait until no record holds old settings.
  assign record_start       = (aux_state == AUX_IDLE) && init_done && !(ring_valid && !ring_done_q);
  assign start_command      = (aux_state == AUX_IDLE) && init_done && ring_valid && !ring_done_q
                              && (ring_op == RING_READ_OFFSET);
  assign start_status       = record_start && status_valid && status_first;
  assign start_section      = record_start && !start_status && section_valid && section_first;
  assign apply_setup        = (aux_state == AUX_IDLE) && ring_valid && !ring_done_q
                              && (ring_op == RING_SETUP) && settings_idle;
  assign apply_pointer_base = (aux_state == AUX_IDLE) && ring_valid && !ring_done_q
                              && (ring_op == RING_POINTER_BASE) && settings_idle;

  assign aux_start_load = start_command || start_status || start_section;
  assign aux_word_load  = (read_valid[3] && read_aux[3]) || (ctx_write && ctx_write_index == aux_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_state   <= AUX_IDLE;
      ring_done_q <= 1'b0;
    end else begin
      ring_done_q <= apply_setup || apply_pointer_base || command_write;
      case (aux_state)
        AUX_IDLE: begin
          if (aux_start_load) begin
            aux_state <= AUX_READ;
          end
        end
        AUX_READ: begin
          if (!prefetch_read) begin
            aux_state <= AUX_WAIT;
          end
        end
        AUX_WAIT: begin
          if (read_valid[3] && read_aux[3]) begin
            aux_state <= AUX_DECIDE;
          end
        end
        AUX_DECIDE: begin
          if (command_write) begin
            aux_state <= AUX_IDLE;
          end else if (aux_alloc) begin
            aux_state <= AUX_PAYLOAD;
          end else if (aux_drop) begin
            aux_state <= AUX_DISCARD;
          end
        end
        AUX_PAYLOAD, AUX_DISCARD: begin
          if (aux_take && aux_last) begin
            aux_state <= AUX_IDLE;
          end
        end
        default: begin
          aux_state <= AUX_IDLE;
        end
      endcase
    end
  end

  // Source and index of a started record or command
  clock_gate u_aux_start_gate (
    .clk         (clk),
    .enable      (aux_start_load),
    .test_enable (scan_en),
    .gated_clk   (aux_start_clk)
  );

  always_ff @(posedge aux_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_source <= SOURCE_SECTION;
    end else if (start_command) begin
      aux_source <= SOURCE_COMMAND;
    end else if (start_status) begin
      aux_source <= SOURCE_STATUS;
    end else begin
      aux_source <= SOURCE_SECTION;
    end
  end

  always_ff @(posedge aux_start_clk) begin
    if (start_command) begin
      aux_index <= ring_index;
    end else if (start_status) begin
      aux_index <= status_desc.index;
    end else begin
      aux_index <= section_desc.index;
    end
  end

  // Read offset of a command
  clock_gate u_aux_offset_gate (
    .clk         (clk),
    .enable      (start_command),
    .test_enable (scan_en),
    .gated_clk   (aux_offset_clk)
  );

  always_ff @(posedge aux_offset_clk) begin
    aux_offset <= ring_offset;
  end

  // Ring state word
  clock_gate u_aux_word_gate (
    .clk         (clk),
    .enable      (aux_word_load),
    .test_enable (scan_en),
    .gated_clk   (aux_word_clk)
  );

  always_ff @(posedge aux_word_clk) begin
    if (read_valid[3] && read_aux[3]) begin
      aux_word <= read_result;
    end else begin
      aux_word <= ctx_write_word;
    end
  end

  assign ring_done = ring_done_q;

  // ----------------------------------------------------------------------------
  // Burst buffer writes, applied at the macros one cycle later
  // ----------------------------------------------------------------------------

  // Region pointers are written on separate gated clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [8:0]  write_pointer  [2];
  logic [8:0]  issue_pointer  [2];
  logic [8:0]  region_used    [2];
  logic [8:0]  region_pending [2];
  /* verilator lint_on MULTIDRIVEN */
  logic        axb_write;
  logic        axb_region;
  logic [63:0] axb_word;
  logic [8:0]  axb_address_q;
  logic [63:0] axb_word_q;
  logic        axb_enable_q;

  assign axb_write  = pes_write || aux_alloc || (aux_take && aux_space);
  assign axb_region = pes_write ? PES_REGION : AUX_REGION;

  always_comb begin
    if (pes_alloc) begin
      axb_word = header_word(pes_desc);
    end else if (pes_write) begin
      axb_word = pes_data;
    end else if (aux_alloc) begin
      axb_word = header_word(aux_desc);
    end else begin
      axb_word = aux_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axb_enable_q <= 1'b0;
    end else begin
      axb_enable_q <= axb_write;
    end
  end

  always_ff @(posedge clk) begin
    axb_address_q <= region_address(axb_region, write_pointer[axb_region]);
    axb_word_q    <= axb_word;
  end

  assign axb0_a_enable  = axb_enable_q;
  assign axb0_a_write   = axb_enable_q;
  assign axb0_a_address = axb_address_q;
  assign axb0_a_data    = axb_word_q[31:0];
  assign axb1_a_enable  = axb_enable_q;
  assign axb1_a_write   = axb_enable_q;
  assign axb1_a_address = axb_address_q;
  assign axb1_a_data    = axb_word_q[63:32];

  // ----------------------------------------------------------------------------
  // Record queues
  // ----------------------------------------------------------------------------

  logic                    queue_issue_valid [2];
  logic [7:0]              queue_issue_index [2];
  logic [15:0]             queue_issue_start [2];
  logic [9:0]              queue_issue_beats [2];
  logic                    queue_issue_take  [2];
  logic                    queue_complete    [2];
  logic                    queue_head_ready  [2];
  logic                    queue_head_covered [2];
  logic [7:0]              queue_head_index  [2];
  logic [15:0]             queue_head_start  [2];
  logic [9:0]              queue_head_beats  [2];
  logic                    queue_retire      [2];
  logic [PES_QUEUE_BITS:0] pes_count;
  logic [AUX_QUEUE_BITS:0] aux_count;
  logic [PES_QUEUE_BITS:0] pes_retire_pointer;
  logic [AUX_QUEUE_BITS:0] aux_retire_pointer;

  ring_record_queue #(
    .DEPTH_BITS (PES_QUEUE_BITS),
    .OTHER_BITS (AUX_QUEUE_BITS),
    .BEATS_BITS (PES_BEATS_BITS)
  ) u_pes_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .push                 (pes_alloc),
    .push_index           (pes_desc.index),
    .push_start           (pes_word[15:0]),
    .push_beats           (pes_beats),
    .push_wait            (pes_queue_wait),
    .push_wait_pointer    (aux_alloc_pointer),
    .alloc_pointer        (pes_alloc_pointer),
    .count                (pes_count),
    .issue_valid          (queue_issue_valid[0]),
    .issue_index          (queue_issue_index[0]),
    .issue_start          (queue_issue_start[0]),
    .issue_beats          (queue_issue_beats[0]),
    .issue_take           (queue_issue_take[0]),
    .complete             (queue_complete[0]),
    .head_ready           (queue_head_ready[0]),
    .head_covered         (queue_head_covered[0]),
    .head_index           (queue_head_index[0]),
    .head_start           (queue_head_start[0]),
    .head_beats           (queue_head_beats[0]),
    .retire               (queue_retire[0]),
    .retire_pointer       (pes_retire_pointer),
    .other_retire_pointer (aux_retire_pointer),
    .match_index          (aux_index),
    .match                (pes_match)
  );

  ring_record_queue #(
    .DEPTH_BITS (AUX_QUEUE_BITS),
    .OTHER_BITS (PES_QUEUE_BITS)
  ) u_aux_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .push                 (aux_alloc),
    .push_index           (aux_index),
    .push_start           (aux_word[15:0]),
    .push_beats           (aux_beats),
    .push_wait            (pes_match),
    .push_wait_pointer    (pes_alloc_pointer),
    .alloc_pointer        (aux_alloc_pointer),
    .count                (aux_count),
    .issue_valid          (queue_issue_valid[1]),
    .issue_index          (queue_issue_index[1]),
    .issue_start          (queue_issue_start[1]),
    .issue_beats          (queue_issue_beats[1]),
    .issue_take           (queue_issue_take[1]),
    .complete             (queue_complete[1]),
    .head_ready           (queue_head_ready[1]),
    .head_covered         (queue_head_covered[1]),
    .head_index           (queue_head_index[1]),
    .head_start           (queue_head_start[1]),
    .head_beats           (queue_head_beats[1]),
    .retire               (queue_retire[1]),
    .retire_pointer       (aux_retire_pointer),
    .other_retire_pointer (pes_retire_pointer),
    .match_index          (pes_desc.index),
    .match                (aux_match)
  );

  assign aux_queue_full = aux_count[AUX_QUEUE_BITS];
  assign aux_room       = region_used[1] != AUX_WORDS;

  // ----------------------------------------------------------------------------
  // Burst engines, one a region
  // ----------------------------------------------------------------------------

  logic        engine_active [2];
  logic [7:0]  engine_index  [2];
  logic [15:0] engine_offset [2];
  logic [9:0]  engine_left   [2];
  logic [4:0]  engine_length [2];
  logic        engine_ready  [2];
  logic [31:0] engine_address [2];
  logic        engine_grant  [2];
  logic        engine_turn;

  logic [4:0] to_line [2];

  always_comb begin
    for (int region = 0; region < 2; region++) begin
      // Bursts stop at every 128-byte line, and so at the end of the ring.
      to_line[region]        = 5'd16 - {1'b0, engine_offset[region][3:0]};
      engine_length[region]  = ({5'd0, to_line[region]} < engine_left[region]) ? to_line[region]
                                                                               : engine_left[region][4:0];
      engine_ready[region]   = engine_active[region]
                               && (region_pending[region] >= {4'd0, engine_length[region]});
      engine_address[region] = ring_base
                               | ({24'd0, engine_index[region]} << (5'd12 + {2'd0, size_code}))
                               | {13'd0, engine_offset[region], 3'd0};
      queue_issue_take[region] = !engine_active[region] && queue_issue_valid[region];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_turn <= 1'b0;
      for (int region = 0; region < 2; region++) begin
        engine_active[region] <= 1'b0;
      end
    end else begin
      if (engine_grant[0] || engine_grant[1]) begin
        engine_turn <= engine_grant[0];
      end
      for (int region = 0; region < 2; region++) begin
        if (queue_issue_take[region]) begin
          engine_active[region] <= 1'b1;
        end else if (engine_grant[region] && engine_left[region] == {5'd0, engine_length[region]}) begin
          engine_active[region] <= 1'b0;
        end
      end
    end
  end

  for (genvar region = 0; region < 2; region++) begin : g_engine
    logic        engine_position_load;
    logic        issue_pointer_clk;
    logic        engine_index_clk;
    logic        engine_position_clk;
    logic [7:0]  stored_index;
    logic [15:0] stored_offset;
    logic [9:0]  stored_left;

    assign engine_position_load = queue_issue_take[region] || engine_grant[region];

    // Issue pointer
    clock_gate u_issue_pointer_gate (
      .clk         (clk),
      .enable      (engine_grant[region]),
      .test_enable (scan_en),
      .gated_clk   (issue_pointer_clk)
    );

    always_ff @(posedge issue_pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_pointer[region] <= '0;
      end else begin
        issue_pointer[region] <= region_wrap(1'(region), issue_pointer[region] + {4'd0, engine_length[region]});
      end
    end

    // Record index
    clock_gate u_engine_index_gate (
      .clk         (clk),
      .enable      (queue_issue_take[region]),
      .test_enable (scan_en),
      .gated_clk   (engine_index_clk)
    );

    always_ff @(posedge engine_index_clk) begin
      stored_index <= queue_issue_index[region];
    end

    assign engine_index[region] = stored_index;

    // Offset and beats left
    clock_gate u_engine_position_gate (
      .clk         (clk),
      .enable      (engine_position_load),
      .test_enable (scan_en),
      .gated_clk   (engine_position_clk)
    );

    always_ff @(posedge engine_position_clk) begin
      if (queue_issue_take[region]) begin
        stored_offset <= queue_issue_start[region];
        stored_left   <= queue_issue_beats[region];
      end else begin
        stored_offset <= (stored_offset + {11'd0, engine_length[region]}) & size_mask;
        stored_left   <= stored_left - {5'd0, engine_length[region]};
      end
    end

    assign engine_offset[region] = stored_offset;
    assign engine_left[region]   = stored_left;
  end

  // ----------------------------------------------------------------------------
  // Request arbitration: pointer writes first, then the two regions in turn
  // ----------------------------------------------------------------------------

  logic        request_valid;
  logic        request_ready;
  logic [31:0] request_address;
  logic [3:0]  request_length;
  logic        publish_any;
  logic        publish_region;
  logic        publish_grant;
  logic [7:0]  publish_index;
  logic [15:0] publish_offset;
  logic        burst_region;
  logic        record_end;

  assign publish_any    = (queue_head_ready[0] && !queue_head_covered[0])
                          || (queue_head_ready[1] && !queue_head_covered[1]);
  assign publish_region = !(queue_head_ready[0] && !queue_head_covered[0]);
  assign publish_index  = queue_head_index[publish_region];
  assign publish_offset = (queue_head_start[publish_region] + {6'd0, queue_head_beats[publish_region]}) & size_mask;
  assign burst_region   = engine_ready[1] && (!engine_ready[0] || engine_turn);

  always_comb begin
    request_valid   = publish_any || engine_ready[0] || engine_ready[1];
    publish_grant   = request_ready && publish_any;
    engine_grant[0] = request_ready && !publish_any && engine_ready[0] && !burst_region;
    engine_grant[1] = request_ready && !publish_any && burst_region;
    if (publish_any) begin
      request_address = pointer_base + {21'd0, publish_index, 3'd0};
      request_length  = 4'd0;
    end else begin
      request_address = engine_address[burst_region];
      request_length  = 4'(engine_length[burst_region] - 5'd1);
    end
    record_end = engine_left[burst_region] == {5'd0, engine_length[burst_region]};
    for (int region = 0; region < 2; region++) begin
      queue_retire[region] = (queue_head_ready[region] && queue_head_covered[region])
                             || (publish_grant && publish_region == 1'(region));
    end
  end

  // ----------------------------------------------------------------------------
  // Issued bursts: data read order and response order
  // ----------------------------------------------------------------------------

  logic        track_pointer [TRACK_DEPTH];
  logic        track_region  [TRACK_DEPTH];
  logic        track_end     [TRACK_DEPTH];
  logic [15:0] track_value   [TRACK_DEPTH];
  logic [1:0]  track_tail;
  logic [1:0]  read_head;
  logic [1:0]  response_head;
  logic [2:0]  read_count;
  logic        request_take;
  logic        response_valid;
  logic        response_error;

  assign request_take = request_valid && request_ready;

  for (genvar entry = 0; entry < TRACK_DEPTH; entry++) begin : g_track
    logic        track_load;
    logic        track_clk;
    logic        stored_pointer;
    logic        stored_region;
    logic        stored_end;
    logic [15:0] stored_value;

    assign track_load = request_take && track_tail == 2'(entry);

    clock_gate u_track_gate (
      .clk         (clk),
      .enable      (track_load),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk) begin
      stored_pointer <= publish_any;
      stored_region  <= publish_any ? publish_region : burst_region;
      stored_end     <= !publish_any && record_end;
      stored_value   <= publish_any ? publish_offset
                                    : {3'd0, issue_pointer[burst_region], request_length};
    end

    assign track_pointer[entry] = stored_pointer;
    assign track_region[entry]  = stored_region;
    assign track_end[entry]     = stored_end;
    assign track_value[entry]   = stored_value;
  end

  // ----------------------------------------------------------------------------
  // Burst buffer reads into the data FIFO
  // ----------------------------------------------------------------------------

  logic        fetch_go;
  logic        fetch_last;
  logic        fetch_credit;
  logic [3:0]  fetch_beat;
  logic        fetch_valid [1:2];
  logic        fetch_pointer [1:2];
  logic [15:0] fetch_value [1:2];
  logic [63:0] fifo_word [FIFO_DEPTH];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        fifo_pop;
  logic        fetch_region;
  logic [15:0] fetch_track;
  logic [8:0]  fetch_offset;
  logic        fetch_beat_clk;

  assign fetch_region = track_region[read_head];
  assign fetch_track  = track_value[read_head];
  assign fetch_credit = (fifo_count + 3'(fetch_valid[1]) + 3'(fetch_valid[2])) < 3'(FIFO_DEPTH);
  assign fetch_go     = (read_count != 3'd0) && fetch_credit;
  assign fetch_last   = track_pointer[read_head] || (fetch_beat == fetch_track[3:0]);

  assign axb0_b_enable  = fetch_go && !track_pointer[read_head];
  assign fetch_offset   = region_wrap(fetch_region, fetch_track[12:4] + {5'd0, fetch_beat});
  assign axb0_b_address = region_address(fetch_region, fetch_offset);
  assign axb1_b_enable  = axb0_b_enable;
  assign axb1_b_address = axb0_b_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_tail     <= '0;
      read_head      <= '0;
      response_head  <= '0;
      read_count     <= '0;
      fetch_valid[1] <= 1'b0;
      fetch_valid[2] <= 1'b0;
      fifo_head      <= '0;
      fifo_tail      <= '0;
      fifo_count     <= '0;
    end else begin
      track_tail    <= track_tail + 2'(request_take);
      read_head     <= read_head + 2'(fetch_go && fetch_last);
      response_head <= response_head + 2'(response_valid);
      read_count    <= read_count + 3'(request_take) - 3'(fetch_go && fetch_last);
      fetch_valid[1] <= fetch_go;
      fetch_valid[2] <= fetch_valid[1];
      fifo_tail  <= fifo_tail + 2'(fetch_valid[2]);
      fifo_head  <= fifo_head + 2'(fifo_pop);
      fifo_count <= fifo_count + 3'(fetch_valid[2]) - 3'(fifo_pop);
    end
  end

  // Beat of the burst being read
  clock_gate u_fetch_beat_gate (
    .clk         (clk),
    .enable      (fetch_go),
    .test_enable (scan_en),
    .gated_clk   (fetch_beat_clk)
  );

  always_ff @(posedge fetch_beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_beat <= '0;
    end else begin
      fetch_beat <= fetch_last ? 4'd0 : fetch_beat + 4'd1;
    end
  end

  // Write pointer, used words and words not yet issued of each region
  for (genvar region = 0; region < 2; region++) begin : g_region
    logic write_pointer_load;
    logic free_load;
    logic used_load;
    logic pending_load;
    logic write_pointer_clk;
    logic used_clk;
    logic pending_clk;

    assign write_pointer_load = axb_write && axb_region == 1'(region);
    assign free_load          = axb0_b_enable && fetch_region == 1'(region);
    assign used_load          = write_pointer_load || free_load;
    assign pending_load       = write_pointer_load || engine_grant[region];

    clock_gate u_write_pointer_gate (
      .clk         (clk),
      .enable      (write_pointer_load),
      .test_enable (scan_en),
      .gated_clk   (write_pointer_clk)
    );

    always_ff @(posedge write_pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[region] <= '0;
      end else begin
        write_pointer[region] <= region_wrap(1'(region), write_pointer[region] + 9'd1);
      end
    end

    clock_gate u_used_gate (
      .clk         (clk),
      .enable      (used_load),
      .test_enable (scan_en),
      .gated_clk   (used_clk)
    );

    always_ff @(posedge used_clk or negedge rst_n) begin
      if (!rst_n) begin
        region_used[region] <= '0;
      end else begin
        region_used[region] <= region_used[region] + 9'(write_pointer_load) - 9'(free_load);
      end
    end

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_load),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        region_pending[region] <= '0;
      end else begin
        region_pending[region] <= region_pending[region] + 9'(write_pointer_load)
                                  - (engine_grant[region] ? {4'd0, engine_length[region]} : 9'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_pointer[1] <= track_pointer[read_head];
    fetch_value[1]   <= fetch_track;
    fetch_pointer[2] <= fetch_pointer[1];
    fetch_value[2]   <= fetch_value[1];
  end

  // Data FIFO entries
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic        fifo_word_load;
    logic        fifo_word_clk;
    logic [63:0] stored_word;

    assign fifo_word_load = fetch_valid[2] && fifo_tail == 2'(entry);

    clock_gate u_fifo_word_gate (
      .clk         (clk),
      .enable      (fifo_word_load),
      .test_enable (scan_en),
      .gated_clk   (fifo_word_clk)
    );

    always_ff @(posedge fifo_word_clk) begin
      stored_word <= fetch_pointer[2] ? {45'd0, fetch_value[2], 3'd0} : {axb1_b_q, axb0_b_q};
    end

    assign fifo_word[entry] = stored_word;
  end

  // ----------------------------------------------------------------------------
  // AXI write master
  // ----------------------------------------------------------------------------

  axi_write_master u_axi_write_master (
    .clk             (clk),
    .hard_rst_n      (hard_rst_n),
    .scan_en         (scan_en),
    .drain_request   (drain_request),
    .drain_done      (drain_done),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_address (request_address),
    .request_length  (request_length),
    .data_valid      (fifo_count != 3'd0),
    .data_ready      (fifo_pop),
    .data            (fifo_word[fifo_head]),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready)
  );

  // ----------------------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int region = 0; region < 2; region++) begin
      queue_complete[region] = response_valid && !track_pointer[response_head]
                               && track_end[response_head] && (track_region[response_head] == 1'(region));
    end
  end

  // ----------------------------------------------------------------------------
  // Flow control, idle and counters
  // ----------------------------------------------------------------------------

  logic             path_ready_q;
  logic             ring_idle_q;
  count_increment_t drops_q;
  count_increment_t errors_q;
  count_increment_t records_q;
  count_increment_t sections_q;

  assign settings_idle = (pes_count == '0) && (aux_count == '0) && !pes_open && !pes_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_ready_q <= 1'b0;
      ring_idle_q  <= 1'b0;
      drops_q      <= '0;
      errors_q     <= '0;
      records_q    <= '0;
      sections_q   <= '0;
    end else begin
      path_ready_q <= init_done
                      && (region_used[0] <= PES_READY)
                      && (pes_count <= QUEUE_READY);
      ring_idle_q  <= init_done && settings_idle && (aux_state == AUX_IDLE)
                      && (response_head == track_tail) && (fifo_count == 3'd0);
      drops_q      <= 4'(pes_slot && !pes_fit) + 4'(aux_drop);
      errors_q     <= 4'(response_error);
      records_q    <= 4'(pes_alloc) + 4'(aux_alloc);
      sections_q   <= 4'(aux_alloc && aux_source == SOURCE_SECTION);
    end
  end

  assign path_ready               = path_ready_q;
  assign ring_idle                = ring_idle_q;
  assign count_ring_full_drops    = drops_q;
  assign count_axi_errors         = errors_q;
  assign count_records_written    = records_q;
  assign count_sections_delivered = sections_q;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  a_pes_cached : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pes_slot) || (pes_hit != '0));

  a_pes_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pes_write) || (region_used[0] != PES_WORDS));

  a_pes_records : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pes_alloc) || (pes_count != 6'(1 << PES_QUEUE_BITS)));

  a_pes_beats : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pes_alloc) || (pes_beats < 10'(1 << PES_BEATS_BITS)));

  a_read_write_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(ctx1_a_enable && ctx1_b_enable) || (ctx1_a_address != ctx1_b_address));

  a_buffer_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(axb0_a_enable && axb0_b_enable) || (axb0_a_address != axb0_b_address));

  // The reset is unknown until the first hard reset, so the property is
  // judged only while it is known low.
  a_memories_quiet : assert property (@(posedge clk)
    !(rst_n === 1'b0) || (!ctx1_a_enable && !ctx1_b_enable && !axb0_a_enable && !axb0_b_enable));

endmodule
