// ----------------------------------------------------------------------------
// output_queue.sv : output FIFO ending in the port register and a skid register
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

  // The port register and a skid register behind it are two of the DEPTH
  // places. The credits upstream never let more than DEPTH items in, so a
  // push always finds room. out_ready steers only these two registers, plain
  // ones behind no clock gate, so that the port's ready reaches no more than
  // a multiplexer; the storage moves on registered state alone and offers an
  // item whenever the skid register is empty.
  localparam int ENTRIES      = DEPTH - 2;
  localparam int POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_BITS   = $clog2(ENTRIES + 1);

  logic [WIDTH-1:0]        entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    stored_any;
  logic                    transfer;
  logic                    from_storage;
  logic                    store;
  logic [WIDTH-1:0]        oldest;
  logic [WIDTH-1:0]        entering;
  logic                    skid_valid;
  logic [WIDTH-1:0]        skid_data;

  // Kept as nets, so that synthesis selects between them with out_ready last
  // rather than folding the hold into a register enable, which out_ready
  // reached through three gates
  (* keep *) logic [WIDTH-1:0] taken_data;
  (* keep *) logic [WIDTH-1:0] held_data;

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The oldest stored item, or a push straight through when nothing is
  // stored, enters the output registers whenever the skid register is empty.
  assign stored_any   = stored != '0;
  assign transfer     = (stored_any | push) & ~skid_valid;
  assign from_storage = transfer & stored_any;
  assign store        = push & ~(transfer & ~stored_any);
  assign entering     = {WIDTH{transfer}} & (stored_any ? oldest : push_data);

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
  // Port and skid registers
  // --------------------------------------------------------------------------
  // An offered item that is taken makes way for the skid register's item, or
  // for the entering one. One that is not taken stays, and an entering item
  // waits in the skid register. The skid register only fills behind a valid
  // port register, and the payload is zero whenever out_valid is low. Each
  // next state is prepared for both values of out_ready, which crosses the
  // die, so that it selects between them as the last gate before the register.

  assign taken_data = out_valid ? (skid_valid ? skid_data : entering) : entering;
  assign held_data  = out_valid ? out_data : entering;

  always_ff @(posedge clk) begin
    out_valid  <= out_ready ? (reset_n & (skid_valid | transfer))
                            : (reset_n & (out_valid | transfer));
    out_data   <= out_ready ? ({WIDTH{reset_n}} & taken_data)
                            : ({WIDTH{reset_n}} & held_data);
    skid_valid <= out_ready ? 1'b0
                            : (reset_n & (skid_valid | (out_valid & transfer)));
  end

  // The skid register takes every entering item while it is empty, whether
  // or not the port register takes it too, so out_ready does not reach it.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= entering;
    end
  end

endmodule : output_queue
