// ==============================================================================
// ring_record_queue.sv : records of one burst buffer region
// ==============================================================================

module ring_record_queue #(
  parameter int DEPTH_BITS = 4,
  parameter int OTHER_BITS = 2,
  parameter int BEATS_BITS = 10
) (
  input  logic                  clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  scan_en,

  // Allocation
  input  logic                  push,
  input  logic [7:0]            push_index,
  input  logic [15:0]           push_start,
  input  logic [9:0]            push_beats,
  input  logic                  push_wait,
  input  logic [OTHER_BITS:0]   push_wait_pointer,
  output logic [DEPTH_BITS:0]   alloc_pointer,
  output logic [DEPTH_BITS:0]   count,

  // Burst issue
  output logic                  issue_valid,
  output logic [7:0]            issue_index,
  output logic [15:0]           issue_start,
  output logic [9:0]            issue_beats,
  input  logic                  issue_take,

  // Write responses
  input  logic                  complete,

  // Pointer publication
  output logic                  head_ready,
  output logic                  head_covered,
  output logic [7:0]            head_index,
  output logic [15:0]           head_start,
  output logic [9:0]            head_beats,
  input  logic                  retire,
  output logic [DEPTH_BITS:0]   retire_pointer,
  input  logic [OTHER_BITS:0]   other_retire_pointer,

  // Pending records of one index
  input  logic [7:0]            match_index,
  output logic                  match
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [7:0]          entry_index   [DEPTH];
  logic [15:0]         entry_start   [DEPTH];
  logic [9:0]          entry_beats   [DEPTH];
  logic [OTHER_BITS:0] entry_pointer [DEPTH];
  logic [DEPTH-1:0]    entry_valid;
  logic [DEPTH-1:0]    entry_wait;

  logic [DEPTH_BITS:0] issue_pointer;
  logic [DEPTH_BITS:0] complete_pointer;

  logic [DEPTH_BITS-1:0] alloc_slot;
  logic [DEPTH_BITS-1:0] issue_slot;
  logic [DEPTH_BITS-1:0] head_slot;
  logic [DEPTH_BITS-1:0] next_slot;
  logic                  head_complete;
  logic                  next_complete;

  assign alloc_slot = alloc_pointer[DEPTH_BITS-1:0];
  assign issue_slot = issue_pointer[DEPTH_BITS-1:0];
  assign head_slot  = retire_pointer[DEPTH_BITS-1:0];
  assign next_slot  = head_slot + 1'b1;

  // ----------------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------------

  // Pointers of four bits or more run on gated clocks, shorter ones on clk.
  if (DEPTH_BITS >= 3) begin : g_gated_pointers
    logic alloc_pointer_clk;
    logic issue_pointer_clk;
    logic complete_pointer_clk;
    logic retire_pointer_clk;

    clock_gate u_alloc_pointer_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (alloc_pointer_clk)
    );

    always_ff @(posedge alloc_pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc_pointer <= '0;
      end else begin
        alloc_pointer <= alloc_pointer + (DEPTH_BITS+1)'(1);
      end
    end

    clock_gate u_issue_pointer_gate (
      .clk         (clk),
      .enable      (issue_take),
      .test_enable (scan_en),
      .gated_clk   (issue_pointer_clk)
    );

    always_ff @(posedge issue_pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_pointer <= '0;
      end else begin
        issue_pointer <= issue_pointer + (DEPTH_BITS+1)'(1);
      end
    end

    clock_gate u_complete_pointer_gate (
      .clk         (clk),
      .enable      (complete),
      .test_enable (scan_en),
      .gated_clk   (complete_pointer_clk)
    );

    always_ff @(posedge complete_pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        complete_pointer <= '0;
      end else begin
        complete_pointer <= complete_pointer + (DEPTH_BITS+1)'(1);
      end
    end

    clock_gate u_retire_pointer_gate (
      .clk         (clk),
      .enable      (retire),
      .test_enable (scan_en),
      .gated_clk   (retire_pointer_clk)
    );

    always_ff @(posedge retire_pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        retire_pointer <= '0;
      end else begin
        retire_pointer <= retire_pointer + (DEPTH_BITS+1)'(1);
      end
    end
  end else begin : g_free_pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc_pointer    <= '0;
        issue_pointer    <= '0;
        complete_pointer <= '0;
        retire_pointer   <= '0;
      end else begin
        alloc_pointer    <= alloc_pointer + (DEPTH_BITS+1)'(push);
        issue_pointer    <= issue_pointer + (DEPTH_BITS+1)'(issue_take);
        complete_pointer <= complete_pointer + (DEPTH_BITS+1)'(complete);
        retire_pointer   <= retire_pointer + (DEPTH_BITS+1)'(retire);
      end
    end
  end

  assign count = alloc_pointer - retire_pointer;

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  // Each slot's registers are its own, so that the table stays registers on
  // separate gated clocks rather than one memory.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                entry_load;
    logic                entry_clk;
    logic [7:0]          stored_index;
    logic [15:0]         stored_start;
    logic [BEATS_BITS-1:0] stored_beats;
    logic [OTHER_BITS:0] stored_pointer;

    assign entry_load = push && alloc_slot == DEPTH_BITS'(slot);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_index   <= push_index;
      stored_start   <= push_start;
      stored_beats   <= push_beats[BEATS_BITS-1:0];
      stored_pointer <= push_wait_pointer;
    end

    assign entry_index[slot]   = stored_index;
    assign entry_start[slot]   = stored_start;
    assign entry_beats[slot]   = 10'(stored_beats);
    assign entry_pointer[slot] = stored_pointer;
  end

  // A record of an index that also has older records pending in the other region
  // waits for them to retire, so the published offset of a ring never goes back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_wait  <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && alloc_slot == DEPTH_BITS'(slot)) begin
          entry_valid[slot] <= 1'b1;
          entry_wait[slot]  <= push_wait;
        end else begin
          if (retire && head_slot == DEPTH_BITS'(slot)) begin
            entry_valid[slot] <= 1'b0;
          end
          if (other_retire_pointer == entry_pointer[slot]) begin
            entry_wait[slot] <= 1'b0;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  assign issue_valid = issue_pointer != alloc_pointer;
  assign issue_index = entry_index[issue_slot];
  assign issue_start = entry_start[issue_slot];
  assign issue_beats = entry_beats[issue_slot];

  assign head_complete = retire_pointer != complete_pointer;
  assign next_complete = (complete_pointer - retire_pointer) > (DEPTH_BITS+1)'(1);

  assign head_ready   = head_complete && !entry_wait[head_slot];
  assign head_covered = next_complete && (entry_index[next_slot] == entry_index[head_slot]);
  assign head_index   = entry_index[head_slot];
  assign head_start   = entry_start[head_slot];
  assign head_beats   = entry_beats[head_slot];

  always_comb begin
    match = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      match = match | (entry_valid[slot] && entry_index[slot] == match_index);
    end
  end

  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push) || (count != (DEPTH_BITS+1)'(DEPTH)));

  a_issue_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(complete) || (complete_pointer != issue_pointer));

  a_retire_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(retire) || (head_complete));

endmodule
