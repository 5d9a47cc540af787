// Shared widths, field positions and codes
package kva_pkg;

  // Request beat on the CXL side
  localparam int REQ_W = 152;
  localparam int RSP_W = 88;
  localparam int KEY_W = 64;
  localparam int VALUE_W = 64;
  localparam int TAG_W = 16;
  localparam int HOST_W = 4;
  localparam int HOSTS = 16;
  localparam int OPCODE_W = 2;
  localparam int STATUS_W = 4;

  localparam int REQ_OPERAND_LSB = 0;
  localparam int REQ_KEY_LSB = 64;
  localparam int REQ_TAG_LSB = 128;
  localparam int REQ_HOST_LSB = 144;
  localparam int REQ_OPCODE_LSB = 148;

  localparam int RSP_VALUE_LSB = 0;
  localparam int RSP_STATUS_LSB = 64;
  localparam int RSP_HOST_LSB = 68;
  localparam int RSP_TAG_LSB = 72;

  // Opcodes
  localparam logic [1:0] OP_INCREMENT = 2'd0;
  localparam logic [1:0] OP_UPSERT = 2'd1;

  // Response status
  localparam logic [3:0] ST_UPDATED = 4'd0;
  localparam logic [3:0] ST_INSERTED = 4'd1;
  localparam logic [3:0] ST_FULL = 4'd2;
  localparam logic [3:0] ST_ERROR = 4'd3;

  // Memory geometry: 40-bit byte addresses, 64-byte lines
  localparam int LINE_ADDR_W = 34;
  localparam int LINE_W = 512;
  localparam int BEAT_W = 256;
  localparam int SLOT_W = 128;
  localparam int SLOTS = 4;
  localparam int PROBE_W = 3;

  // Slice request bus: line, probe limit minus one, opcode, ticket, key, operand
  localparam int TICKET_W = HOST_W + TAG_W;
  localparam int SREQ_OPERAND_LSB = 0;
  localparam int SREQ_KEY_LSB = 64;
  localparam int SREQ_TICKET_LSB = 128;
  localparam int SREQ_OPCODE_LSB = 148;
  localparam int SREQ_PROBE_LSB = 150;
  localparam int SREQ_LINE_LSB = 153;
  localparam int SREQ_W = 187;

  // Lane cache geometry
  localparam int SETS = 128;
  localparam int SET_W = 7;
  // Line bits 33:11 and bit 6, which a lane of a one-lane slice needs to tell its lines apart
  localparam int CACHE_TAG_W = 24;

endpackage
