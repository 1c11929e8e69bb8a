// Field layouts shared by the units
package fre_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int PORT_DEPTH = 4;
  localparam int EAST_DEPTH = 6;
  localparam int VERDICT_CREDITS = 4;
  localparam int FORWARD_LIMIT = 2;

  // command word
  localparam int CMD_W = 56;
  localparam int CMD_CONTEXT_LSB = 0;
  localparam int CMD_FIRST_LSB = 11;
  localparam int CMD_END_LSB = 27;
  localparam int CMD_LAST_BIT = 43;
  localparam int CMD_TAG_LSB = 44;

  // verdict word
  localparam int VRD_W = 40;
  localparam int VRD_TAG_LSB = 0;
  localparam int VRD_CONTEXT_LSB = 12;
  localparam int VRD_CODE_LSB = 23;
  localparam int VRD_RANGES_LSB = 25;
  localparam int VRD_FRAGMENTS_LSB = 27;
  localparam int VRD_LAST_BIT = 39;

  // verdict codes
  localparam logic [1:0] CODE_ACCEPTED = 2'd0;
  localparam logic [1:0] CODE_OVERLAP = 2'd1;
  localparam logic [1:0] CODE_OUT_OF_RANGES = 2'd2;
  localparam logic [1:0] CODE_COMPLETE = 2'd3;

  // record word
  localparam int REC_W = 128;
  localparam int REC_TOTAL_LSB = 96;
  localparam int REC_LAST_BIT = 112;
  localparam int REC_OVERLAP_BIT = 113;
  localparam int REC_RANGES_LSB = 114;
  localparam int REC_FRAGMENTS_LSB = 116;

  // command as held in a lane and a bank queue (bank bits dropped)
  typedef struct packed {
    logic [11:0] tag;
    logic        last;
    logic [15:0] end_offset;
    logic [15:0] first;
    logic [7:0]  row;
    logic [1:0]  port;
  } bank_cmd_t;

  // verdict as carried from a bank to the east
  typedef struct packed {
    logic [1:0]        port;
    logic [VRD_W-1:0]  word;
  } bank_verdict_t;

  // ring packet
  localparam int RING_W = 48;
  localparam int RING_HOP_LSB = 0;
  localparam int RING_TAG_LSB = 4;
  localparam int RING_RESPONSE_BIT = 8;
  localparam int RING_WRITE_BIT = 9;
  localparam int RING_STATUS_LSB = 10;
  localparam int RING_ADDRESS_LSB = 12;
  localparam int RING_DATA_LSB = 16;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  // registers
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CONTROL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_FAIL = 4'd3;
  localparam logic [31:0] ID_VALUE = 32'h4652_4531;

  // BIST signature polynomial
  localparam logic [31:0] SIGN_POLY = 32'h0040_0007;

endpackage
