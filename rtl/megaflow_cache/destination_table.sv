// ----------------------------------------------------------------------------
// destination_table.sv : destination list flops with lookup and ring reads
// ----------------------------------------------------------------------------
module destination_table
  import mfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Ring write
  input  logic                  write_enable,
  input  logic [5:0]            write_index,
  input  logic [PORT_BITS-1:0]  write_data,

  // Reads, zero for no list or an index of DEST_LISTS or more
  input  logic [DEST_LISTS-1:0] lookup_select,
  output logic [PORT_BITS-1:0]  lookup_data,
  input  logic [5:0]            ring_index,
  output logic [PORT_BITS-1:0]  ring_data
);

  logic [PORT_BITS-1:0] list [DEST_LISTS];

  // Lists
  // The gate stays open during reset so that every list clears.
  for (genvar index = 0; index < DEST_LISTS; index++) begin : g_list
    logic                 list_clk;
    logic [PORT_BITS-1:0] list_register;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (~reset_n | (write_enable & (write_index == 6'(index)))),
      .scan_en   (scan_en),
      .gated_clk (list_clk)
    );

    always_ff @(posedge list_clk) begin
      if (!reset_n) begin
        list_register <= '0;
      end else begin
        list_register <= write_data;
      end
    end

    assign list[index] = list_register;
  end

  // Read ports
  always_comb begin
    lookup_data = '0;
    ring_data   = '0;
    for (int index = 0; index < DEST_LISTS; index++) begin
      lookup_data |= {PORT_BITS{lookup_select[index]}} & list[index];
      ring_data   |= {PORT_BITS{ring_index == 6'(index)}} & list[index];
    end
  end

endmodule : destination_table
