// ----------------------------------------------------------------------------
// ring_slave.sv : ring port registers and the top ring node
// ----------------------------------------------------------------------------
module ring_slave
  import mfc_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      crossing_ring_reset_n,
  input  logic                      crossing_clk_reset_n,

  // Ring ports
  input  logic                      ring_in_valid,
  input  logic [1:0]                ring_in_op,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic [1:0]                ring_out_op,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,

  // Chain through the partitions
  output logic                      chain_out_valid,
  output logic [1:0]                chain_out_op,
  output logic [RING_ADDR_BITS-1:0] chain_out_addr,
  output logic [RING_DATA_BITS-1:0] chain_out_data,
  input  logic                      chain_in_valid,
  input  logic [1:0]                chain_in_op,
  input  logic [RING_ADDR_BITS-1:0] chain_in_addr,
  input  logic [RING_DATA_BITS-1:0] chain_in_data,

  // Top register access, clk domain
  output logic                      request,
  output logic                      request_write,
  output logic [7:0]                request_register,
  output logic [RING_DATA_BITS-1:0] request_data,
  input  logic                      grant,
  input  logic [RING_DATA_BITS-1:0] read_data
);

  logic                      input_valid;
  logic [1:0]                input_op;
  logic [RING_ADDR_BITS-1:0] input_addr;
  logic [RING_DATA_BITS-1:0] input_data;

  // The ring pipeline has no reset. The master flushes it with idle beats
  // while ring_rst_n is asserted.

  // Input register
  always_ff @(posedge ring_clk) begin
    input_valid <= ring_in_valid;
    input_op    <= ring_in_op;
    input_addr  <= ring_in_addr;
    input_data  <= ring_in_data;
  end

  // Top node
  ring_node #(
    .NODE_CLASS (RING_CLASS_TOP)
  ) u_node (
    .ring_clk              (ring_clk),
    .clk                   (clk),
    .scan_en               (scan_en),
    .crossing_ring_reset_n (crossing_ring_reset_n),
    .crossing_clk_reset_n  (crossing_clk_reset_n),
    .node_index            (4'd0),
    .ring_in_valid         (input_valid),
    .ring_in_op            (input_op),
    .ring_in_addr          (input_addr),
    .ring_in_data          (input_data),
    .ring_out_valid        (chain_out_valid),
    .ring_out_op           (chain_out_op),
    .ring_out_addr         (chain_out_addr),
    .ring_out_data         (chain_out_data),
    .request               (request),
    .request_write         (request_write),
    .request_register      (request_register),
    .request_data          (request_data),
    .grant                 (grant),
    .read_data             (read_data)
  );

  // Output register, payload zero between transfers
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= chain_in_valid;
    ring_out_op    <= {2{chain_in_valid}} & chain_in_op;
    ring_out_addr  <= {RING_ADDR_BITS{chain_in_valid}} & chain_in_addr;
    ring_out_data  <= {RING_DATA_BITS{chain_in_valid}} & chain_in_data;
  end

endmodule : ring_slave
