// ----------------------------------------------------------------------------
// result_port.sv : result output registers and receive queue, east edge
// ----------------------------------------------------------------------------
module result_port #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Result link from the west column
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             credit,

  // Result interface
  output logic             result_valid,
  input  logic             result_ready,
  output logic [WIDTH-1:0] result_data
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  reset_n;

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_lap;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_lap;
  logic [INDEX_BITS-1:0] second_index;
  logic [COUNT_BITS-1:0] stored;
  logic                  head_any;
  logic                  second_any;
  logic [WIDTH-1:0]      head_data;
  logic [WIDTH-1:0]      second_data;

  // Both next states are kept as nets, so that result_ready selects between
  // them as the last gate rather than being folded into register enables.
  (* keep *) logic             ready_valid;
  (* keep *) logic [WIDTH-1:0] ready_data;
  (* keep *) logic             held_valid;
  (* keep *) logic [WIDTH-1:0] held_data;

  function automatic logic [INDEX_BITS-1:0] following(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Reset synchronizer
  // --------------------------------------------------------------------------

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  // --------------------------------------------------------------------------
  // Receive queue
  // --------------------------------------------------------------------------

  // The entries are the receive registers of the link. The west sends only
  // while it holds a credit, so the entry at the write index is always free.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_register;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (~reset_n | (link_valid & (write_index == INDEX_BITS'(index)))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register <= link_data;
    end

    assign entry[index] = entry_register;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      write_lap   <= 1'b0;
    end else if (link_valid) begin
      write_index <= following(write_index);
      if (write_index == INDEX_BITS'(DEPTH - 1)) begin
        write_lap <= ~write_lap;
      end
    end
  end

  // Occupancy from the indices and their laps
  always_comb begin
    if (write_lap == read_lap) begin
      stored = COUNT_BITS'(write_index) - COUNT_BITS'(read_index);
    end else begin
      stored = COUNT_BITS'(DEPTH) + COUNT_BITS'(write_index) - COUNT_BITS'(read_index);
    end
  end

  assign second_index = following(read_index);
  assign head_any     = stored != '0;
  assign second_any   = stored > COUNT_BITS'(1);

  always_comb begin
    head_data   = '0;
    second_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data   |= {WIDTH{head_any & (read_index == INDEX_BITS'(index))}} & entry[index];
      second_data |= {WIDTH{second_any & (second_index == INDEX_BITS'(index))}} & entry[index];
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  // The offered result is a copy of the head, which keeps its entry until the
  // port takes it. A take moves the read index on and offers the second entry.
  // Without an offer, the head is offered whatever result_ready is.

  assign ready_valid = result_valid ? second_any : head_any;
  assign ready_data  = result_valid ? second_data : head_data;
  assign held_valid  = head_any;
  assign held_data   = result_valid ? result_data : head_data;

  always_ff @(posedge clk) begin
    result_valid <= result_ready ? (reset_n & ready_valid)
                                 : (reset_n & held_valid);
    result_data  <= result_ready ? ({WIDTH{reset_n}} & ready_data)
                                 : ({WIDTH{reset_n}} & held_data);
  end

  // Read index
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= '0;
      read_lap   <= 1'b0;
    end else if (result_ready & result_valid) begin
      read_index <= second_index;
      if (read_index == INDEX_BITS'(DEPTH - 1)) begin
        read_lap <= ~read_lap;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
    end else begin
      credit <= result_valid & result_ready;
    end
  end

endmodule : result_port
