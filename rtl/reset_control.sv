// ==============================================================================
// reset_control.sv : core reset sequencing, drain handshake and BIST start
// ==============================================================================

module reset_control (
  input  logic clk,
  input  logic hard_rst_n,
  input  logic test_mode,

  // Reset pin and its synchronized level
  input  logic core_rst_n,
  input  logic core_run,

  // AXI master drain
  output logic drain_request,
  input  logic drain_done,

  // Internal core reset
  output logic rst_n,

  // BIST pins
  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail,

  // BIST engines
  output logic bist_run,
  input  logic bist_a_done,
  input  logic bist_a_fail,
  input  logic bist_a_busy,
  input  logic bist_b_done,
  input  logic bist_b_fail,
  input  logic bist_b_busy
);

  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_HOLD,
    STATE_BIST_DRAIN,
    STATE_BIST_TEST
  } state_t;

  state_t state;
  logic   core_released;
  logic   start_sample;
  logic   start_previous;
  logic   bist_request;
  logic   bist_finished;
  logic   release_ready;

  // BIST start edge
  // The edge flops clear to 1, so a level already high at reset starts nothing.
  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      start_sample   <= 1'b1;
      start_previous <= 1'b1;
    end else begin
      start_sample   <= bist_start;
      start_previous <= start_sample;
    end
  end

  assign bist_request  = start_sample & ~start_previous;
  assign bist_finished = bist_a_done & bist_b_done;
  assign release_ready = drain_done & ~bist_a_busy & ~bist_b_busy;

  // Sequencer
  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      state <= STATE_HOLD;
    end else if (!core_run) begin
      state <= STATE_HOLD;
    end else begin
      case (state)
        STATE_RUN: begin
          if (bist_request) begin
            state <= STATE_BIST_DRAIN;
          end
        end
        STATE_HOLD: begin
          if (release_ready) begin
            state <= STATE_RUN;
          end
        end
        STATE_BIST_DRAIN: begin
          if (drain_done) begin
            state <= STATE_BIST_TEST;
          end
        end
        default: begin
          if (bist_finished) begin
            state <= STATE_HOLD;
          end
        end
      endcase
    end
  end

  // Drain and reset
  // drain_request is decoded from flops and rises one cycle ahead of the reset
  // flop, so the master stops taking requests before the ring writer resets.
  assign drain_request = ~core_run | (state != STATE_RUN);
  assign bist_run      = (state == STATE_BIST_TEST);

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      core_released <= 1'b0;
    end else begin
      core_released <= core_run & ((state == STATE_RUN) | ((state == STATE_HOLD) & release_ready));
    end
  end

  // The pin drives the core reset directly in test mode, so scan controls it.
  assign rst_n = test_mode ? core_rst_n : core_released;

  // BIST result
  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (!core_run | ((state == STATE_RUN) & bist_request)) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if ((state == STATE_BIST_TEST) & bist_finished) begin
      bist_done <= 1'b1;
      bist_fail <= bist_a_fail | bist_b_fail;
    end
  end

endmodule
