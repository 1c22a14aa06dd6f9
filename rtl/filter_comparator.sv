// ==============================================================================
// filter_comparator.sv : one section header against the filter sweep
// ==============================================================================

module filter_comparator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [63:0] load_header,
  input  logic [5:0]  load_first,
  input  logic [5:0]  load_last,
  input  logic [4:0]  load_tag,
  input  logic [5:0]  filter_index,
  input  logic [63:0] filter_value,
  input  logic [63:0] filter_mask,
  input  logic [5:0]  compare_index,
  output logic        busy,
  output logic        ending,
  output logic        done,
  output logic [4:0]  result_tag,
  output logic        result_match,
  output logic [5:0]  result_filter
);

  // ----------------------------------------------------------------------------
  // Pending header
  // ----------------------------------------------------------------------------

  logic        header_clk;
  logic [63:0] header;
  logic [5:0]  first;
  logic [5:0]  last;
  logic [5:0]  last_index;
  logic [4:0]  tag;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header     <= '0;
      first      <= '0;
      last       <= '0;
      last_index <= '0;
      tag        <= '0;
    end else begin
      header     <= load_header;
      first      <= load_first;
      last       <= load_last;
      last_index <= filter_index;
      tag        <= load_tag;
    end
  end

  // ----------------------------------------------------------------------------
  // Byte compare
  // ----------------------------------------------------------------------------

  // The sweep ends with the filter read in the cycle of the load, so a new
  // header can be loaded in that cycle: the compare stage below still holds
  // the last filter's mismatch and tag.
  logic [63:0] difference;
  logic [7:0]  byte_mismatch;
  logic [7:0]  mismatch;
  logic        in_range;
  logic        compare_live;
  logic        compare_end;

  assign ending     = busy && (filter_index == last_index);
  assign difference = (header ^ filter_value) & filter_mask;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      byte_mismatch[lane] = |difference[8*lane +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch     <= '0;
      in_range     <= 1'b0;
      compare_live <= 1'b0;
      compare_end  <= 1'b0;
      result_tag   <= '0;
    end else begin
      mismatch     <= byte_mismatch;
      in_range     <= (filter_index >= first) && (filter_index <= last);
      compare_live <= busy;
      compare_end  <= ending;
      result_tag   <= tag;
    end
  end

  // ----------------------------------------------------------------------------
  // Lowest match
  // ----------------------------------------------------------------------------

  logic       hit;
  logic       lower;
  logic       found;
  logic [5:0] lowest;
  logic       lowest_load;
  logic       lowest_clk;

  assign hit           = compare_live && in_range && (mismatch == 8'd0);
  assign lower         = !found || (compare_index < lowest);
  assign done          = compare_end;
  assign result_match  = found || hit;
  assign result_filter = (hit && lower) ? compare_index : lowest;
  assign lowest_load   = !compare_end && hit && lower;

  clock_gate u_lowest_gate (
    .clk         (clk),
    .enable      (lowest_load),
    .test_enable (scan_en),
    .gated_clk   (lowest_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      found <= 1'b0;
    end else begin
      busy <= load || (busy && !ending);
      if (compare_end) begin
        found <= 1'b0;
      end else if (hit && lower) begin
        found <= 1'b1;
      end
    end
  end

  always_ff @(posedge lowest_clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest <= '0;
    end else begin
      lowest <= compare_index;
    end
  end

endmodule
