// ==============================================================================
// filter_match.sv : filter memories and the section comparators
// ==============================================================================

module filter_match
  import tsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sections from the assembler
  input  logic        match_valid,
  output logic        match_ready,
  input  logic [63:0] match_header,
  input  logic [5:0]  match_first,
  input  logic [5:0]  match_last,
  input  logic [4:0]  match_tag,

  // results to the assembler
  output logic        result_valid,
  output logic [4:0]  result_tag,
  output logic        result_match,
  output logic [5:0]  result_filter,

  // filter writes
  input  logic        filter_write_valid,
  input  logic [5:0]  filter_write_number,
  input  logic [63:0] filter_write_value,
  input  logic [63:0] filter_write_mask,
  output logic        filter_write_done,

  // filter values
  output logic        flt0_enable,
  output logic        flt0_write,
  output logic [5:0]  flt0_address,
  output logic [63:0] flt0_data,
  input  logic [63:0] flt0_q,

  // filter masks
  output logic        flt1_enable,
  output logic        flt1_write,
  output logic [5:0]  flt1_address,
  output logic [63:0] flt1_data,
  input  logic [63:0] flt1_q,

  output logic        comparators_busy,
  output logic        init_done
);

  localparam int K = FILTER_COMPARATORS;

  // Never-matching filter: table_id 0xFF is stuffing and never reaches a comparator.
  localparam logic [63:0] FILTER_NEVER = {8'hFF, 56'd0};

  // ----------------------------------------------------------------------------
  // Sweep and writes
  // ----------------------------------------------------------------------------

  logic       running;
  logic       initializing;
  logic [5:0] sweep;
  logic [1:0] settle;
  logic       write_now;
  logic       any_busy;
  logic [5:0] filter_index;
  logic [5:0] compare_index;

  assign initializing  = running && !init_done;
  assign write_now     = init_done && filter_write_valid && !any_busy && !filter_write_done;
  assign filter_index  = sweep - 6'd2;
  assign compare_index = sweep - 6'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running           <= 1'b0;
      init_done         <= 1'b0;
      sweep             <= '0;
      settle            <= '0;
      filter_write_done <= 1'b0;
    end else begin
      running           <= 1'b1;
      sweep             <= running ? sweep + 6'd1 : 6'd0;
      filter_write_done <= write_now;
      if (initializing && (sweep == 6'd63)) begin
        init_done <= 1'b1;
      end

      // Reads resume after a write, so no window may start until q is a read again.
      if (initializing || write_now) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  always_comb begin
    flt0_enable  = running;
    flt0_write   = initializing || write_now;
    flt0_address = write_now ? filter_write_number : sweep;
    flt0_data    = initializing ? FILTER_NEVER : filter_write_value;
    flt1_enable  = flt0_enable;
    flt1_write   = flt0_write;
    flt1_address = flt0_address;
    flt1_data    = initializing ? FILTER_NEVER : filter_write_mask;
  end

  // ----------------------------------------------------------------------------
  // Comparator choice
  // ----------------------------------------------------------------------------

  logic [K-1:0] busy;
  logic [K-1:0] ending;
  logic [K-1:0] load;
  logic [K-1:0] done;
  logic [4:0]   tag    [K];
  logic         found  [K];
  logic [5:0]   lowest [K];

  assign any_busy         = |busy;
  assign comparators_busy = any_busy;
  // A comparator takes its next header in the cycle its sweep ends.
  assign match_ready      = init_done && !filter_write_valid && (settle == 2'd0) && ((~busy | ending) != '0);

  always_comb begin
    logic taken;
    taken = 1'b0;
    load  = '0;
    for (int unit = 0; unit < K; unit++) begin
      if ((!busy[unit] || ending[unit]) && !taken) begin
        load[unit] = match_valid && match_ready;
        taken      = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Comparators
  // ----------------------------------------------------------------------------

  for (genvar unit = 0; unit < K; unit++) begin : g_comparator
    filter_comparator u_comparator (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (load[unit]),
      .load_header   (match_header),
      .load_first    (match_first),
      .load_last     (match_last),
      .load_tag      (match_tag),
      .filter_index  (filter_index),
      .filter_value  (flt0_q),
      .filter_mask   (flt1_q),
      .compare_index (compare_index),
      .busy          (busy[unit]),
      .ending        (ending[unit]),
      .done          (done[unit]),
      .result_tag    (tag[unit]),
      .result_match  (found[unit]),
      .result_filter (lowest[unit])
    );
  end

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  // Sweeps start at most one a cycle, so at most one comparator is done.
  logic [4:0] done_tag;
  logic       done_match;
  logic [5:0] done_filter;

  always_comb begin
    done_tag    = '0;
    done_match  = 1'b0;
    done_filter = '0;
    for (int unit = 0; unit < K; unit++) begin
      done_tag    = done_tag | (tag[unit] & {5{done[unit]}});
      done_match  = done_match | (found[unit] & done[unit]);
      done_filter = done_filter | (lowest[unit] & {6{done[unit]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_tag    <= '0;
      result_match  <= 1'b0;
      result_filter <= '0;
    end else begin
      result_valid  <= (done != '0);
      result_tag    <= done_tag;
      result_match  <= done_match;
      result_filter <= done_filter;
    end
  end

endmodule
