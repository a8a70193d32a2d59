// ----------------------------------------------------------------------------
// te_mask_hash.sv : key mask, bucket hash and stage A registers
// ----------------------------------------------------------------------------
module te_mask_hash
  import mfc_hash_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         ingress_lookup,
  input  logic         ingress_check,
  input  logic         ingress_write,
  input  logic         ingress_clear,
  input  logic [255:0] ingress_key,
  input  logic [255:0] mask,
  input  logic         enable,
  output logic [255:0] masked_key,
  output logic [7:0]   bucket,
  output logic         hash_lookup,
  output logic         hash_check,
  output logic         hash_write,
  output logic         hash_clear,
  output logic         hash_read,
  output logic         hash_enable,
  output logic         hash_acts,
  output logic [255:0] hash_key,
  output logic [7:0]   hash_bucket
);

  logic slot_acts;
  logic stage_clk;

  // Bucket hash
  function automatic logic [7:0] bucket_hash(input logic [255:0] key);
    logic [7:0] result;
    for (int row = 0; row < 8; row++) begin
      result[row] = ^(key & HASH_ROWS[row]);
    end
    return result;
  endfunction

  // Mask and hash
  // A clear slot carries its bucket in the low key bits, unmasked.
  assign masked_key = ingress_key & mask;
  assign bucket     = ingress_clear ? ingress_key[7:0] : bucket_hash(masked_key);

  // Acting slots
  // A clear acts in every partition whatever the tuple enable, because the
  // clear walk takes its bucket from these registers.
  assign slot_acts = (ingress_lookup & enable) | ingress_check | ingress_write | ingress_clear;

  // Stage A
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hash_lookup <= 1'b0;
      hash_check  <= 1'b0;
      hash_write  <= 1'b0;
      hash_clear  <= 1'b0;
      hash_read   <= 1'b0;
      hash_enable <= 1'b0;
      hash_acts   <= 1'b0;
    end else begin
      hash_lookup <= ingress_lookup & enable;
      hash_check  <= ingress_check;
      hash_write  <= ingress_write;
      hash_clear  <= ingress_clear;
      hash_read   <= (ingress_lookup | ingress_check) & enable;
      hash_enable <= enable;
      hash_acts   <= slot_acts;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (~reset_n | slot_acts),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    hash_key    <= masked_key;
    hash_bucket <= bucket;
  end

endmodule : te_mask_hash
