// ----------------------------------------------------------------------------
// output_queue.sv : output FIFO ending in the port register
// ----------------------------------------------------------------------------
module output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The port register is one of the DEPTH places. The credits upstream never
  // let more than DEPTH items in, so a push always finds room.
  localparam int ENTRIES      = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS   = $clog2(ENTRIES + 1);

  logic [WIDTH-1:0]        entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    stored_any;
  logic                    advance;
  logic                    from_storage;
  logic                    store;
  logic [WIDTH-1:0]        oldest;
  logic                    out_clk;

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The port register takes the oldest stored item, or a push straight
  // through when nothing is stored.
  assign stored_any   = stored != '0;
  assign advance      = ~out_valid | out_ready;
  assign from_storage = advance & stored_any;
  assign store        = push & ~(advance & ~stored_any);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_register;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (store & (write_pointer == POINTER_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register <= push_data;
    end

    assign entry[index] = entry_register;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (store) begin
        write_pointer <= following(write_pointer);
      end
      if (from_storage) begin
        read_pointer <= following(read_pointer);
      end
      stored <= stored + COUNT_BITS'(store) - COUNT_BITS'(from_storage);
    end
  end

  // The pointer never passes the last entry, and the decoded read keeps the
  // unused pointer codes from meaning anything to synthesis.
  always_comb begin
    oldest = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      oldest |= {WIDTH{read_pointer == POINTER_BITS'(index)}} & entry[index];
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stored_any | push;
    end
  end

  // The payload is zero whenever out_valid is low, reset included
  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (~reset_n | advance),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      out_data <= '0;
    end else if (stored_any) begin
      out_data <= oldest;
    end else begin
      out_data <= {WIDTH{push}} & push_data;
    end
  end

endmodule : output_queue
