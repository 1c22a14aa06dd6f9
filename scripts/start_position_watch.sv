// ==============================================================================
// start_position_watch.sv : start_position where a start can read it
// ==============================================================================

module start_position_watch (
  input  logic       start_valid,
  input  logic       starts_stopped,
  input  logic [8:0] start_position,
  (* keep *) output logic [8:0] position_seen
);

  // start_here compares lane positions with start_position only while
  // start_valid is set and starts_stopped is clear.
  assign position_seen = (start_valid && !starts_stopped) ? start_position : 9'd0;

endmodule

bind section_assembler start_position_watch u_start_position_watch (
  .start_valid, .starts_stopped, .start_position, .position_seen ()
);

bind section_assembler_mutant start_position_watch u_start_position_watch (
  .start_valid, .starts_stopped, .start_position, .position_seen ()
);
