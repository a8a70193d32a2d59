// ----------------------------------------------------------------------------
// tuple_engine.sv : hardened partition holding one tuple
// ----------------------------------------------------------------------------
module tuple_engine
  import mfc_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  // Scan chains are stitched after synthesis, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [2:0]   tuple_id,
  input  logic [2:0]   slot_kind,
  input  logic [255:0] slot_key,
  input  logic [2:0]   slot_tuple,
  input  logic         slot_op,
  input  logic [7:0]   slot_priority,
  input  logic [22:0]  slot_action,
  output logic         lookup_hit,
  output logic [7:0]   lookup_priority,
  output logic [22:0]  lookup_action,
  output logic [2:0]   check_status,
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_op,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_op,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data
);

  logic         reset_n;
  logic         crossing_reset_in_n;
  logic         crossing_clk_reset_n;
  logic         crossing_ring_reset_n;

  logic         ingress_lookup;
  logic         ingress_check;
  logic         ingress_write;
  logic         ingress_clear;
  logic [255:0] ingress_key;
  logic         ingress_op;
  logic [7:0]   ingress_priority;
  logic [22:0]  ingress_action;

  logic [255:0] mask;
  logic         enable;
  logic [255:0] masked_key;
  logic [7:0]   bucket;
  logic         hash_lookup;
  logic         hash_check;
  logic         hash_write;
  logic         hash_clear;
  logic         hash_read;
  logic         hash_enable;
  logic         hash_acts;
  logic [255:0] hash_key;
  logic [7:0]   hash_bucket;

  logic [255:0] read_way0_key;
  logic [255:0] read_way1_key;
  logic [63:0]  read_action_word;
  logic         access_check;
  logic         read_check;
  logic         read_enable;
  logic [1:0]   way_match;

  logic [255:0] kept_key;
  logic [7:0]   kept_bucket;
  logic [63:0]  kept_word;
  logic [1:0]   key_write;
  logic         action_write;
  logic         check_in_flight;

  logic         request;
  logic         request_write;
  logic [7:0]   request_register;
  logic [31:0]  request_data;
  logic         grant;
  logic [31:0]  register_read_data;

  // Scan
  assign scan_out = 2'b00;

  // Resets
  // Both halves of the crossing are reset by either port reset.
  assign crossing_reset_in_n = rst_n & ring_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  reset_sync u_crossing_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (crossing_reset_in_n),
    .reset_out_n (crossing_clk_reset_n)
  );

  reset_sync u_crossing_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (crossing_reset_in_n),
    .reset_out_n (crossing_ring_reset_n)
  );

  // Ingress
  te_ingress u_ingress (
    .clk              (clk),
    .reset_n          (reset_n),
    .tuple_id         (tuple_id),
    .slot_kind        (slot_kind),
    .slot_key         (slot_key),
    .slot_tuple       (slot_tuple),
    .slot_op          (slot_op),
    .slot_priority    (slot_priority),
    .slot_action      (slot_action),
    .ingress_lookup   (ingress_lookup),
    .ingress_check    (ingress_check),
    .ingress_write    (ingress_write),
    .ingress_clear    (ingress_clear),
    .ingress_key      (ingress_key),
    .ingress_op       (ingress_op),
    .ingress_priority (ingress_priority),
    .ingress_action   (ingress_action)
  );

  // Mask and hash
  te_mask_hash u_mask_hash (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .ingress_lookup (ingress_lookup),
    .ingress_check  (ingress_check),
    .ingress_write  (ingress_write),
    .ingress_clear  (ingress_clear),
    .ingress_key    (ingress_key),
    .mask           (mask),
    .enable         (enable),
    .masked_key     (masked_key),
    .bucket         (bucket),
    .hash_lookup    (hash_lookup),
    .hash_check     (hash_check),
    .hash_write     (hash_write),
    .hash_clear     (hash_clear),
    .hash_read      (hash_read),
    .hash_enable    (hash_enable),
    .hash_acts      (hash_acts),
    .hash_key       (hash_key),
    .hash_bucket    (hash_bucket)
  );

  // Bucket store
  te_bucket_store u_bucket_store (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .hash_read        (hash_read),
    .hash_write       (hash_write),
    .hash_clear       (hash_clear),
    .hash_bucket      (hash_bucket),
    .kept_bucket      (kept_bucket),
    .kept_key         (kept_key),
    .kept_word        (kept_word),
    .key_write        (key_write),
    .action_write     (action_write),
    .read_way0_key    (read_way0_key),
    .read_way1_key    (read_way1_key),
    .read_action_word (read_action_word)
  );

  // Compare
  te_compare u_compare (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .hash_lookup      (hash_lookup),
    .hash_check       (hash_check),
    .hash_enable      (hash_enable),
    .hash_acts        (hash_acts),
    .hash_key         (hash_key),
    .read_way0_key    (read_way0_key),
    .read_way1_key    (read_way1_key),
    .read_action_word (read_action_word),
    .access_check     (access_check),
    .read_check       (read_check),
    .read_enable      (read_enable),
    .way_match        (way_match),
    .lookup_hit       (lookup_hit),
    .lookup_priority  (lookup_priority),
    .lookup_action    (lookup_action)
  );

  // Command control
  te_command u_command (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .ingress_check    (ingress_check),
    .ingress_op       (ingress_op),
    .ingress_priority (ingress_priority),
    .ingress_action   (ingress_action),
    .masked_key       (masked_key),
    .bucket           (bucket),
    .read_check       (read_check),
    .read_enable      (read_enable),
    .way_match        (way_match),
    .read_action_word (read_action_word),
    .kept_key         (kept_key),
    .kept_bucket      (kept_bucket),
    .kept_word        (kept_word),
    .key_write        (key_write),
    .action_write     (action_write),
    .check_status     (check_status)
  );

  // Registers
  assign check_in_flight = hash_check | access_check | read_check;

  te_registers u_registers (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_register (request_register),
    .request_data     (request_data),
    .check_in_flight  (check_in_flight),
    .grant            (grant),
    .read_data        (register_read_data),
    .mask             (mask),
    .enable           (enable)
  );

  // Ring node
  ring_node #(
    .NODE_CLASS (RING_CLASS_TUPLE)
  ) u_ring_node (
    .ring_clk              (ring_clk),
    .clk                   (clk),
    .scan_en               (scan_en),
    .crossing_ring_reset_n (crossing_ring_reset_n),
    .crossing_clk_reset_n  (crossing_clk_reset_n),
    .node_index            ({1'b0, tuple_id}),
    .ring_in_valid         (ring_in_valid),
    .ring_in_op            (ring_in_op),
    .ring_in_addr          (ring_in_addr),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_op           (ring_out_op),
    .ring_out_addr         (ring_out_addr),
    .ring_out_data         (ring_out_data),
    .request               (request),
    .request_write         (request_write),
    .request_register      (request_register),
    .request_data          (request_data),
    .grant                 (grant),
    .read_data             (register_read_data)
  );

endmodule : tuple_engine
