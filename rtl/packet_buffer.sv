// ==============================================================================
// packet_buffer.sv : input packet slots, write arbitration and reader
// ==============================================================================

module packet_buffer
  import tsd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Front ends
  input  logic [PORTS-1:0]              fe_request,
  input  logic [PORTS-1:0][31:0]        fe_word,
  input  logic [PORTS-1:0][5:0]         fe_word_index,
  input  logic [PORTS-1:0]              fe_keep,
  input  logic [PORTS-1:0][31:0]        fe_stamp,
  input  logic [PORTS-1:0]              fe_locked,
  input  logic [PORTS-1:0]              fe_sync_error,
  input  logic [PORTS-1:0]              fe_transport_error,
  input  logic [PORTS-1:0]              fe_reserved_drop,
  input  logic [PORTS-1:0]              fe_lock_loss,
  output logic [1:0]                    fe_write_phase,
  output logic [31:0]                   fe_arrival_time,

  // IPB0 and IPB1
  output logic                          ipb0_a_enable,
  output logic                          ipb0_a_write,
  output logic [8:0]                    ipb0_a_address,
  output logic [31:0]                   ipb0_a_data,
  output logic                          ipb0_b_enable,
  output logic                          ipb0_b_write,
  output logic [8:0]                    ipb0_b_address,
  output logic [31:0]                   ipb0_b_data,
  input  logic [31:0]                   ipb0_b_q,
  output logic                          ipb1_a_enable,
  output logic                          ipb1_a_write,
  output logic [8:0]                    ipb1_a_address,
  output logic [31:0]                   ipb1_a_data,
  output logic                          ipb1_b_enable,
  output logic                          ipb1_b_write,
  output logic [8:0]                    ipb1_b_address,
  output logic [31:0]                   ipb1_b_data,
  input  logic [31:0]                   ipb1_b_q,

  // Packet stream
  input  logic                          path_ready,
  input  logic                          command_done,
  output logic                          rd_valid,
  output logic [31:0]                   rd_word,
  output logic                          rd_first,
  output logic                          rd_last,
  output logic [2:0]                    rd_port,
  output logic [31:0]                   rd_stamp,
  output logic                          rd_command,

  // Status
  output logic [31:0]                   time_count,
  output logic [PORTS-1:0]              lock_state,
  output count_increment_t              count_packets_accepted,
  output count_increment_t              count_overflow_drops,
  output count_increment_t              count_sync_errors,
  output count_increment_t              count_transport_errors,
  output count_increment_t              count_reserved_drops,
  output count_increment_t              count_lock_losses
);

  localparam int         SLOTS     = 2 * PORTS;
  localparam logic [5:0] LAST_WORD = 6'(PACKET_WORDS - 1);

  function automatic count_increment_t count_ones(input logic [PORTS-1:0] events);
    count_increment_t total;
    total = '0;
    for (int i = 0; i < PORTS; i++) begin
      total = total + count_increment_t'(events[i]);
    end
    return total;
  endfunction

  // ----------------------------------------------------------------------------
  // Time counter
  // ----------------------------------------------------------------------------

  // The upper half takes a carry registered one cycle early, so no carry
  // chain is longer than 16 bits. The two low bits are the write phase.
  logic [1:0]  write_phase;
  logic [15:0] time_low;
  logic [15:0] time_high;
  logic        low_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low  <= '0;
      low_carry <= 1'b0;
    end else begin
      time_low  <= time_low + 16'd1;
      low_carry <= (time_low == 16'hFFFE);
    end
  end

  // Upper half
  logic time_high_load;
  logic time_high_clk;

  assign time_high_load = low_carry;

  clock_gate u_time_high_gate (
    .clk         (clk),
    .enable      (time_high_load),
    .test_enable (scan_en),
    .gated_clk   (time_high_clk)
  );

  always_ff @(posedge time_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
    end else begin
      time_high <= time_high + 16'(low_carry);
    end
  end

  assign time_count  = {time_high, time_low};
  assign write_phase = time_low[1:0];

  // The front ends see the counter one cycle late, the delay of their pin
  // register, so a stamp holds the value of the cycle its byte was on the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_arrival_time <= '0;
    end else begin
      fe_arrival_time <= time_count;
    end
  end

  assign fe_write_phase = write_phase;

  // ----------------------------------------------------------------------------
  // Slot state
  // ----------------------------------------------------------------------------

  logic [SLOTS-1:0]       slot_full;
  logic [PORTS-1:0]       slot_newest;
  logic [SLOTS-1:0][31:0] slot_stamp;
  logic [1:0]             host_command;
  logic [PORTS-1:0]       write_active;
  logic [PORTS-1:0]       write_slot;

  logic                   reading;
  logic [3:0]             read_slot;
  logic [5:0]             read_word;
  logic                   read_last;

  // ----------------------------------------------------------------------------
  // Write arbitration
  // ----------------------------------------------------------------------------

  // Port p owns slots 2p and 2p+1 and is served when the write phase equals
  // p[1:0], so each macro takes one of its four ports a cycle. Word 0 takes a
  // slot that is not full, and only the kept last word marks it full. A packet
  // dropped at the port never marks its slot, which is free again at once.
  logic [PORTS-1:0] serve;
  logic [PORTS-1:0] first;
  logic [PORTS-1:0] free_any;
  logic [PORTS-1:0] slot_bit;
  logic [PORTS-1:0] write;
  logic [PORTS-1:0] commit;
  logic [PORTS-1:0] overflow;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign serve[p]    = fe_request[p] & (write_phase == 2'(p));
    assign first[p]    = (fe_word_index[p] == 6'd0);
    assign free_any[p] = ~slot_full[2*p] | ~slot_full[2*p+1];
    assign slot_bit[p] = first[p] ? slot_full[2*p] : write_slot[p];
    assign write[p]    = serve[p] & (first[p] ? free_any[p] : write_active[p]);
    assign commit[p]   = serve[p] & fe_keep[p] & write_active[p];
    assign overflow[p] = serve[p] & fe_keep[p] & ~write_active[p];
  end

  logic [1:0]       a_enable;
  logic [1:0][8:0]  a_address;
  logic [1:0][31:0] a_data;

  for (genvar m = 0; m < 2; m++) begin : g_write
    logic [2:0] port;

    assign port = {1'(m), write_phase};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_enable[m]  <= 1'b0;
        a_address[m] <= '0;
        a_data[m]    <= '0;
      end else begin
        a_enable[m]  <= write[port];
        a_address[m] <= {write_phase, slot_bit[port], fe_word_index[port]};
        a_data[m]    <= fe_word[port];
      end
    end
  end

  assign ipb0_a_enable  = a_enable[0];
  assign ipb0_a_write   = 1'b1;
  assign ipb0_a_address = a_address[0];
  assign ipb0_a_data    = a_data[0];
  assign ipb1_a_enable  = a_enable[1];
  assign ipb1_a_write   = 1'b1;
  assign ipb1_a_address = a_address[1];
  assign ipb1_a_data    = a_data[1];

  // ----------------------------------------------------------------------------
  // Slot bookkeeping
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= '0;
      write_slot   <= '0;
      slot_newest  <= '0;
      slot_full    <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (serve[p]) begin
          write_active[p] <= first[p] ? free_any[p] : write_active[p];
          write_slot[p]   <= slot_bit[p];
        end
        if (commit[p]) begin
          slot_newest[p]                     <= write_slot[p];
          slot_full[2*p+int'(write_slot[p])] <= 1'b1;
        end
      end
      if (read_last) begin
        slot_full[read_slot] <= 1'b0;
      end
    end
  end

  // Stamp bank
  // Each slot's stamp register has its own clock gate and loads at commit
  // straight from its port, which saves a load multiplexer on every bit.
  for (genvar k = 0; k < SLOTS; k++) begin : g_stamp
    logic        stamp_load;
    logic        stamp_clk;
    logic [31:0] stamp;

    assign stamp_load = commit[k/2] & (write_slot[k/2] == 1'(k % 2));

    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (stamp_load),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp <= '0;
      end else begin
        stamp <= fe_stamp[k/2];
      end
    end

    assign slot_stamp[k] = stamp;
  end

  // Command flag of the host port slots, from the PID of word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_command <= '0;
    end else if (write[HOST_PORT] & first[HOST_PORT]) begin
      host_command[slot_bit[HOST_PORT]] <= (fe_word[HOST_PORT][20:8] == PID_RESERVED);
    end
  end

  // ----------------------------------------------------------------------------
  // Reader selection
  // ----------------------------------------------------------------------------

  logic [SLOTS-1:0] readable;
  logic [PORTS-1:0] port_ready;
  logic [PORTS-1:0] port_pick;
  logic [2:0]       round_robin;
  logic             next_found;
  logic [2:0]       next_port;

  logic             candidate_valid;
  logic [3:0]       candidate_slot;
  logic             candidate_command;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      readable[k] = slot_full[k] & ~(reading & (read_slot == 4'(k)));
    end
  end

  // Oldest readable slot of each port
  for (genvar p = 0; p < PORTS; p++) begin : g_pick
    assign port_ready[p] = readable[2*p] | readable[2*p+1];
    assign port_pick[p]  = (readable[2*p] & readable[2*p+1]) ? ~slot_newest[p] : readable[2*p+1];
  end

  // First ready port from the round-robin pointer on
  always_comb begin
    next_found = 1'b0;
    next_port  = round_robin;
    for (int i = 0; i < PORTS; i++) begin
      if (!next_found && port_ready[3'(round_robin + 3'(i))]) begin
        next_found = 1'b1;
        next_port  = 3'(round_robin + 3'(i));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid   <= 1'b0;
      candidate_slot    <= '0;
      candidate_command <= 1'b0;
    end else begin
      candidate_valid   <= next_found;
      candidate_slot    <= {next_port, port_pick[next_port]};
      candidate_command <= (next_port == HOST_PORT) & host_command[port_pick[HOST_PORT]];
    end
  end

  // ----------------------------------------------------------------------------
  // Reader
  // ----------------------------------------------------------------------------

  // The candidate is one cycle old. It never names the slot being read except
  // in the first cycle of a packet, when no start can happen. rd_stamp and
  // rd_command load at the start, three cycles ahead of rd_first, and hold
  // until the next start.
  logic       start;
  logic       command_wait;
  logic       next_reading;
  logic [3:0] next_slot;
  logic [1:0] read_enable;

  assign read_last    = reading & (read_word == LAST_WORD);
  assign start        = candidate_valid & path_ready & ~command_wait & (~reading | read_last);
  assign next_reading = start | (reading & ~read_last);
  assign next_slot    = start ? candidate_slot : read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_slot    <= '0;
      read_enable  <= '0;
      command_wait <= 1'b0;
    end else begin
      reading     <= next_reading;
      read_slot   <= next_slot;
      read_enable <= {next_reading & next_slot[3], next_reading & ~next_slot[3]};
      if (start) begin
        command_wait <= candidate_command;
      end else begin
        command_wait <= command_wait & ~command_done;
      end
    end
  end

  // Word counter
  logic read_word_load;
  logic read_word_clk;

  assign read_word_load = start | reading;

  clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (read_word_load),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (start) begin
      read_word <= '0;
    end else begin
      read_word <= read_word + 6'(reading);
    end
  end

  // Packet start bank
  logic start_load;
  logic start_clk;

  assign start_load = start;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= '0;
      rd_stamp    <= '0;
      rd_command  <= 1'b0;
    end else begin
      round_robin <= candidate_slot[3:1] + 3'd1;
      rd_stamp    <= slot_stamp[candidate_slot];
      rd_command  <= candidate_command;
    end
  end

  assign ipb0_b_enable  = read_enable[0];
  assign ipb0_b_write   = 1'b0;
  assign ipb0_b_address = {read_slot[2:0], read_word};
  assign ipb0_b_data    = '0;
  assign ipb1_b_enable  = read_enable[1];
  assign ipb1_b_write   = 1'b0;
  assign ipb1_b_address = {read_slot[2:0], read_word};
  assign ipb1_b_data    = '0;

  // ----------------------------------------------------------------------------
  // Read data pipeline
  // ----------------------------------------------------------------------------

  // Word flags travel two stages to meet the macro data on q.
  logic [1:0]      stage_valid;
  logic [1:0]      stage_first;
  logic [1:0]      stage_last;
  logic [1:0][2:0] stage_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      stage_port  <= '0;
      rd_valid    <= 1'b0;
      rd_first    <= 1'b0;
      rd_last     <= 1'b0;
      rd_port     <= '0;
      rd_word     <= '0;
    end else begin
      stage_valid <= {stage_valid[0], reading};
      stage_first <= {stage_first[0], reading & (read_word == 6'd0)};
      stage_last  <= {stage_last[0], read_last};
      stage_port  <= {stage_port[0], read_slot[3:1]};
      rd_valid    <= stage_valid[1];
      rd_first    <= stage_first[1];
      rd_last     <= stage_last[1];
      rd_port     <= stage_port[1];
      rd_word     <= stage_port[1][2] ? ipb1_b_q : ipb0_b_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  assign lock_state = fe_locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_packets_accepted <= '0;
      count_overflow_drops   <= '0;
      count_sync_errors      <= '0;
      count_transport_errors <= '0;
      count_reserved_drops   <= '0;
      count_lock_losses      <= '0;
    end else begin
      count_packets_accepted <= count_ones(commit);
      count_overflow_drops   <= count_ones(overflow);
      count_sync_errors      <= count_ones(fe_sync_error);
      count_transport_errors <= count_ones(fe_transport_error);
      count_reserved_drops   <= count_ones(fe_reserved_drop);
      count_lock_losses      <= count_ones(fe_lock_loss);
    end
  end

endmodule
