// ----------------------------------------------------------------------------
// fakeram_256x64.v : simulation model of the 256x64 action macro
// ----------------------------------------------------------------------------
module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [63:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [63:0]  mem [0:255];
  integer     index;

  // Power-up content
  initial begin
    for (index = 0; index < 256; index = index + 1)
      mem[index] = {$urandom, $urandom};
    rd_out = {$urandom, $urandom};
  end

  // A write replaces the word and the read port returns the old one. The
  // output is scrambled on an idle edge, where the macro gives no data.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
