// ----------------------------------------------------------------------------
// slot_arbiter.sv : input skid registers, slot schedule and clear walk
// ----------------------------------------------------------------------------
module slot_arbiter
  import mfc_pkg::*;
#(
  parameter int TUPLES       = 8,
  parameter int RESULT_DEPTH = 16,
  parameter int STATUS_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // Key interface
  input  logic                     key_valid,
  output logic                     key_ready,
  input  logic [KEY_BITS-1:0]      key_data,
  input  logic [TAG_BITS-1:0]      key_tag,

  // Command interface
  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [1:0]               cmd_op,
  input  logic [KEY_BITS-1:0]      cmd_key,
  input  logic [2:0]               cmd_tuple,
  input  logic [PRIORITY_BITS-1:0] cmd_priority,
  input  logic [ACTION_BITS-1:0]   cmd_action,

  // Queue returns and clear
  input  logic                     result_taken,
  input  logic                     status_taken,
  input  logic                     clear_request,
  output logic                     walk_done,

  // Next slot
  output logic [2:0]               slot_kind,
  output logic                     slot_key_load,
  output logic [KEY_BITS-1:0]      slot_key,
  output logic                     slot_command_load,
  output logic [2:0]               slot_tuple,
  output logic                     slot_op,
  output logic [PRIORITY_BITS-1:0] slot_priority,
  output logic [ACTION_BITS-1:0]   slot_action,

  // Slot bookkeeping
  output logic                     track_lookup,
  output logic [TAG_BITS-1:0]      track_tag,
  output logic                     track_status,
  output logic [STATUS_BITS-1:0]   track_direct_code
);

  localparam int RESULT_COUNT_BITS = $clog2(RESULT_DEPTH + 1);
  localparam int STATUS_COUNT_BITS = $clog2(STATUS_DEPTH + 1);

  logic                         key_accept;
  logic                         key_issue;
  logic [1:0]                   key_full;
  logic [1:0]                   key_full_next;
  logic                         key_write_pointer;
  logic                         key_read_pointer;
  logic [KEY_BITS-1:0]          key_entry_data [2];
  logic [TAG_BITS-1:0]          key_entry_tag  [2];

  logic                         command_accept;
  logic                         command_issue;
  logic [1:0]                   command_full;
  logic [1:0]                   command_full_next;
  logic                         command_write_pointer;
  logic                         command_read_pointer;
  logic [1:0]                   command_entry_op       [2];
  logic [KEY_BITS-1:0]          command_entry_key      [2];
  logic [2:0]                   command_entry_tuple    [2];
  logic [PRIORITY_BITS-1:0]     command_entry_priority [2];
  logic [ACTION_BITS-1:0]       command_entry_action   [2];

  logic                         command_waiting;
  logic [1:0]                   head_op;
  logic [2:0]                   head_tuple;
  logic                         head_reserved;
  logic                         head_direct;
  logic                         check_issue;
  logic                         direct_issue;
  logic [2:0]                   check_age;
  logic                         command_in_flight;
  logic                         write_due;

  logic                         clear_pending;
  logic                         clear_pending_next;
  logic [2:0]                   settle_count;
  logic                         settled;
  logic                         walk_active;
  logic                         walk_active_next;
  logic                         walk_start;
  logic                         walk_end;
  logic [BUCKET_BITS-1:0]       walk_bucket;
  logic                         accepting_next;

  logic [RESULT_COUNT_BITS-1:0] results_owed;
  logic [STATUS_COUNT_BITS-1:0] statuses_owed;
  logic                         result_room_next;
  logic                         status_room_next;

  // --------------------------------------------------------------------------
  // Key skid registers
  // --------------------------------------------------------------------------

  assign key_accept = key_valid & key_ready;

  // The entry at the write pointer is free whenever key_ready is high, so it
  // loads on key_ready alone and key_data sees nothing but flop inputs.
  for (genvar entry = 0; entry < 2; entry++) begin : g_key_entry
    logic                entry_clk;
    logic [KEY_BITS-1:0] data_register;
    logic [TAG_BITS-1:0] tag_register;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (key_ready & (key_write_pointer == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_register <= key_data;
      tag_register  <= key_tag;
    end

    assign key_entry_data[entry] = data_register;
    assign key_entry_tag[entry]  = tag_register;
  end

  always_comb begin
    key_full_next = key_full;
    if (key_issue) begin
      key_full_next[key_read_pointer] = 1'b0;
    end
    if (key_accept) begin
      key_full_next[key_write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_full          <= '0;
      key_write_pointer <= 1'b0;
      key_read_pointer  <= 1'b0;
    end else begin
      key_full <= key_full_next;
      if (key_accept) begin
        key_write_pointer <= ~key_write_pointer;
      end
      if (key_issue) begin
        key_read_pointer <= ~key_read_pointer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command skid registers
  // --------------------------------------------------------------------------

  assign command_accept = cmd_valid & cmd_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_command_entry
    logic                     entry_clk;
    logic [1:0]               op_register;
    logic [KEY_BITS-1:0]      key_register;
    logic [2:0]               tuple_register;
    logic [PRIORITY_BITS-1:0] priority_register;
    logic [ACTION_BITS-1:0]   action_register;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (cmd_ready & (command_write_pointer == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op_register       <= cmd_op;
      key_register      <= cmd_key;
      tuple_register    <= cmd_tuple;
      priority_register <= cmd_priority;
      action_register   <= cmd_action;
    end

    assign command_entry_op[entry]       = op_register;
    assign command_entry_key[entry]      = key_register;
    assign command_entry_tuple[entry]    = tuple_register;
    assign command_entry_priority[entry] = priority_register;
    assign command_entry_action[entry]   = action_register;
  end

  always_comb begin
    command_full_next = command_full;
    if (command_issue) begin
      command_full_next[command_read_pointer] = 1'b0;
    end
    if (command_accept) begin
      command_full_next[command_write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_full          <= '0;
      command_write_pointer <= 1'b0;
      command_read_pointer  <= 1'b0;
    end else begin
      command_full <= command_full_next;
      if (command_accept) begin
        command_write_pointer <= ~command_write_pointer;
      end
      if (command_issue) begin
        command_read_pointer <= ~command_read_pointer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command head
  // --------------------------------------------------------------------------

  assign command_waiting = command_full[command_read_pointer];
  assign head_op         = command_entry_op[command_read_pointer];
  assign head_tuple      = command_entry_tuple[command_read_pointer];

  // Reserved operations and absent tuples are answered here and take no slot
  assign head_reserved = !(head_op inside {OP_INSERT, OP_DELETE});
  assign head_direct   = head_reserved | (int'(head_tuple) >= TUPLES);

  assign check_issue   = command_waiting & ~head_direct & ~command_in_flight;
  assign direct_issue  = command_waiting & head_direct;
  assign command_issue = check_issue | direct_issue;

  // Check age
  // A check sets bit 0 and its write is due when the bit reaches bit 2, so the
  // write lands three slots after the check and the next check one slot later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_age <= '0;
    end else begin
      check_age <= {check_age[1:0], check_issue};
    end
  end

  assign command_in_flight = |check_age;
  assign write_due         = check_age[2];

  // --------------------------------------------------------------------------
  // Slot schedule
  // --------------------------------------------------------------------------

  assign key_issue = key_full[key_read_pointer] & ~write_due & ~check_issue;

  // The sources are exclusive: a write is due only with a command in flight,
  // and the walk runs only with both skids empty and no command in flight.
  assign slot_kind = ({3{write_due}}   & SLOT_WRITE)
                   | ({3{check_issue}} & SLOT_CHECK)
                   | ({3{key_issue}}   & SLOT_LOOKUP)
                   | ({3{walk_active}} & SLOT_CLEAR);

  assign slot_key_load = key_issue | check_issue | walk_active;
  assign slot_key      = ({KEY_BITS{key_issue}}   & key_entry_data[key_read_pointer])
                       | ({KEY_BITS{check_issue}} & command_entry_key[command_read_pointer])
                       | ({KEY_BITS{walk_active}} & KEY_BITS'(walk_bucket));

  // The write slot reuses the tuple that its check loaded
  assign slot_command_load = check_issue;
  assign slot_tuple        = head_tuple;
  assign slot_op           = head_op == OP_DELETE;
  assign slot_priority     = command_entry_priority[command_read_pointer];
  assign slot_action       = command_entry_action[command_read_pointer];

  // Bookkeeping
  assign track_lookup      = key_issue;
  assign track_tag         = key_entry_tag[key_read_pointer];
  assign track_status      = command_issue;
  assign track_direct_code = ~direct_issue ? '0
                           : head_reserved ? STATUS_BAD_OP
                           :                 STATUS_TUPLE_DISABLED;

  // --------------------------------------------------------------------------
  // Clear walk
  // --------------------------------------------------------------------------

  // The partitions synchronize the raw reset themselves, up to two cycles after this level
  // across the die, so the walk waits until every partition has left reset.
  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign walk_start = clear_pending
                    & settled
                    & ~walk_active
                    & ~|key_full
                    & ~|command_full
                    & ~command_in_flight;
  assign walk_end   = walk_active & (walk_bucket == '1);

  assign clear_pending_next = clear_request | (clear_pending & ~walk_start);
  assign walk_active_next   = walk_start | (walk_active & ~walk_end);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_pending <= 1'b1;
      walk_active   <= 1'b0;
      walk_bucket   <= '0;
    end else begin
      clear_pending <= clear_pending_next;
      walk_active   <= walk_active_next;
      if (walk_active) begin
        walk_bucket <= walk_bucket + 1'b1;
      end
    end
  end

  assign walk_done = ~clear_pending & ~walk_active;

  // --------------------------------------------------------------------------
  // Credits and ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      results_owed  <= '0;
      statuses_owed <= '0;
    end else begin
      results_owed  <= results_owed + RESULT_COUNT_BITS'(key_accept) - RESULT_COUNT_BITS'(result_taken);
      statuses_owed <= statuses_owed + STATUS_COUNT_BITS'(command_accept) - STATUS_COUNT_BITS'(status_taken);
    end
  end

  // Room after this edge. The owed count alone picks the case, so the
  // handshake inputs only steer the last gates before key_ready and cmd_ready.
  always_comb begin
    if (results_owed < RESULT_COUNT_BITS'(RESULT_DEPTH - 1)) begin
      result_room_next = 1'b1;
    end else if (results_owed == RESULT_COUNT_BITS'(RESULT_DEPTH - 1)) begin
      result_room_next = ~key_accept | result_taken;
    end else begin
      result_room_next = result_taken;
    end
  end

  always_comb begin
    if (statuses_owed < STATUS_COUNT_BITS'(STATUS_DEPTH - 1)) begin
      status_room_next = 1'b1;
    end else if (statuses_owed == STATUS_COUNT_BITS'(STATUS_DEPTH - 1)) begin
      status_room_next = ~command_accept | status_taken;
    end else begin
      status_room_next = status_taken;
    end
  end

  // A clear request drops both readies at the edge that applies it, so its
  // walk waits only for keys and commands accepted before that edge.
  assign accepting_next = ~clear_pending_next & ~walk_active_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_ready <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      key_ready <= accepting_next & ~&key_full_next & result_room_next;
      cmd_ready <= accepting_next & ~&command_full_next & status_room_next;
    end
  end

endmodule : slot_arbiter
