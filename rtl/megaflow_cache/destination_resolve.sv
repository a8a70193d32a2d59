// ----------------------------------------------------------------------------
// destination_resolve.sv : destination bitmap of the merged action
// ----------------------------------------------------------------------------
module destination_resolve
  import mfc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Merged lookup at edge 9
  input  logic                    merged_valid,
  input  logic [TAG_BITS-1:0]     merged_tag,
  input  logic                    merged_hit,
  input  logic [ACTION_BITS-1:0]  merged_action,

  // Destination list, zero unless the merged action selects one
  input  logic [PORT_BITS-1:0]    list_data,

  // Resolved result at edge 10
  output logic                    result_valid,
  output logic [TAG_BITS-1:0]     result_tag,
  output logic                    result_hit,
  output logic [ACTION_BITS-1:0]  result_action,
  output logic [PORT_BITS-1:0]    result_dest
);

  logic [PORT_BITS-1:0] single_port;
  logic [PORT_BITS-1:0] dest_next;

  // Without bit 22 the action names one port in bits 4:0
  assign single_port = PORT_BITS'(1) << merged_action[4:0];
  assign dest_next   = list_data | ({PORT_BITS{merged_hit & ~merged_action[ACTION_BITS-1]}} & single_port);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tag    <= merged_tag;
    result_hit    <= merged_hit;
    result_action <= merged_action;
    result_dest   <= dest_next;
  end

endmodule : destination_resolve
