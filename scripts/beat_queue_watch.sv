// ==============================================================================
// beat_queue_watch.sv : beat queue terms bound into the section assembler
// ==============================================================================

module beat_queue_watch (
  input  logic       beat_queue_clk,
  input  logic       rst_n,
  input  logic       section_valid,
  input  logic       section_last,
  input  logic [2:0] beat_fill,
  input  logic       bq_head,
  input  logic       bq_tail,
  input  logic       bq_last [2],
  (* keep *) output logic       last_seen,
  (* keep *) output logic [1:0] last_written,
  (* keep *) output logic       queue_in_order
);

  // section_last means something only with section_valid, by the valid and
  // ready rule of the section records.
  assign last_seen = section_valid && section_last;

  // Slots written since reset
  // The flags run on the queue's own gated clock. scan_en also opens that
  // gate and moves the tail without a beat, so beat_fill and the pointers
  // alone cannot tell which slots were written.
  logic slot_written [2];

  always_ff @(posedge beat_queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written <= '{default: 1'b0};
    end else begin
      slot_written[bq_tail] <= 1'b1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      last_written[slot] = slot_written[slot] && bq_last[slot];
    end
  end

  // Write order and reads
  // Slot 0 is written first and slot 1 second, and until slot 1 is written
  // bq_tail tells whether slot 0 is. No beat is popped before slot 0 is
  // written, and every queued beat is read from a written slot.
  assign queue_in_order = (!slot_written[1] || slot_written[0]) &&
                          (slot_written[1] || (bq_tail == slot_written[0])) &&
                          (slot_written[0] || !bq_head) &&
                          ((beat_fill == 3'd0) || slot_written[bq_head]) &&
                          ((beat_fill <= 3'd1) || slot_written[1]);

endmodule

bind section_assembler beat_queue_watch u_beat_queue_watch (
  .beat_queue_clk, .rst_n, .section_valid, .section_last, .beat_fill, .bq_head, .bq_tail, .bq_last,
  .last_seen (), .last_written (), .queue_in_order ()
);

bind section_assembler_unreset beat_queue_watch u_beat_queue_watch (
  .beat_queue_clk, .rst_n, .section_valid, .section_last, .beat_fill, .bq_head, .bq_tail, .bq_last,
  .last_seen (), .last_written (), .queue_in_order ()
);
