// ==============================================================================
// beat_queue_watch.sv : beat queue terms bound into the section assembler
// ==============================================================================

module beat_queue_watch (
  input  logic       section_valid,
  input  logic       section_last,
  input  logic [2:0] beat_fill,
  input  logic       bq_head,
  input  logic       bq_tail,
  input  logic       bq_last [2],
  (* keep *) output logic       last_seen,
  (* keep *) output logic [1:0] last_held,
  (* keep *) output logic       pointers_in_step
);

  // section_last means something only with section_valid, by the valid and
  // ready rule of the section records.
  assign last_seen = section_valid && section_last;

  // bq_last of the slots that hold a beat
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      last_held[slot] = ((beat_fill > 3'd1) || ((beat_fill == 3'd1) && (bq_head == 1'(slot)))) && bq_last[slot];
    end
  end

  assign pointers_in_step = (bq_tail == (bq_head ^ beat_fill[0]));

endmodule

bind section_assembler beat_queue_watch u_beat_queue_watch (
  .section_valid, .section_last, .beat_fill, .bq_head, .bq_tail, .bq_last,
  .last_seen (), .last_held (), .pointers_in_step ()
);

bind section_assembler_unreset beat_queue_watch u_beat_queue_watch (
  .section_valid, .section_last, .beat_fill, .bq_head, .bq_tail, .bq_last,
  .last_seen (), .last_held (), .pointers_in_step ()
);
