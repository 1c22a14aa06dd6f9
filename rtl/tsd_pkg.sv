// ==============================================================================
// tsd_pkg.sv : shared sizes, codes and types of the demultiplexer
// ==============================================================================

package tsd_pkg;

  // ----------------------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------------------

  localparam int FILTER_COMPARATORS = 4;

  localparam int PORTS           = 8;
  localparam int PACKET_BYTES    = 188;
  localparam int PACKET_WORDS    = 47;
  localparam int CONTEXTS        = 256;
  localparam int FILTERS         = 64;
  localparam int OPEN_SECTIONS   = 16;
  localparam int SECTION_PAGES   = 32;
  localparam int SECTION_MAX     = 4096;
  localparam int INSERT_MOVES    = 64;
  localparam int COUNTERS        = 17;

  // ----------------------------------------------------------------------------
  // Stream codes
  // ----------------------------------------------------------------------------

  localparam logic [7:0]  SYNC_BYTE    = 8'h47;
  localparam logic [12:0] PID_NULL     = 13'h1FFF;
  localparam logic [12:0] PID_RESERVED = 13'h1FFE;
  localparam logic [2:0]  HOST_PORT    = 3'd7;
  localparam logic [7:0]  STATUS_INDEX = 8'd255;

  // ----------------------------------------------------------------------------
  // Context modes
  // ----------------------------------------------------------------------------

  localparam logic [1:0] MODE_PACKET  = 2'd0;
  localparam logic [1:0] MODE_PES     = 2'd1;
  localparam logic [1:0] MODE_SECTION = 2'd2;
  localparam logic [1:0] MODE_DROP    = 2'd3;

  // ----------------------------------------------------------------------------
  // Record types
  // ----------------------------------------------------------------------------

  localparam logic [3:0] RECORD_PACKET     = 4'd1;
  localparam logic [3:0] RECORD_PES_DATA   = 4'd2;
  localparam logic [3:0] RECORD_PES_HEADER = 4'd3;
  localparam logic [3:0] RECORD_PCR        = 4'd4;
  localparam logic [3:0] RECORD_SECTION    = 4'd5;
  localparam logic [3:0] RECORD_STATUS     = 4'd6;

  // ----------------------------------------------------------------------------
  // Command opcodes
  // ----------------------------------------------------------------------------

  localparam logic [7:0] OPCODE_END            = 8'h00;
  localparam logic [7:0] OPCODE_HASH_INSERT    = 8'h01;
  localparam logic [7:0] OPCODE_HASH_REMOVE    = 8'h02;
  localparam logic [7:0] OPCODE_CONTEXT_WRITE  = 8'h03;
  localparam logic [7:0] OPCODE_FILTER_WRITE   = 8'h04;
  localparam logic [7:0] OPCODE_RING_SETUP     = 8'h05;
  localparam logic [7:0] OPCODE_POINTER_BASE   = 8'h06;
  localparam logic [7:0] OPCODE_READ_OFFSET    = 8'h07;
  localparam logic [7:0] OPCODE_STATUS_REQUEST = 8'h08;

  // ----------------------------------------------------------------------------
  // Table operations and insert results
  // ----------------------------------------------------------------------------

  localparam logic [1:0] TABLE_INSERT        = 2'd0;
  localparam logic [1:0] TABLE_REMOVE        = 2'd1;
  localparam logic [1:0] TABLE_CONTEXT_WRITE = 2'd2;

  localparam logic [7:0] INSERT_ADDED   = 8'd0;
  localparam logic [7:0] INSERT_UPDATED = 8'd1;
  localparam logic [7:0] INSERT_FAILED  = 8'd2;
  localparam logic [7:0] INSERT_REFUSED = 8'd3;

  // ----------------------------------------------------------------------------
  // Ring writer commands
  // ----------------------------------------------------------------------------

  localparam logic [1:0] RING_SETUP        = 2'd0;
  localparam logic [1:0] RING_POINTER_BASE = 2'd1;
  localparam logic [1:0] RING_READ_OFFSET  = 2'd2;

  // ----------------------------------------------------------------------------
  // Counter numbers
  // ----------------------------------------------------------------------------

  localparam int COUNT_PACKETS_ACCEPTED   = 0;
  localparam int COUNT_OVERFLOW_DROPS     = 1;
  localparam int COUNT_SYNC_ERRORS        = 2;
  localparam int COUNT_TRANSPORT_ERRORS   = 3;
  localparam int COUNT_CC_ERRORS          = 4;
  localparam int COUNT_UNMATCHED          = 5;
  localparam int COUNT_CRC_ERRORS         = 6;
  localparam int COUNT_SECTION_DROPS      = 7;
  localparam int COUNT_RING_FULL_DROPS    = 8;
  localparam int COUNT_AXI_ERRORS         = 9;
  localparam int COUNT_RESERVED_DROPS     = 10;
  localparam int COUNT_BAD_COMMANDS       = 11;
  localparam int COUNT_SECTIONS_DELIVERED = 12;
  localparam int COUNT_RECORDS_WRITTEN    = 13;
  localparam int COUNT_INSERT_FAILURES    = 14;
  localparam int COUNT_LOCK_LOSSES        = 15;
  localparam int COUNT_DUPLICATES         = 16;

  typedef logic [3:0] count_increment_t;

  // ----------------------------------------------------------------------------
  // Context word
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [1:0] mode;
    logic [3:0] cc;
    logic       cc_seen;
    logic [5:0] filter_first;
    logic [5:0] filter_last;
    logic       pcr_enable;
    logic       header_enable;
    logic       duplicate;
    logic [8:0] reserved;
  } context_t;

  // ----------------------------------------------------------------------------
  // Packet decision, constant from the first to the last word of a packet
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  port;
    logic [7:0]  index;
    context_t    context_word;
    logic        deliver;
    logic        command;
    logic        discontinuity;
    logic        pusi;
    logic        has_payload;
    logic [7:0]  payload_offset;
    logic        has_pcr;
    logic [31:0] stamp;
  } packet_info_t;

  // ----------------------------------------------------------------------------
  // Record descriptor, held from the first to the last beat of a record
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  record_type;
    logic [2:0]  port;
    logic [7:0]  index;
    logic [15:0] length;
    logic [31:0] info;
  } record_desc_t;

  // ----------------------------------------------------------------------------
  // Hash functions
  // ----------------------------------------------------------------------------

  function automatic logic [7:0] hash0(input logic [15:0] key);
    return key[7:0] ^ key[15:8];
  endfunction

  function automatic logic [7:0] hash1(input logic [15:0] key);
    return {key[4:0], key[7:5]} ^ key[15:8] ^ 8'hA5;
  endfunction

endpackage
