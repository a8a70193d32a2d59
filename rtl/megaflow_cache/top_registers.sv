// ----------------------------------------------------------------------------
// top_registers.sv : STATUS, CONTROL and DEST access for the top node
// ----------------------------------------------------------------------------
module top_registers
  import mfc_pkg::*;
#(
  parameter int TUPLES = 8
) (
  input  logic                      clk,
  input  logic                      scan_en,

  // Ring node access
  input  logic                      request,
  input  logic                      request_write,
  input  logic [7:0]                request_register,
  input  logic [RING_DATA_BITS-1:0] request_data,
  output logic                      grant,
  output logic [RING_DATA_BITS-1:0] read_data,

  // STATUS and CONTROL
  input  logic                      walk_done,
  output logic                      clear_request,

  // DEST
  output logic                      dest_write,
  output logic [5:0]                dest_index,
  output logic [PORT_BITS-1:0]      dest_data,
  input  logic [PORT_BITS-1:0]      dest_read_data
);

  logic                      dest_selected;
  logic                      read_waiting;
  logic                      read_staged;
  logic                      read_clk;
  logic [RING_DATA_BITS-1:0] status_value;
  logic [RING_DATA_BITS-1:0] read_value;

  // Decode
  assign dest_selected = request_register[7:6] == REG_DEST0[7:6];
  assign dest_index    = request_register[5:0];
  assign dest_data     = request_data;

  // Writes
  assign dest_write    = request & request_write & dest_selected;
  assign clear_request = request & request_write & (request_register == REG_CONTROL) & request_data[0];

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // A read is granted one cycle late from a registered value, so that the
  // destination list decode and read get a cycle of their own. Writes are
  // granted at once.
  assign read_waiting = request & ~request_write;
  assign grant        = request_write | read_staged;

  // Clears itself in the cycle after a grant, so it needs no reset
  always_ff @(posedge clk) begin
    read_staged <= read_waiting & ~read_staged;
  end

  assign status_value = {24'd0, 4'(TUPLES), 3'd0, walk_done};

  always_comb begin
    if (request_register == REG_STATUS) begin
      read_value = status_value;
    end else if (dest_selected) begin
      read_value = dest_read_data;
    end else begin
      read_value = '0;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_waiting),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule : top_registers
