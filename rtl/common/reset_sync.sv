// ----------------------------------------------------------------------------
// reset_sync.sv : active-low reset synchronizer, synchronous assertion
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // The kit's scan flops have no asynchronous clear, so assertion is synchronous too
  sync_cell u_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (reset_in_n),
    .data_out (reset_out_n)
  );

endmodule : reset_sync
