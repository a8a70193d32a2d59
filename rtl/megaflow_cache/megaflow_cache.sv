// ----------------------------------------------------------------------------
// megaflow_cache.sv : megaflow cache top level
// ----------------------------------------------------------------------------
module megaflow_cache
  import mfc_pkg::*;
#(
  parameter int TUPLES = 8
) (
  // Clocks, resets and scan
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      scan_en,
  input  logic [2*TUPLES+1:0]       scan_in,
  output logic [2*TUPLES+1:0]       scan_out,

  // Keys
  input  logic                      key_valid,
  output logic                      key_ready,
  input  logic [KEY_BITS-1:0]       key_data,
  input  logic [TAG_BITS-1:0]       key_tag,

  // Commands and statuses
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [1:0]                cmd_op,
  input  logic [KEY_BITS-1:0]       cmd_key,
  input  logic [2:0]                cmd_tuple,
  input  logic [PRIORITY_BITS-1:0]  cmd_priority,
  input  logic [ACTION_BITS-1:0]    cmd_action,
  output logic                      status_valid,
  input  logic                      status_ready,
  output logic [STATUS_BITS-1:0]    status_code,

  // Results
  output logic                      result_valid,
  input  logic                      result_ready,
  output logic [TAG_BITS-1:0]       result_tag,
  output logic                      result_hit,
  output logic [ACTION_BITS-1:0]    result_action,
  output logic [PORT_BITS-1:0]      result_dest,

  // Register ring
  input  logic                      ring_in_valid,
  input  logic [1:0]                ring_in_op,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic [1:0]                ring_out_op,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data
);

  localparam int RESULT_DEPTH  = 16;
  localparam int RECEIVE_DEPTH = 5;
  localparam int QUEUE_DEPTH   = RESULT_DEPTH - RECEIVE_DEPTH;
  localparam int STATUS_DEPTH  = 4;
  localparam int ROWS          = 2;
  localparam int RESULT_BITS   = TAG_BITS + 1 + ACTION_BITS + PORT_BITS;
  localparam int CREDIT_BITS   = $clog2(RECEIVE_DEPTH + 1);

  logic                                   reset_n;
  logic                                   both_resets_n;
  logic                                   crossing_clk_reset_n;
  logic                                   crossing_ring_reset_n;

  logic [2:0]                             next_kind;
  logic                                   next_key_load;
  logic [KEY_BITS-1:0]                    next_key;
  logic                                   next_command_load;
  logic [2:0]                             next_tuple;
  logic                                   next_op;
  logic [PRIORITY_BITS-1:0]               next_priority;
  logic [ACTION_BITS-1:0]                 next_action;
  logic                                   next_lookup;
  logic [TAG_BITS-1:0]                    next_tag;
  logic                                   next_status;
  logic [STATUS_BITS-1:0]                 next_direct_code;

  logic [ROWS-1:0][2:0]                   slot_kind;
  logic [ROWS-1:0][KEY_BITS-1:0]          slot_key;
  logic [ROWS-1:0][2:0]                   slot_tuple;
  logic [ROWS-1:0]                        slot_op;
  logic [ROWS-1:0][PRIORITY_BITS-1:0]     slot_priority;
  logic [ROWS-1:0][ACTION_BITS-1:0]       slot_action;

  logic [TUPLES-1:0]                      lookup_hit;
  logic [TUPLES-1:0][PRIORITY_BITS-1:0]   lookup_priority;
  logic [TUPLES-1:0][ACTION_BITS-1:0]     lookup_action;
  logic [TUPLES-1:0][STATUS_BITS-1:0]     check_status;

  logic                                   result_due;
  logic                                   track_lookup_valid;
  logic [TAG_BITS-1:0]                    track_tag;
  logic                                   track_status_valid;
  logic [STATUS_BITS-1:0]                 track_direct_code;

  logic                                   merged_valid;
  logic [TAG_BITS-1:0]                    merged_tag;
  logic                                   merged_hit;
  logic [ACTION_BITS-1:0]                 merged_action;
  logic                                   command_valid;
  logic [STATUS_BITS-1:0]                 command_status;

  logic [DEST_LISTS-1:0]                  merged_list;
  logic [PORT_BITS-1:0]                   list_data;
  logic                                   resolved_valid;
  logic [TAG_BITS-1:0]                    resolved_tag;
  logic                                   resolved_hit;
  logic [ACTION_BITS-1:0]                 resolved_action;
  logic [PORT_BITS-1:0]                   resolved_dest;

  logic [RESULT_BITS-1:0]                 resolved_data;
  logic                                   queue_push;
  logic                                   queue_valid;
  logic [RESULT_BITS-1:0]                 queue_data;
  logic [CREDIT_BITS-1:0]                 link_credits;
  logic                                   credit_held;
  logic                                   link_send;
  logic                                   link_valid;
  logic [RESULT_BITS-1:0]                 link_data;
  logic                                   link_clk;
  logic                                   result_credit;

  logic                                   result_taken;
  logic                                   status_taken;

  logic [TUPLES:0]                        chain_valid;
  logic [TUPLES:0][1:0]                   chain_op;
  logic [TUPLES:0][RING_ADDR_BITS-1:0]    chain_addr;
  logic [TUPLES:0][RING_DATA_BITS-1:0]    chain_data;

  logic                                   request;
  logic                                   request_write;
  logic [7:0]                             request_register;
  logic [RING_DATA_BITS-1:0]              request_data;
  logic                                   grant;
  logic [RING_DATA_BITS-1:0]              read_data;
  logic                                   walk_done;
  logic                                   clear_request;
  logic                                   dest_write;
  logic [5:0]                             dest_index;
  logic [PORT_BITS-1:0]                   dest_data;
  logic [PORT_BITS-1:0]                   dest_read_data;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  // Both halves of the top node's crossing leave reset only when both resets
  // are released.
  assign both_resets_n = rst_n & ring_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  reset_sync u_crossing_clk_sync (
    .clk         (clk),
    .reset_in_n  (both_resets_n),
    .reset_out_n (crossing_clk_reset_n)
  );

  reset_sync u_crossing_ring_sync (
    .clk         (ring_clk),
    .reset_in_n  (both_resets_n),
    .reset_out_n (crossing_ring_reset_n)
  );

  // --------------------------------------------------------------------------
  // Slot arbiter and key broadcast
  // --------------------------------------------------------------------------

  slot_arbiter #(
    .TUPLES       (TUPLES),
    .RESULT_DEPTH (RESULT_DEPTH),
    .STATUS_DEPTH (STATUS_DEPTH)
  ) u_slot_arbiter (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .key_valid         (key_valid),
    .key_ready         (key_ready),
    .key_data          (key_data),
    .key_tag           (key_tag),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_key           (cmd_key),
    .cmd_tuple         (cmd_tuple),
    .cmd_priority      (cmd_priority),
    .cmd_action        (cmd_action),
    .result_taken      (result_taken),
    .status_taken      (status_taken),
    .clear_request     (clear_request),
    .walk_done         (walk_done),
    .slot_kind         (next_kind),
    .slot_key_load     (next_key_load),
    .slot_key          (next_key),
    .slot_command_load (next_command_load),
    .slot_tuple        (next_tuple),
    .slot_op           (next_op),
    .slot_priority     (next_priority),
    .slot_action       (next_action),
    .track_lookup      (next_lookup),
    .track_tag         (next_tag),
    .track_status      (next_status),
    .track_direct_code (next_direct_code)
  );

  key_broadcast #(
    .ROWS (ROWS)
  ) u_key_broadcast (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .next_kind         (next_kind),
    .next_key_load     (next_key_load),
    .next_key          (next_key),
    .next_command_load (next_command_load),
    .next_tuple        (next_tuple),
    .next_op           (next_op),
    .next_priority     (next_priority),
    .next_action       (next_action),
    .slot_kind         (slot_kind),
    .slot_key          (slot_key),
    .slot_tuple        (slot_tuple),
    .slot_op           (slot_op),
    .slot_priority     (slot_priority),
    .slot_action       (slot_action)
  );

  slot_tracker u_slot_tracker (
    .clk              (clk),
    .reset_n          (reset_n),
    .next_lookup      (next_lookup),
    .next_tag         (next_tag),
    .next_status      (next_status),
    .next_direct_code (next_direct_code),
    .result_due       (result_due),
    .lookup_valid     (track_lookup_valid),
    .tag              (track_tag),
    .status_valid     (track_status_valid),
    .direct_code      (track_direct_code)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  // The floorplan places the partitions by instance name, so they are written
  // out one by one. Tuples 0 to 3 form row 0 and tuples 4 to 7 row 1.

  tuple_engine u_tuple0 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .tuple_id        (3'd0),
    .slot_kind       (slot_kind[0]),
    .slot_key        (slot_key[0]),
    .slot_tuple      (slot_tuple[0]),
    .slot_op         (slot_op[0]),
    .slot_priority   (slot_priority[0]),
    .slot_action     (slot_action[0]),
    .lookup_hit      (lookup_hit[0]),
    .lookup_priority (lookup_priority[0]),
    .lookup_action   (lookup_action[0]),
    .check_status    (check_status[0]),
    .ring_in_valid   (chain_valid[0]),
    .ring_in_op      (chain_op[0]),
    .ring_in_addr    (chain_addr[0]),
    .ring_in_data    (chain_data[0]),
    .ring_out_valid  (chain_valid[1]),
    .ring_out_op     (chain_op[1]),
    .ring_out_addr   (chain_addr[1]),
    .ring_out_data   (chain_data[1])
  );

  tuple_engine u_tuple1 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .tuple_id        (3'd1),
    .slot_kind       (slot_kind[0]),
    .slot_key        (slot_key[0]),
    .slot_tuple      (slot_tuple[0]),
    .slot_op         (slot_op[0]),
    .slot_priority   (slot_priority[0]),
    .slot_action     (slot_action[0]),
    .lookup_hit      (lookup_hit[1]),
    .lookup_priority (lookup_priority[1]),
    .lookup_action   (lookup_action[1]),
    .check_status    (check_status[1]),
    .ring_in_valid   (chain_valid[1]),
    .ring_in_op      (chain_op[1]),
    .ring_in_addr    (chain_addr[1]),
    .ring_in_data    (chain_data[1]),
    .ring_out_valid  (chain_valid[2]),
    .ring_out_op     (chain_op[2]),
    .ring_out_addr   (chain_addr[2]),
    .ring_out_data   (chain_data[2])
  );

  tuple_engine u_tuple2 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .tuple_id        (3'd2),
    .slot_kind       (slot_kind[0]),
    .slot_key        (slot_key[0]),
    .slot_tuple      (slot_tuple[0]),
    .slot_op         (slot_op[0]),
    .slot_priority   (slot_priority[0]),
    .slot_action     (slot_action[0]),
    .lookup_hit      (lookup_hit[2]),
    .lookup_priority (lookup_priority[2]),
    .lookup_action   (lookup_action[2]),
    .check_status    (check_status[2]),
    .ring_in_valid   (chain_valid[2]),
    .ring_in_op      (chain_op[2]),
    .ring_in_addr    (chain_addr[2]),
    .ring_in_data    (chain_data[2]),
    .ring_out_valid  (chain_valid[3]),
    .ring_out_op     (chain_op[3]),
    .ring_out_addr   (chain_addr[3]),
    .ring_out_data   (chain_data[3])
  );

  tuple_engine u_tuple3 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .tuple_id        (3'd3),
    .slot_kind       (slot_kind[0]),
    .slot_key        (slot_key[0]),
    .slot_tuple      (slot_tuple[0]),
    .slot_op         (slot_op[0]),
    .slot_priority   (slot_priority[0]),
    .slot_action     (slot_action[0]),
    .lookup_hit      (lookup_hit[3]),
    .lookup_priority (lookup_priority[3]),
    .lookup_action   (lookup_action[3]),
    .check_status    (check_status[3]),
    .ring_in_valid   (chain_valid[3]),
    .ring_in_op      (chain_op[3]),
    .ring_in_addr    (chain_addr[3]),
    .ring_in_data    (chain_data[3]),
    .ring_out_valid  (chain_valid[4]),
    .ring_out_op     (chain_op[4]),
    .ring_out_addr   (chain_addr[4]),
    .ring_out_data   (chain_data[4])
  );

  tuple_engine u_tuple4 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .tuple_id        (3'd4),
    .slot_kind       (slot_kind[1]),
    .slot_key        (slot_key[1]),
    .slot_tuple      (slot_tuple[1]),
    .slot_op         (slot_op[1]),
    .slot_priority   (slot_priority[1]),
    .slot_action     (slot_action[1]),
    .lookup_hit      (lookup_hit[4]),
    .lookup_priority (lookup_priority[4]),
    .lookup_action   (lookup_action[4]),
    .check_status    (check_status[4]),
    .ring_in_valid   (chain_valid[4]),
    .ring_in_op      (chain_op[4]),
    .ring_in_addr    (chain_addr[4]),
    .ring_in_data    (chain_data[4]),
    .ring_out_valid  (chain_valid[5]),
    .ring_out_op     (chain_op[5]),
    .ring_out_addr   (chain_addr[5]),
    .ring_out_data   (chain_data[5])
  );

  tuple_engine u_tuple5 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .tuple_id        (3'd5),
    .slot_kind       (slot_kind[1]),
    .slot_key        (slot_key[1]),
    .slot_tuple      (slot_tuple[1]),
    .slot_op         (slot_op[1]),
    .slot_priority   (slot_priority[1]),
    .slot_action     (slot_action[1]),
    .lookup_hit      (lookup_hit[5]),
    .lookup_priority (lookup_priority[5]),
    .lookup_action   (lookup_action[5]),
    .check_status    (check_status[5]),
    .ring_in_valid   (chain_valid[5]),
    .ring_in_op      (chain_op[5]),
    .ring_in_addr    (chain_addr[5]),
    .ring_in_data    (chain_data[5]),
    .ring_out_valid  (chain_valid[6]),
    .ring_out_op     (chain_op[6]),
    .ring_out_addr   (chain_addr[6]),
    .ring_out_data   (chain_data[6])
  );

  tuple_engine u_tuple6 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .tuple_id        (3'd6),
    .slot_kind       (slot_kind[1]),
    .slot_key        (slot_key[1]),
    .slot_tuple      (slot_tuple[1]),
    .slot_op         (slot_op[1]),
    .slot_priority   (slot_priority[1]),
    .slot_action     (slot_action[1]),
    .lookup_hit      (lookup_hit[6]),
    .lookup_priority (lookup_priority[6]),
    .lookup_action   (lookup_action[6]),
    .check_status    (check_status[6]),
    .ring_in_valid   (chain_valid[6]),
    .ring_in_op      (chain_op[6]),
    .ring_in_addr    (chain_addr[6]),
    .ring_in_data    (chain_data[6]),
    .ring_out_valid  (chain_valid[7]),
    .ring_out_op     (chain_op[7]),
    .ring_out_addr   (chain_addr[7]),
    .ring_out_data   (chain_data[7])
  );

  tuple_engine u_tuple7 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .tuple_id        (3'd7),
    .slot_kind       (slot_kind[1]),
    .slot_key        (slot_key[1]),
    .slot_tuple      (slot_tuple[1]),
    .slot_op         (slot_op[1]),
    .slot_priority   (slot_priority[1]),
    .slot_action     (slot_action[1]),
    .lookup_hit      (lookup_hit[7]),
    .lookup_priority (lookup_priority[7]),
    .lookup_action   (lookup_action[7]),
    .check_status    (check_status[7]),
    .ring_in_valid   (chain_valid[7]),
    .ring_in_op      (chain_op[7]),
    .ring_in_addr    (chain_addr[7]),
    .ring_in_data    (chain_data[7]),
    .ring_out_valid  (chain_valid[8]),
    .ring_out_op     (chain_op[8]),
    .ring_out_addr   (chain_addr[8]),
    .ring_out_data   (chain_data[8])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[2*TUPLES+1:2*TUPLES] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] top_scan_in;
  assign top_scan_in = scan_in[2*TUPLES+1:2*TUPLES];
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Merge and destination
  // --------------------------------------------------------------------------

  priority_merge #(
    .TUPLES (TUPLES)
  ) u_priority_merge (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .result_due      (result_due),
    .lookup_hit      (lookup_hit),
    .lookup_priority (lookup_priority),
    .lookup_action   (lookup_action),
    .check_status    (check_status),
    .lookup_valid    (track_lookup_valid),
    .tag             (track_tag),
    .status_valid    (track_status_valid),
    .direct_code     (track_direct_code),
    .merged_valid    (merged_valid),
    .merged_tag      (merged_tag),
    .merged_hit      (merged_hit),
    .merged_action   (merged_action),
    .merged_list     (merged_list),
    .command_valid   (command_valid),
    .command_status  (command_status)
  );

  destination_resolve u_destination_resolve (
    .clk           (clk),
    .reset_n       (reset_n),
    .merged_valid  (merged_valid),
    .merged_tag    (merged_tag),
    .merged_hit    (merged_hit),
    .merged_action (merged_action),
    .list_data     (list_data),
    .result_valid  (resolved_valid),
    .result_tag    (resolved_tag),
    .result_hit    (resolved_hit),
    .result_action (resolved_action),
    .result_dest   (resolved_dest)
  );

  destination_table u_destination_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .write_enable  (dest_write),
    .write_index   (dest_index),
    .write_data    (dest_data),
    .lookup_select (merged_list),
    .lookup_data   (list_data),
    .ring_index    (dest_index),
    .ring_data     (dest_read_data)
  );

  // --------------------------------------------------------------------------
  // Result queue and link
  // --------------------------------------------------------------------------

  assign resolved_data = {resolved_tag, resolved_hit, resolved_action, resolved_dest};

  // A result goes straight to the link when the queue is empty and a credit
  // is held. Otherwise it waits in the queue, whose oldest item leaves at each
  // edge with a credit. The queue holds nothing while its port register is
  // empty, so a result passing it never overtakes one inside.
  assign credit_held = link_credits != '0;
  assign link_send   = credit_held & (queue_valid | resolved_valid);
  assign queue_push  = resolved_valid & (queue_valid | ~credit_held);

  output_queue #(
    .WIDTH (RESULT_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_result_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (resolved_data),
    .out_valid (queue_valid),
    .out_ready (credit_held),
    .out_data  (queue_data)
  );

  // Link launch registers. The credit wire from the east edge enters the
  // count directly, so a credit is spent again five cycles after it was.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_credits <= CREDIT_BITS'(RECEIVE_DEPTH);
      link_valid   <= 1'b0;
    end else begin
      link_credits <= link_credits - CREDIT_BITS'(link_send) + CREDIT_BITS'(result_credit);
      link_valid   <= link_send;
    end
  end

  // The data holds between sends, so the wires across the die toggle only
  // with results.
  clock_gate u_link_gate (
    .clk       (clk),
    .enable    (~reset_n | link_send),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= queue_valid ? queue_data : resolved_data;
  end

  result_port #(
    .WIDTH (RESULT_BITS),
    .DEPTH (RECEIVE_DEPTH)
  ) u_result_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .credit       (result_credit),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  ({result_tag, result_hit, result_action, result_dest})
  );

  assign result_taken = result_credit;

  // --------------------------------------------------------------------------
  // Status queue
  // --------------------------------------------------------------------------

  output_queue #(
    .WIDTH (STATUS_BITS),
    .DEPTH (STATUS_DEPTH)
  ) u_status_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (command_valid),
    .push_data (command_status),
    .out_valid (status_valid),
    .out_ready (status_ready),
    .out_data  (status_code)
  );

  assign status_taken = status_valid & status_ready;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  ring_slave u_ring_slave (
    .ring_clk              (ring_clk),
    .clk                   (clk),
    .scan_en               (scan_en),
    .crossing_ring_reset_n (crossing_ring_reset_n),
    .crossing_clk_reset_n  (crossing_clk_reset_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_op            (ring_in_op),
    .ring_in_addr          (ring_in_addr),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_op           (ring_out_op),
    .ring_out_addr         (ring_out_addr),
    .ring_out_data         (ring_out_data),
    .chain_out_valid       (chain_valid[0]),
    .chain_out_op          (chain_op[0]),
    .chain_out_addr        (chain_addr[0]),
    .chain_out_data        (chain_data[0]),
    .chain_in_valid        (chain_valid[TUPLES]),
    .chain_in_op           (chain_op[TUPLES]),
    .chain_in_addr         (chain_addr[TUPLES]),
    .chain_in_data         (chain_data[TUPLES]),
    .request               (request),
    .request_write         (request_write),
    .request_register      (request_register),
    .request_data          (request_data),
    .grant                 (grant),
    .read_data             (read_data)
  );

  top_registers #(
    .TUPLES (TUPLES)
  ) u_top_registers (
    .clk              (clk),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_register (request_register),
    .request_data     (request_data),
    .grant            (grant),
    .read_data        (read_data),
    .walk_done        (walk_done),
    .clear_request    (clear_request),
    .dest_write       (dest_write),
    .dest_index       (dest_index),
    .dest_data        (dest_data),
    .dest_read_data   (dest_read_data)
  );

endmodule : megaflow_cache
