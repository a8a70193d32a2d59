// ----------------------------------------------------------------------------
// key_broadcast.sv : slot launch registers, one copy per partition row
// ----------------------------------------------------------------------------
module key_broadcast
  import mfc_pkg::*;
#(
  parameter int ROWS = 2
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // Next slot
  input  logic [2:0]                          next_kind,
  input  logic                                next_key_load,
  input  logic [KEY_BITS-1:0]                 next_key,
  input  logic                                next_command_load,
  input  logic [2:0]                          next_tuple,
  input  logic                                next_op,
  input  logic [PRIORITY_BITS-1:0]            next_priority,
  input  logic [ACTION_BITS-1:0]              next_action,

  // Slot bus, one copy per row
  output logic [ROWS-1:0][2:0]                slot_kind,
  output logic [ROWS-1:0][KEY_BITS-1:0]       slot_key,
  output logic [ROWS-1:0][2:0]                slot_tuple,
  output logic [ROWS-1:0]                     slot_op,
  output logic [ROWS-1:0][PRIORITY_BITS-1:0]  slot_priority,
  output logic [ROWS-1:0][ACTION_BITS-1:0]    slot_action
);

  // Each row has its own launch registers beside its trunk. The copies hold
  // the same values and must not be merged by synthesis.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                     key_clk;
    logic                     command_clk;
    logic [2:0]               kind_register;
    logic [KEY_BITS-1:0]      key_register;
    logic [2:0]               tuple_register;
    logic                     op_register;
    logic [PRIORITY_BITS-1:0] priority_register;
    logic [ACTION_BITS-1:0]   action_register;

    // Slot kind
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        kind_register <= SLOT_IDLE;
      end else begin
        kind_register <= next_kind;
      end
    end

    // Key, held over write and idle slots
    clock_gate u_key_gate (
      .clk       (clk),
      .enable    (next_key_load),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_register <= next_key;
    end

    // Command fields, loaded by a check and held for its write
    clock_gate u_command_gate (
      .clk       (clk),
      .enable    (next_command_load),
      .scan_en   (scan_en),
      .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
      tuple_register    <= next_tuple;
      op_register       <= next_op;
      priority_register <= next_priority;
      action_register   <= next_action;
    end

    assign slot_kind[row]     = kind_register;
    assign slot_key[row]      = key_register;
    assign slot_tuple[row]    = tuple_register;
    assign slot_op[row]       = op_register;
    assign slot_priority[row] = priority_register;
    assign slot_action[row]   = action_register;
  end

endmodule : key_broadcast
