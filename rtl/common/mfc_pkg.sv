// ----------------------------------------------------------------------------
// mfc_pkg.sv : widths and encodings of the megaflow cache
// ----------------------------------------------------------------------------
package mfc_pkg;

  // Every encoding is listed, whether or not a given level uses it
  /* verilator lint_off UNUSEDPARAM */

  // Widths
  localparam int KEY_BITS      = 256;
  localparam int TAG_BITS      = 16;
  localparam int PRIORITY_BITS = 8;
  localparam int ACTION_BITS   = 23;
  localparam int ENTRY_BITS    = 32;
  localparam int BUCKET_BITS   = 8;
  localparam int PORT_BITS     = 32;
  localparam int DEST_LISTS    = 48;
  localparam int STATUS_BITS   = 3;
  localparam int RING_ADDR_BITS = 16;
  localparam int RING_DATA_BITS = 32;

  // Slot kinds on the slot bus
  localparam logic [2:0] SLOT_IDLE   = 3'd0;
  localparam logic [2:0] SLOT_LOOKUP = 3'd1;
  localparam logic [2:0] SLOT_CHECK  = 3'd2;
  localparam logic [2:0] SLOT_WRITE  = 3'd3;
  localparam logic [2:0] SLOT_CLEAR  = 3'd4;

  // Command operations
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;

  // Status codes
  localparam logic [2:0] STATUS_INSERTED       = 3'd0;
  localparam logic [2:0] STATUS_UPDATED        = 3'd1;
  localparam logic [2:0] STATUS_DELETED        = 3'd2;
  localparam logic [2:0] STATUS_NOT_FOUND      = 3'd3;
  localparam logic [2:0] STATUS_BUCKET_FULL    = 3'd4;
  localparam logic [2:0] STATUS_TUPLE_DISABLED = 3'd5;
  localparam logic [2:0] STATUS_BAD_OP         = 3'd6;

  // Ring operations
  localparam logic [1:0] RING_READ       = 2'd0;
  localparam logic [1:0] RING_WRITE      = 2'd1;
  localparam logic [1:0] RING_READ_DONE  = 2'd2;
  localparam logic [1:0] RING_WRITE_DONE = 2'd3;

  // Ring address fields
  localparam logic [3:0] RING_CLASS_TOP   = 4'h0;
  localparam logic [3:0] RING_CLASS_TUPLE = 4'h1;

  // Tuple registers
  localparam logic [7:0] REG_MASK0  = 8'h00;
  localparam logic [7:0] REG_ENABLE = 8'h08;
  localparam logic [7:0] REG_SEED   = 8'h09;

  // Top registers
  localparam logic [7:0] REG_STATUS  = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_DEST0   = 8'h40;

  /* verilator lint_on UNUSEDPARAM */

endpackage : mfc_pkg
