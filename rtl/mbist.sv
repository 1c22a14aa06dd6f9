// ==============================================================================
// mbist.sv : March C- engine for one band of SRAM macros
// ==============================================================================

module mbist #(
  parameter int                     MACROS         = 1,
  parameter int                     PORTS          = 1,
  parameter int                     ADDRESS_BITS   = 9,
  parameter int                     DATA_BITS      = 64,
  parameter logic [MACROS-1:0][9:0] DEPTH          = {MACROS{10'd512}},
  parameter logic [MACROS-1:0][6:0] WIDTH          = {MACROS{7'd64}}
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Sequencing
  input  logic                                     run,
  output logic                                     done,
  output logic                                     fail,
  output logic                                     busy,

  // BIST pins, shared by every macro port of the band
  output logic                                     bist_enable,
  output logic                                     bist_write,
  output logic [ADDRESS_BITS-1:0]                  bist_address,
  output logic                                     bist_data,

  // Per macro port, index macro * PORTS + port
  output logic [MACROS*PORTS-1:0]                  port_enable,
  input  logic [MACROS*PORTS-1:0][DATA_BITS-1:0]   port_q
);

  localparam int                      ITEMS        = MACROS * PORTS;
  localparam int                      PORT_BITS    = (PORTS > 1) ? $clog2(PORTS) : 1;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_LAST = {ADDRESS_BITS{1'b1}};
  localparam logic [2:0]              ELEMENT_LAST = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_SETTLE,
    STATE_MARCH,
    STATE_LEAVE,
    STATE_SWITCH,
    STATE_DONE
  } state_t;

  state_t                 state;
  logic [PORT_BITS-1:0]   port;
  logic [2:0]             element;
  logic                   second;
  logic                   single_operation;
  logic                   descending;
  logic                   address_end;
  logic                   operation_end;
  logic [ITEMS-1:0]       read_issue;
  logic [ITEMS-1:0]       check_first;
  logic [ITEMS-1:0]       check_second;
  logic                   expect_first;
  logic                   expect_second;
  logic [ITEMS-1:0]       mismatch;

  // ----------------------------------------------------------------------------
  // March C- sequence
  // ----------------------------------------------------------------------------
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  // up(r0). The write value of an element is element[0] and the read value is
  // its inverse.

  assign single_operation = (element == 3'd0) | (element == ELEMENT_LAST);
  assign descending       = (element == 3'd3) | (element == 3'd4);
  assign address_end      = descending ? (bist_address == '0) : (bist_address == ADDRESS_LAST);
  assign operation_end    = single_operation | second;

  assign bist_write = (element == 3'd0) | second;
  assign bist_data  = element[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      port         <= '0;
      element      <= '0;
      second       <= 1'b0;
      bist_address <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          port         <= '0;
          element      <= '0;
          second       <= 1'b0;
          bist_address <= '0;
          if (run) begin
            state <= STATE_ENTER;
          end
        end
        STATE_ENTER: begin
          state <= STATE_SETTLE;
        end
        STATE_SETTLE: begin
          state <= STATE_MARCH;
        end
        STATE_MARCH: begin
          if (!run) begin
            state <= STATE_LEAVE;
          end else if (!operation_end) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!address_end) begin
              bist_address <= descending ? bist_address - 1'b1 : bist_address + 1'b1;
            end else if (element != ELEMENT_LAST) begin
              element      <= element + 1'b1;
              bist_address <= ((element == 3'd2) | (element == 3'd3)) ? ADDRESS_LAST : '0;
            end else if (port != PORT_BITS'(PORTS - 1)) begin
              port         <= port + 1'b1;
              element      <= '0;
              bist_address <= '0;
            end else begin
              state <= STATE_LEAVE;
            end
          end
        end
        STATE_LEAVE: begin
          state <= STATE_SWITCH;
        end
        STATE_SWITCH: begin
          state <= STATE_DONE;
        end
        default: begin
          if (!run) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // BIST_EN stays high from ENTER to LEAVE. ENTER, SETTLE, LEAVE and SWITCH
  // issue no access, so every BIST_EN change has an idle cycle on each side as
  // the macro datasheet requires.
  assign bist_enable = (state == STATE_ENTER) | (state == STATE_SETTLE) | (state == STATE_MARCH) | (state == STATE_LEAVE);
  assign busy        = (state != STATE_IDLE) & (state != STATE_DONE);
  assign done        = (state == STATE_DONE);

  // ----------------------------------------------------------------------------
  // Port enables
  // ----------------------------------------------------------------------------
  // Every macro of the band steps through the address range of the deepest
  // one and is enabled only below its own depth.

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int index = 0; index < PORTS; index++) begin
        port_enable[macro * PORTS + index] = (state == STATE_MARCH) & (port == PORT_BITS'(index)) & ({1'b0, bist_address} < DEPTH[macro]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read compare
  // ----------------------------------------------------------------------------
  // Read data reaches port_q two cycles after the access is issued.

  assign read_issue = bist_write ? '0 : port_enable;

  always_comb begin
    for (int item = 0; item < ITEMS; item++) begin
      mismatch[item] = check_second[item] & (|((port_q[item] ^ {DATA_BITS{expect_second}}) & DATA_BITS'((65'd1 << WIDTH[item / PORTS]) - 65'd1)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first   <= '0;
      check_second  <= '0;
      expect_first  <= 1'b0;
      expect_second <= 1'b0;
      fail          <= 1'b0;
    end else begin
      check_first   <= read_issue;
      check_second  <= check_first;
      expect_first  <= ~element[0];
      expect_second <= expect_first;
      if (state == STATE_ENTER) begin
        fail <= 1'b0;
      end else if (|mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
