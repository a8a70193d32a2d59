// ----------------------------------------------------------------------------
// megaflow_cache_tb.sv : self-checking testbench of the megaflow cache
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module megaflow_cache_tb;

  import mfc_pkg::*;
  import mfc_hash_pkg::*;
  import mfc_reference_pkg::*;
  import mfc_bench_pkg::*;

  localparam int CHAINS         = 2 * TUPLES + 2;
  localparam int RESULT_QUEUE   = 16;
  localparam int STATUS_QUEUE   = 4;
  localparam int LATENCY_MIN    = 11;
  localparam int LATENCY_STATED = 13;
  localparam int LATENCY_MAX    = 15;
  localparam int RING_LATENCY   = 11;
  localparam int RING_RETURN    = RING_LATENCY - 1;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic              clk;
  logic              rst_n;
  logic              ring_clk;
  logic              ring_rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic              key_valid;
  logic              key_ready;
  logic [255:0]      key_data;
  logic [15:0]       key_tag;

  logic              cmd_valid;
  logic              cmd_ready;
  logic [1:0]        cmd_op;
  logic [255:0]      cmd_key;
  logic [2:0]        cmd_tuple;
  logic [7:0]        cmd_priority;
  logic [22:0]       cmd_action;

  logic              status_valid;
  logic              status_ready;
  logic [2:0]        status_code;

  logic              result_valid;
  logic              result_ready;
  logic [15:0]       result_tag;
  logic              result_hit;
  logic [22:0]       result_action;
  logic [31:0]       result_dest;

  logic              ring_in_valid;
  logic [1:0]        ring_in_op;
  logic [15:0]       ring_in_addr;
  logic [31:0]       ring_in_data;
  logic              ring_out_valid;
  logic [1:0]        ring_out_op;
  logic [15:0]       ring_out_addr;
  logic [31:0]       ring_out_data;

  megaflow_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_data       (key_data),
    .key_tag        (key_tag),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_key        (cmd_key),
    .cmd_tuple      (cmd_tuple),
    .cmd_priority   (cmd_priority),
    .cmd_action     (cmd_action),
    .status_valid   (status_valid),
    .status_ready   (status_ready),
    .status_code    (status_code),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_tag     (result_tag),
    .result_hit     (result_hit),
    .result_action  (result_action),
    .result_dest    (result_dest),
    .ring_in_valid  (ring_in_valid),
    .ring_in_op     (ring_in_op),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_op    (ring_out_op),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name;
  int      seed;
  real     period_ns;
  int      errors;
  longint  watchdog_cycles;
  int      result_latency;
  longint  clk_edge;
  longint  ring_edge;
  realtime last_clk_rise;
  realtime next_clk_rise;
  realtime clk_high = 0.0;
  realtime clk_low  = 0.0;
  realtime ring_phase;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns, clk edge %0d: %s", $realtime, clk_edge, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %s, stopped after %0d errors", test_name, errors);
      $fatal(1, "stopped");
    end
  endfunction

  // The slot of a lookup whose result was first valid after the given edge.
  // The uncontended latency is measured at power-up, so the slot arithmetic
  // holds for every latency up to the limit.
  function automatic longint slot_of(input longint first_edge);
    return first_edge - (result_latency - 1);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    wait (clk_high > 0.0);
    forever begin
      next_clk_rise = $realtime + clk_low;
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // The ring clock runs at exactly 4.0 ns from a start phase drawn per seed,
  // so its edges sweep across every phase of clk.
  initial begin
    ring_clk = 1'b0;
    wait (clk_high > 0.0);
    #(ring_phase);
    forever begin
      #2.0;
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edge      = clk_edge + 1;
    last_clk_rise = $realtime;
  end

  always @(posedge ring_clk)
    ring_edge = ring_edge + 1;

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Stimulus sources
  // ==========================================================================

  stimulus       source;
  int            key_offer_percent;
  int            command_offer_percent;
  logic          hold_keys;
  logic          hold_commands;
  int            command_spacing;
  longint        last_command_edge;
  logic          clear_meets_commands;

  // Ready patterns: mode 0 always high, mode 1 random runs of each level,
  // mode 2 one cycle high at the end of each random period
  typedef struct {
    int mode;
    int high_percent;
    int longest_run;
    int run_left;
    logic level;
  } ready_pattern_t;

  ready_pattern_t result_pattern;
  ready_pattern_t status_pattern;

  function automatic logic next_ready(ref ready_pattern_t pattern);
    if (pattern.mode == 0)
      return 1'b1;
    if (pattern.mode == 2) begin
      if (pattern.run_left <= 0)
        pattern.run_left = $urandom_range(pattern.longest_run, 2);
      pattern.run_left--;
      return pattern.run_left == 0;
    end
    if (pattern.run_left <= 0) begin
      pattern.level    = ($urandom_range(99) < pattern.high_percent);
      pattern.run_left = $urandom_range(pattern.longest_run, 1);
    end
    pattern.run_left--;
    return pattern.level;
  endfunction

  function automatic void send_key(input logic [255:0] key);
    source.send_key(key);
  endfunction

  function automatic void send_command(input logic [1:0] op, input int tuple_index, input logic [255:0] key,
                                       input logic [7:0] priority_value = 8'd0, input logic [22:0] action = 23'd0);
    source.send_command(op, tuple_index, key, priority_value, action);
  endfunction

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  typedef struct packed {
    logic [255:0] key;
    logic [15:0]  tag;
    longint       accept_edge;
  } key_record_t;

  typedef struct packed {
    key_record_t  lookup;
    result_t      seen;
    longint       first_edge;
  } result_record_t;

  typedef struct packed {
    command_item_t command;
    longint        accept_edge;
    longint        check_lo;
    longint        check_hi;
    logic          takes_slot;
    logic [2:0]    status;
  } command_record_t;

  reference_model  model;
  key_record_t     keys_in_flight [$];
  result_record_t  results_to_check [$];
  command_record_t commands_in_flight [$];
  command_record_t commands_answered [$];
  result_record_t  result_trace [$];
  logic            trace_results;
  logic [2:0]      expected_statuses [$];
  logic            hold_resolution;
  logic            trace_commands;
  longint          command_trace [$];
  result_t         expected_results [$];
  longint          last_check_lo;
  longint          keys_accepted;
  longint          commands_accepted;
  longint          statuses_taken;
  longint          commands_resolved;
  longint          results_judged;
  longint          results_open;
  longint          slowest_result;
  int              status_histogram [8];
  logic            outputs_defined;

  // Pending clear walk
  logic            wipe_pending;
  longint          wipe_after_lo;
  longint          wipe_done_edge;
  logic            wipe_done_seen;
  longint          wipe_end_edge;
  logic            wipe_end_seen;
  longint          commands_before_wipe;
  longint          wipe_done_ring;

  // STATUS.READY: 1 ready, 0 not ready, 2 either
  int              ready_state;
  int              ready_low_reads;
  longint          ready_known_from_ring;

  // ==========================================================================
  // Ring master state
  // ==========================================================================

  typedef struct {
    logic        holding;
    logic [1:0]  op;
    logic [15:0] address;
    logic [31:0] data;
    logic        uncertain;
  } node_state_t;

  ring_master    master;
  node_state_t   node_states [NO_NODE];
  ring_beat_t    ring_sent [32];
  ring_beat_t    ring_drive;
  longint        ring_known_from;
  logic          ring_quiet;
  logic          ring_garbage;
  logic          trace_ring;
  logic [31:0]   uncertain_value [logic [15:0]];
  settings_t     settings_before_reset;

  // ==========================================================================
  // Reset bookkeeping
  // ==========================================================================

  longint clk_reset_fall;
  longint clk_reset_rise;
  logic   clk_reset_acted;
  logic   clk_reset_low;
  longint ring_reset_assert_edge;
  logic   ready_rose_after_reset;
  longint ring_clk_reset_release;

  // rst_n acts at most three edges of clk after it changes. An edge of clk
  // at the same instant counts as before the change.
  function automatic longint edges_so_far();
    return clk_edge + (($realtime == next_clk_rise && $realtime != last_clk_rise) ? 1 : 0);
  endfunction

  always @(rst_n) begin
    if (!rst_n) begin
      clk_reset_low   = 1'b1;
      clk_reset_fall  = edges_so_far();
      clk_reset_acted = 1'b0;
    end else begin
      clk_reset_low          = 1'b0;
      clk_reset_rise         = edges_so_far();
      ring_clk_reset_release = ring_edge;
      ready_rose_after_reset = 1'b0;
    end
    note_reset_on_ring();
  end

  always @(ring_rst_n)
    note_reset_on_ring();

  // ==========================================================================
  // Clock-domain monitor and drivers
  // ==========================================================================

  logic         seen_key_ready;
  logic         seen_cmd_ready;
  logic         seen_result_valid;
  logic [15:0]  seen_result_tag;
  result_t      seen_result;
  longint       seen_result_first;
  logic         seen_status_valid;
  logic [2:0]   seen_status_code;
  longint       seen_status_first;
  int           low_run;

  function automatic string key_text(input logic [255:0] key);
    return $sformatf("%064h", key);
  endfunction

  function automatic string result_text(input result_t result);
    return $sformatf("hit %0d action %06h dest %08h", result.hit, result.action, result.dest);
  endfunction

  function automatic void accept_key(input longint edge_now);
    key_record_t record;
    record.key         = key_data;
    record.tag         = key_tag;
    record.accept_edge = edge_now;
    keys_in_flight.push_back(record);
    keys_accepted++;
  endfunction

  function automatic void accept_command(input longint edge_now);
    command_record_t record;
    record.command.op             = cmd_op;
    record.command.tuple_index    = cmd_tuple;
    record.command.priority_value = cmd_priority;
    record.command.action         = cmd_action;
    record.command.key            = cmd_key;
    record.accept_edge            = edge_now;
    record.takes_slot             = (cmd_op == OP_INSERT || cmd_op == OP_DELETE) && int'(cmd_tuple) < TUPLES;
    record.check_lo               = edge_now + 1;
    record.check_hi               = 0;
    record.status                 = '0;
    if (record.takes_slot) begin
      if (record.check_lo < last_check_lo + 4)
        record.check_lo = last_check_lo + 4;
      last_check_lo = record.check_lo;
    end
    // A command accepted before CONTROL.CLEAR takes effect is carried out
    // ahead of the walk, which the model follows by wiping after it
    if (wipe_pending && !clear_meets_commands)
      fail("bench: a command was accepted while a clear walk is pending");
    commands_in_flight.push_back(record);
    commands_accepted++;
    last_command_edge = edge_now;
    if (trace_commands)
      command_trace.push_back(edge_now);
  endfunction

  // A ring write to a mask, enable or list sent before the given edge and
  // not yet done leaves the configuration at that edge open
  function automatic logic settings_write_open(input longint edge_limit);
    foreach (master.outstanding[i]) begin
      ring_request_t request;
      request = master.requests[master.outstanding[i]];
      if (request.op == RING_WRITE && settings_register(request.address) && request.first_clk >= 0 &&
          request.first_clk <= edge_limit)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Answered commands are decided in order once their configuration is known
  function automatic void resolve_commands();
    if (hold_resolution)
      return;
    while (commands_answered.size() > 0 && !settings_write_open(commands_answered[0].check_hi + 4)) begin
      command_record_t record;
      record = commands_answered.pop_front();
      resolve_command(record, 1'b1, record.status, record.check_hi);
    end
  endfunction

  function automatic void resolve_command(input command_record_t record, input logic known, input logic [2:0] seen,
                                          input longint check_hi);
    logic [2:0] expected;
    logic       ambiguous;
    logic       matched;
    matched = model.command(record.command.op, int'(record.command.tuple_index), record.command.key,
                            record.command.priority_value, record.command.action, known, seen, record.check_lo,
                            check_hi, expected, ambiguous);
    commands_resolved++;
    if (!matched)
      fail($sformatf("status %0d, expected %0d: op %0d tuple %0d key %s priority %0d action %06h accepted at %0d",
                     seen, expected, record.command.op, record.command.tuple_index, key_text(record.command.key),
                     record.command.priority_value, record.command.action, record.accept_edge));
    if (ambiguous && known)
      fail("bench: a status leaves the command's effect open");
  endfunction

  function automatic void take_result();
    result_record_t record;
    if (keys_in_flight.size() == 0) begin
      fail($sformatf("result tag %04h without an accepted key", seen_result_tag));
      return;
    end
    record.lookup     = keys_in_flight.pop_front();
    record.seen       = seen_result;
    record.first_edge = seen_result_first;
    if (record.first_edge - record.lookup.accept_edge > slowest_result)
      slowest_result = record.first_edge - record.lookup.accept_edge;
    if (seen_result_tag != record.lookup.tag)
      fail($sformatf("result tag %04h, expected %04h (lost or reordered result)", seen_result_tag, record.lookup.tag));
    if (expected_results.size() > 0) begin
      result_t expected;
      expected = expected_results.pop_front();
      if (seen_result != expected)
        fail($sformatf("result tag %04h: %s, the case expects %s", seen_result_tag, result_text(seen_result),
                       result_text(expected)));
    end
    results_to_check.push_back(record);
    if (trace_results)
      result_trace.push_back(record);
  endfunction

  function automatic void take_status();
    command_record_t record;
    if (commands_in_flight.size() == 0) begin
      fail($sformatf("status %0d without an accepted command", seen_status_code));
      return;
    end
    record          = commands_in_flight.pop_front();
    record.status   = seen_status_code;
    record.check_hi = seen_status_first - 1;
    commands_answered.push_back(record);
    status_histogram[seen_status_code]++;
    if (expected_statuses.size() > 0) begin
      logic [2:0] expected;
      expected = expected_statuses.pop_front();
      if (seen_status_code != expected)
        fail($sformatf("status %0d, the sequence expects %0d", seen_status_code, expected));
    end
    statuses_taken++;
  endfunction

  // A result can be judged once every command that may precede it is decided
  function automatic logic result_ready_to_check(input result_record_t record);
    longint slot_hi;
    slot_hi = slot_of(record.first_edge);
    if (wipe_pending && wipe_after_lo <= slot_hi)
      return 1'b0;
    if (settings_write_open(slot_hi + result_latency - 1))
      return 1'b0;
    foreach (commands_answered[i])
      if (commands_answered[i].takes_slot)
        return commands_answered[i].check_lo + 4 > slot_hi;
    foreach (commands_in_flight[i])
      if (commands_in_flight[i].takes_slot)
        return commands_in_flight[i].check_lo + 4 > slot_hi;
    return 1'b1;
  endfunction

  function automatic void check_result(input result_record_t record);
    result_t options [$];
    longint  slot_lo;
    longint  slot_hi;
    logic    found;
    string   text;
    slot_lo = record.lookup.accept_edge + 1;
    slot_hi = slot_of(record.first_edge);
    if (slot_hi < slot_lo) begin
      fail($sformatf("result tag %04h valid %0d edges after its key, earlier than the specification allows",
                     record.lookup.tag, record.first_edge - record.lookup.accept_edge));
      slot_hi = slot_lo;
    end
    model.lookup_options(record.lookup.key, slot_lo, slot_hi, options);
    results_judged++;
    if (options.size() > 1)
      results_open++;
    found = 1'b0;
    foreach (options[i])
      if (options[i] == record.seen)
        found = 1'b1;
    if (!found) begin
      text = "";
      foreach (options[i])
        text = {text, " {", result_text(options[i]), "}"};
      fail($sformatf("result tag %04h key %s accepted at %0d: %s, expected one of%s", record.lookup.tag,
                     key_text(record.lookup.key), record.lookup.accept_edge, result_text(record.seen), text));
    end
  endfunction

  function automatic void check_results();
    while (results_to_check.size() > 0 && result_ready_to_check(results_to_check[0]))
      check_result(results_to_check.pop_front());
  endfunction

  function automatic void prune_history(input longint edge_now);
    longint slot_floor;
    longint time_floor;
    slot_floor = edge_now + 1;
    if (keys_in_flight.size() > 0 && keys_in_flight[0].accept_edge + 1 < slot_floor)
      slot_floor = keys_in_flight[0].accept_edge + 1;
    if (results_to_check.size() > 0 && results_to_check[0].lookup.accept_edge + 1 < slot_floor)
      slot_floor = results_to_check[0].lookup.accept_edge + 1;
    time_floor = slot_floor;
    if (commands_answered.size() > 0 && commands_answered[0].check_lo < time_floor)
      time_floor = commands_answered[0].check_lo;
    if (commands_in_flight.size() > 0 && commands_in_flight[0].check_lo < time_floor)
      time_floor = commands_in_flight[0].check_lo;
    model.prune(slot_floor, time_floor);
  endfunction

  // Everything in flight when rst_n acts is lost. Commands without a status
  // are decided as if their check ran, because a lookup delivered before the
  // reset may have seen them.
  function automatic void reset_acts(input longint edge_now);
    settings_t cleared;
    keys_in_flight.delete();
    while (commands_answered.size() > 0) begin
      command_record_t record;
      record = commands_answered.pop_front();
      resolve_command(record, 1'b1, record.status, record.check_hi);
    end
    while (commands_in_flight.size() > 0) begin
      command_record_t record;
      record = commands_in_flight.pop_front();
      resolve_command(record, 1'b0, 3'd0, edge_now);
    end
    check_results();
    if (results_to_check.size() != 0)
      fail("bench: results left unjudged at a reset");
    results_to_check.delete();
    model.wipe(edge_now, edge_now);
    cleared = '0;
    model.add_version(cleared, clk_reset_fall, edge_now);
    last_check_lo   = edge_now;
    wipe_pending    = 1'b0;
    clk_reset_acted = 1'b1;
    outputs_defined = 1'b1;
    ready_state     = 0;
  endfunction

  // Output rules in every cycle
  function automatic void check_outputs(input longint edge_now, input logic result_taken, input logic status_taken);
    logic reset_window;
    logic must_idle;
    reset_window = clk_reset_low || (edge_now < clk_reset_rise + 3);
    must_idle    = (clk_reset_low && edge_now >= clk_reset_fall + 3) ||
                   (!clk_reset_low && edge_now < clk_reset_rise + 2 + 256);

    if (!result_valid && (result_tag !== 16'd0 || result_hit !== 1'b0 || result_action !== 23'd0 || result_dest !== 32'd0))
      fail("result payload not zero while result_valid is low");
    if (!status_valid && status_code !== 3'd0)
      fail("status_code not zero while status_valid is low");
    if ($isunknown({key_ready, cmd_ready, result_valid, status_valid}))
      fail("unknown handshake output");

    if (seen_result_valid && !result_taken && !reset_window) begin
      if (!result_valid)
        fail("result_valid fell before its transfer");
      else if (result_tag !== seen_result_tag || result_hit !== seen_result.hit ||
               result_action !== seen_result.action || result_dest !== seen_result.dest)
        fail("result payload changed before its transfer");
    end
    if (seen_status_valid && !status_taken && !reset_window) begin
      if (!status_valid)
        fail("status_valid fell before its transfer");
      else if (status_code !== seen_status_code)
        fail("status_code changed before its transfer");
    end

    if (must_idle && (key_ready || cmd_ready || result_valid || status_valid))
      fail($sformatf("outputs not idle in reset or in the clear walk after it: key_ready %0d cmd_ready %0d result_valid %0d status_valid %0d",
                     key_ready, cmd_ready, result_valid, status_valid));

    if (!clk_reset_low && key_ready && cmd_ready && edge_now >= clk_reset_rise + 2 + 256 &&
        !ready_rose_after_reset) begin
      ready_rose_after_reset = 1'b1;
      if (!wipe_pending) begin
        ready_state           = 1;
        ready_known_from_ring = ring_edge + 1;
      end
    end
    if (!clk_reset_low && !ready_rose_after_reset && edge_now == clk_reset_rise + 272)
      fail("key_ready and cmd_ready not high 272 edges after rst_n released");

    if (keys_in_flight.size() > RESULT_QUEUE)
      fail($sformatf("%0d keys accepted and not delivered, more than the result queue holds", keys_in_flight.size()));
    if (commands_in_flight.size() > STATUS_QUEUE)
      fail($sformatf("%0d commands accepted and not answered, more than the status queue holds",
                     commands_in_flight.size()));
  endfunction

  // Clear walk seen from the ports: both readies low for 256 edges or more
  function automatic void track_walk(input longint edge_now);
    if (!key_ready && !cmd_ready) begin
      low_run++;
    end else begin
      if (wipe_pending && !wipe_end_seen && low_run >= 256) begin
        wipe_end_seen        = 1'b1;
        wipe_end_edge        = edge_now;
        commands_before_wipe = commands_accepted;
      end
      low_run = 0;
    end
    if (wipe_pending && wipe_done_seen && !wipe_end_seen && low_run == 0 && edge_now == wipe_done_edge + 600)
      fail("no clear walk within 600 cycles of CONTROL.CLEAR");
    if (wipe_pending && wipe_end_seen && commands_resolved >= commands_before_wipe) begin
      model.wipe(wipe_after_lo, wipe_end_edge + 1);
      wipe_pending          = 1'b0;
      ready_state           = 1;
      ready_known_from_ring = ring_edge + 1;
    end
  endfunction

  function automatic void start_clear(input longint edge_now);
    if (wipe_pending)
      fail("bench: CONTROL.CLEAR sent while a clear walk is pending");
    wipe_pending   = 1'b1;
    wipe_after_lo  = edge_now;
    wipe_done_seen = 1'b0;
    wipe_end_seen  = 1'b0;
    ready_state    = 2;
    if ((commands_in_flight.size() != 0 || cmd_valid) && !clear_meets_commands)
      fail("bench: CONTROL.CLEAR sent with commands in flight");
  endfunction

  function automatic void drive_inputs();
    if (key_valid == 1'b0 && !hold_keys && source.keys.size() > 0 && $urandom_range(99) < key_offer_percent) begin
      key_item_t item;
      item      = source.keys.pop_front();
      key_valid = 1'b1;
      key_data  = item.key;
      key_tag   = item.tag;
    end
    if (cmd_valid == 1'b0 && !hold_commands && (!wipe_pending || clear_meets_commands) &&
        source.commands.size() > 0 && clk_edge + 1 >= last_command_edge + command_spacing &&
        $urandom_range(99) < command_offer_percent) begin
      command_item_t item;
      item         = source.commands.pop_front();
      cmd_valid    = 1'b1;
      cmd_op       = item.op;
      cmd_tuple    = item.tuple_index;
      cmd_priority = item.priority_value;
      cmd_action   = item.action;
      cmd_key      = item.key;
    end
    result_ready = next_ready(result_pattern);
    status_ready = next_ready(status_pattern);
  endfunction

  // Outputs are sampled and inputs driven a quarter period after each rising
  // edge, while clk is high, so that no input changes while the latch of a
  // clock gate is open
  always @(posedge clk) begin
    longint edge_now;
    logic   key_taken;
    logic   command_taken;
    logic   result_taken;
    logic   status_taken;

    #(clk_high / 2.0);

    edge_now      = clk_edge;
    key_taken     = key_valid && seen_key_ready && outputs_defined;
    command_taken = cmd_valid && seen_cmd_ready && outputs_defined;
    result_taken  = seen_result_valid && result_ready && outputs_defined;
    status_taken  = seen_status_valid && status_ready && outputs_defined;

    // Transfers at the edge just passed
    if (key_taken) begin
      accept_key(edge_now);
      key_valid = 1'b0;
      key_data  = '0;
      key_tag   = '0;
    end
    if (command_taken) begin
      accept_command(edge_now);
      cmd_valid    = 1'b0;
      cmd_op       = '0;
      cmd_tuple    = '0;
      cmd_priority = '0;
      cmd_action   = '0;
      cmd_key      = '0;
    end
    if (result_taken)
      take_result();
    if (status_taken)
      take_status();

    // rst_n acting
    if (clk_reset_low && !clk_reset_acted && edge_now >= clk_reset_fall + 3)
      reset_acts(edge_now);

    // Output rules
    if (outputs_defined) begin
      check_outputs(edge_now, result_taken, status_taken);
      track_walk(edge_now);
    end

    // Sample for the next edge
    if (result_valid && (!seen_result_valid || result_taken))
      seen_result_first = edge_now;
    if (status_valid && (!seen_status_valid || status_taken))
      seen_status_first = edge_now;
    seen_key_ready     = key_ready;
    seen_cmd_ready     = cmd_ready;
    seen_result_valid  = result_valid;
    seen_result_tag    = result_tag;
    seen_result.hit    = result_hit;
    seen_result.action = result_action;
    seen_result.dest   = result_dest;
    seen_status_valid  = status_valid;
    seen_status_code   = status_code;

    resolve_commands();
    check_results();
    prune_history(edge_now);
    if (outputs_defined)
      drive_inputs();
  end

  // ==========================================================================
  // Ring master and monitor
  // ==========================================================================

  // Every reset makes the nodes' state unknown until each completes a transfer
  function automatic void note_reset_on_ring();
    ring_reset_assert_edge = ring_edge;
    for (int n = 0; n < NO_NODE; n++)
      node_states[n].uncertain = 1'b1;
    if (master != null)
      master.note_reset(!rst_n);
    if (!rst_n) begin
      settings_before_reset = model.latest();
      ready_state = 2;
    end
  endfunction

  function automatic int ring_post(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                                   input logic obeys_rules = 1'b1, input logic burst = 1'b0);
    return master.post(op, address, data, obeys_rules, burst);
  endfunction

  task automatic ring_wait(input int id, input int limit = 4000);
    int count;
    count = 0;
    while (!master.requests[id].done) begin
      @(negedge ring_clk);
      count++;
      if (count == limit) begin
        fail($sformatf("ring transfer op %0d to %04h not done after %0d ring cycles", master.requests[id].op,
                       master.requests[id].address, limit));
        break;
      end
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    int id;
    id = ring_post(RING_WRITE, address, data);
    ring_wait(id);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    int id;
    id = ring_post(RING_READ, address, 32'd0);
    ring_wait(id);
    data = master.requests[id].read_data;
  endtask

  function automatic logic ring_idle();
    return master.idle();
  endfunction

  function automatic int ring_busy_count();
    return master.outstanding.size();
  endfunction

  function automatic logic [31:0] status_register(input logic ready);
    return {24'd0, 4'(TUPLES), 3'd0, ready};
  endfunction

  // A node answer on a pass that entered the ring more than three cycles after
  // rst_n rose was granted after the reset, because the reset made every
  // node forget what it had taken
  function automatic logic answered_in_clk_reset();
    return !rst_n || ring_edge - RING_RETURN <= ring_clk_reset_release + 3;
  endfunction

  // Read data that the register may hold at the read's grant
  function automatic void check_read(input int id, input logic [31:0] value);
    ring_request_t request;
    logic [31:0]   expected;
    logic          fits;
    request  = master.requests[id];
    fits     = 1'b0;
    if (request.address[15:8] == 8'h00 && request.address[7:0] == REG_STATUS) begin
      fits = (value == status_register(1'b1) && ready_state != 0) ||
             (value == status_register(1'b0) && (ready_state != 1 || request.first_ring < ready_known_from_ring));
      expected = status_register(ready_state == 1);
      // Sent after CONTROL.CLEAR was done and answered before the walk ended
      if (wipe_pending && wipe_done_seen && !wipe_end_seen && request.first_ring > wipe_done_ring) begin
        fits     = value == status_register(1'b0);
        expected = status_register(1'b0);
        ready_low_reads++;
      end
    end else begin
      expected = register_value(model.latest(), request.address);
      fits     = value == expected;
      if (uncertain_value.exists(request.address) && value == uncertain_value[request.address])
        fits = 1'b1;
      if (request.crossed_clk_reset && answered_in_clk_reset() &&
          (value == register_value(settings_before_reset, request.address) || value == 0))
        fits = 1'b1;
    end
    if (!fits)
      fail($sformatf("ring read of %04h returned %08h, expected %08h", request.address, value, expected));
  endfunction

  function automatic void complete_write(input int id);
    ring_request_t request;
    request = master.requests[id];
    if (request.address == {8'h00, REG_CONTROL} && request.data[0]) begin
      wipe_done_seen = 1'b1;
      wipe_done_edge = clk_edge;
      wipe_done_ring = ring_edge;
      return;
    end
    if (!settings_register(request.address))
      return;
    model.write_register(request.address, request.data, request.first_clk, clk_edge + 1);
    if (request.crossed_clk_reset && answered_in_clk_reset())
      uncertain_value[request.address] = 32'd0;
    else if (uncertain_value.exists(request.address))
      uncertain_value.delete(request.address);
  endfunction

  // A returned transfer: the same beat, or the node's answer to it
  function automatic void ring_return(input ring_beat_t sent, input longint edge_now);
    logic          same;
    logic          answered;
    int            node;
    ring_request_t request;

    if (!sent.valid) begin
      if (ring_out_valid !== 1'b0 || ring_out_op !== 2'd0 || ring_out_addr !== 16'd0 || ring_out_data !== 32'd0)
        fail($sformatf("ring_out carries a transfer or a payload %0d cycles after an idle beat", RING_LATENCY));
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring transfer %0d to %04h lost", sent.op, sent.address));
      return;
    end

    same     = ring_out_op == sent.op && ring_out_addr == sent.address && ring_out_data == sent.data;
    node     = node_of(sent.address);
    answered = !same && (sent.op == RING_READ || sent.op == RING_WRITE) && node != NO_NODE &&
               ring_out_op == (sent.op | 2'd2) && ring_out_addr == sent.address &&
               (sent.op == RING_READ || ring_out_data == sent.data);
    if (!same && !answered) begin
      fail($sformatf("ring transfer op %0d addr %04h data %08h came back as op %0d addr %04h data %08h",
                     sent.op, sent.address, sent.data, ring_out_op, ring_out_addr, ring_out_data));
      return;
    end
    if (sent.id < 0)
      return;
    request = master.requests[sent.id];

    if (same) begin
      if (node != NO_NODE && (sent.op == RING_READ || sent.op == RING_WRITE) && !node_states[node].uncertain &&
          !node_states[node].holding) begin
        node_states[node].holding = 1'b1;
        node_states[node].op      = sent.op;
        node_states[node].address = sent.address;
        node_states[node].data    = sent.data;
      end
      request.passes++;
      master.requests[sent.id] = request;
      if (node == NO_NODE || sent.op == RING_READ_DONE || sent.op == RING_WRITE_DONE)
        finish_request(sent.id, edge_now);
      else
        master.resend.push_back(sent.id);
      return;
    end

    // Answered by the node
    if (request.passes == 0)
      fail($sformatf("ring transfer to %04h done on its first pass", sent.address));
    if (!node_states[node].uncertain &&
        !(node_states[node].holding && node_states[node].op == sent.op && node_states[node].address == sent.address &&
          (sent.op == RING_READ || node_states[node].data == sent.data)))
      fail($sformatf("node answered a transfer to %04h that it had not taken", sent.address));
    node_states[node].holding = 1'b0;
    if (rst_n && ring_rst_n && ring_reset_assert_edge + 4 < edge_now - RING_RETURN)
      node_states[node].uncertain = 1'b0;
    request.passes++;
    request.read_data      = ring_out_data;
    master.requests[sent.id] = request;
    if (sent.op == RING_READ)
      check_read(sent.id, ring_out_data);
    else
      complete_write(sent.id);
    finish_request(sent.id, edge_now);
  endfunction

  function automatic void finish_request(input int id, input longint edge_now);
    master.finish(id, edge_now);
  endfunction

  // Idle beats carry a payload that changes every cycle, which must not show
  // on ring_out. It is drawn without $urandom to leave the traffic unchanged.
  function automatic ring_beat_t idle_beat();
    ring_beat_t beat;
    beat         = '0;
    beat.id      = -1;
    beat.op      = 2'(ring_edge);
    beat.address = 16'(ring_edge * 40503);
    beat.data    = 32'(ring_edge * 64'd2654435761);
    return beat;
  endfunction

  function automatic ring_beat_t ring_choose();
    ring_beat_t beat;
    int         id;
    beat = idle_beat();
    if (ring_quiet)
      return beat;
    if (ring_garbage) begin
      beat.valid   = 1'b1;
      beat.op      = 2'($urandom);
      beat.address = 16'($urandom);
      beat.data    = $urandom;
      return beat;
    end
    id = master.choose();
    if (id < 0)
      return beat;
    if (master.requests[id].first_clk < 0) begin
      master.requests[id].first_clk  = clk_edge;
      master.requests[id].first_ring = ring_edge + 1;
      if (master.requests[id].op == RING_WRITE && master.requests[id].address == {8'h00, REG_CONTROL} &&
          master.requests[id].data[0])
        start_clear(clk_edge);
    end
    beat.valid   = 1'b1;
    beat.op      = master.requests[id].op;
    beat.address = master.requests[id].address;
    beat.data    = master.requests[id].data;
    beat.id      = id;
    return beat;
  endfunction

  always @(posedge ring_clk) begin
    longint edge_now;

    #1.0;
    edge_now = ring_edge;

    // The beat on ring_in at the edge just passed
    ring_sent[edge_now % 32] = ring_drive;
    if (trace_ring)
      $display("ring %0d: in %0d %0d %04h %08h, out %0d %0d %04h %08h", edge_now, ring_drive.valid, ring_drive.op,
               ring_drive.address, ring_drive.data, ring_out_valid, ring_out_op, ring_out_addr, ring_out_data);

    // A beat put on ring_in in one cycle is on ring_out eleven cycles later,
    // after the edge ten edges past the one that sampled it
    if (edge_now - RING_RETURN >= ring_known_from)
      ring_return(ring_sent[(edge_now - RING_RETURN) % 32], edge_now);

    ring_drive     = ring_choose();
    ring_in_valid  = ring_drive.valid;
    ring_in_op     = ring_drive.op;
    ring_in_addr   = ring_drive.address;
    ring_in_data   = ring_drive.data;
  end

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic wait_until_idle(input int limit = 20000);
    int count;
    count = 0;
    while (!(source.keys.size() == 0 && source.commands.size() == 0 && !key_valid && !cmd_valid &&
             keys_in_flight.size() == 0 && commands_in_flight.size() == 0 && commands_answered.size() == 0 &&
             results_to_check.size() == 0 &&
             ring_idle() && !wipe_pending)) begin
      @(negedge clk);
      count++;
      if (count == limit) begin
        fail($sformatf("not idle after %0d cycles: %0d keys and %0d commands waiting, %0d keys and %0d commands in flight, %0d ring transfers",
                       limit, source.keys.size(), source.commands.size(), keys_in_flight.size(),
                       commands_in_flight.size(), ring_busy_count()));
        break;
      end
    end
    // A key accepted two edges after the last status is placed after every
    // command's write
    wait_clk(3);
  endtask

  task automatic wait_ready(input int limit = 4000);
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      ring_read({8'h00, REG_STATUS}, value);
      tries++;
      if (tries * 100 > limit) begin
        fail("STATUS.READY did not rise");
        break;
      end
    end while (value[0] !== 1'b1);
    tries = 0;
    while (!(key_ready && cmd_ready) && tries < limit) begin
      @(negedge clk);
      tries++;
    end
    if (tries == limit)
      fail("key_ready and cmd_ready low after STATUS.READY rose");
  endtask

  task automatic pulse_resets(input logic clk_side, input logic ring_side, input realtime length);
    if (clk_side)
      rst_n = 1'b0;
    if (ring_side)
      ring_rst_n = 1'b0;
    #(length);
    if (clk_side)
      rst_n = 1'b1;
    if (ring_side)
      ring_rst_n = 1'b1;
  endtask

  task automatic power_up(input logic garbage = 1'b0);
    // Clocks run with both resets high while the inputs carry noise, so the
    // reset starts from whatever state that leaves
    if (garbage) begin
      ring_garbage = 1'b1;
      repeat (200) begin
        @(posedge clk);
        #(clk_high / 2.0);
        key_valid    = 1'($urandom);
        key_data     = {8{$urandom}};
        key_tag      = 16'($urandom);
        cmd_valid    = 1'($urandom);
        cmd_op       = 2'($urandom);
        cmd_key      = {8{$urandom}};
        cmd_tuple    = 3'($urandom);
        cmd_priority = 8'($urandom);
        cmd_action   = 23'($urandom);
      end
      key_valid = 1'b0;
      cmd_valid = 1'b0;
      ring_garbage = 1'b0;
    end

    // ring_rst_n at its minimum length, with ring_in idle all through it
    ring_quiet = 1'b1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_known_from = ring_edge + 2;
    #(12.0 * 4.0);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_quiet = 1'b0;
    wait_ready();
    measure_latency();
  endtask

  // One lookup on the empty cache. It is judged with the shortest latency
  // that the bench accepts, which allows every slot up to its own.
  task automatic measure_latency();
    result_latency = LATENCY_MIN;
    trace_results  = 1'b1;
    result_trace.delete();
    send_key('0);
    wait_until_idle();
    trace_results = 1'b0;
    if (result_trace.size() != 1) begin
      fail("no result for the lookup that measures the latency");
      return;
    end
    result_latency = int'(result_trace[0].first_edge - result_trace[0].lookup.accept_edge);
    result_trace.delete();
    if (result_latency < LATENCY_MIN || result_latency > LATENCY_MAX) begin
      fail($sformatf("uncontended latency %0d cycles, outside %0d to %0d", result_latency, LATENCY_MIN, LATENCY_MAX));
      result_latency = LATENCY_MIN;
    end
  endtask

  // ==========================================================================
  // Configuration sequences
  // ==========================================================================

  task automatic configure_tuple(input int tuple_index, input logic [255:0] mask, input logic enable);
    int ids [9];
    for (int word = 0; word < 8; word++)
      ids[word] = ring_post(RING_WRITE, {4'h1, 4'(tuple_index), 8'(word)}, mask[32*word +: 32]);
    ids[8] = ring_post(RING_WRITE, {4'h1, 4'(tuple_index), REG_ENABLE}, {31'd0, enable});
    foreach (ids[i])
      ring_wait(ids[i]);
  endtask

  task automatic configure_all(input logic [255:0] masks [TUPLES], input logic [TUPLES-1:0] enables);
    int ids [$];
    for (int t = 0; t < TUPLES; t++) begin
      for (int word = 0; word < 8; word++)
        ids.push_back(ring_post(RING_WRITE, {4'h1, 4'(t), 8'(word)}, masks[t][32*word +: 32]));
      ids.push_back(ring_post(RING_WRITE, {4'h1, 4'(t), REG_ENABLE}, {31'd0, enables[t]}));
    end
    foreach (ids[i])
      ring_wait(ids[i]);
  endtask

  task automatic write_destinations(input logic [31:0] lists [DEST_LISTS]);
    int ids [$];
    for (int n = 0; n < DEST_LISTS; n++)
      ids.push_back(ring_post(RING_WRITE, {8'h00, REG_DEST0 + 8'(n)}, lists[n]));
    foreach (ids[i])
      ring_wait(ids[i]);
  endtask

  function automatic void finish_run();
    $display("%0d results judged, %0d of them with more than one allowed outcome; %0d statuses",
             results_judged, results_open, statuses_taken);
    $display("FIGURE cycles %0d", clk_edge);
    if (errors != 0) begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
      $fatal(1, "failed");
    end
    $display("BENCH PASS");
    $finish(0);
  endfunction

  `include "megaflow_cache_tb_tests.svh"

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    int period_ps;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "cases";
    // Each run draws its own ring phase and traffic unless a seed is given
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i])
        seed = seed * 31 + int'(test_name[i]);
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    void'($urandom(seed));
    trace_ring = $test$plusargs("trace_ring");

    errors                 = 0;
    clk_edge               = 0;
    ring_edge              = 0;
    last_clk_rise          = -1.0;
    period_ps              = $rtoi(period_ns * 1000.0 + 0.5);
    ring_phase             = real'($urandom_range(3999)) / 1000.0 + 0.001;
    watchdog_cycles        = 2000000;
    result_latency         = LATENCY_MIN;
    key_offer_percent      = 100;
    command_offer_percent  = 100;
    hold_keys              = 1'b0;
    hold_commands          = 1'b0;
    command_spacing        = 0;
    last_command_edge      = 0;
    clear_meets_commands   = 1'b0;
    hold_resolution        = 1'b0;
    trace_commands         = 1'b0;
    result_pattern         = '{mode: 0, high_percent: 100, longest_run: 1, run_left: 0, level: 1'b1};
    status_pattern         = '{mode: 0, high_percent: 100, longest_run: 1, run_left: 0, level: 1'b1};
    trace_results          = 1'b0;
    last_check_lo          = -8;
    keys_accepted          = 0;
    commands_accepted      = 0;
    statuses_taken         = 0;
    commands_resolved      = 0;
    results_judged         = 0;
    results_open           = 0;
    slowest_result         = 0;
    commands_before_wipe   = 0;
    wipe_done_ring         = 0;
    ready_low_reads        = 0;
    foreach (status_histogram[code])
      status_histogram[code] = 0;
    outputs_defined        = 1'b0;
    next_clk_rise          = -1.0;
    wipe_pending           = 1'b0;
    wipe_done_seen         = 1'b0;
    wipe_end_seen          = 1'b0;
    wipe_after_lo          = 0;
    wipe_done_edge         = 0;
    wipe_end_edge          = 0;
    ready_state            = 2;
    ready_known_from_ring  = 0;
    clk_reset_fall         = 0;
    clk_reset_rise         = 1 << 40;
    clk_reset_acted        = 1'b1;
    clk_reset_low          = 1'b0;
    ring_reset_assert_edge = 0;
    ring_clk_reset_release = 0;
    ready_rose_after_reset = 1'b0;
    seen_key_ready         = 1'b0;
    seen_cmd_ready         = 1'b0;
    seen_result_valid      = 1'b0;
    seen_result_tag        = '0;
    seen_result            = '0;
    seen_result_first      = 0;
    seen_status_valid      = 1'b0;
    seen_status_code       = '0;
    seen_status_first      = 0;
    low_run                = 0;
    ring_known_from        = 1 << 40;
    ring_quiet             = 1'b1;
    ring_garbage           = 1'b0;
    ring_drive             = '0;
    ring_drive.id          = -1;
    settings_before_reset  = '0;
    foreach (node_states[n])
      node_states[n]         = '{holding: 1'b0, op: 2'd0, address: 16'd0, data: 32'd0, uncertain: 1'b1};
    foreach (ring_sent[i])
      ring_sent[i]           = '{valid: 1'b0, op: 2'd0, address: 16'd0, data: 32'd0, id: -1};

    scan_en       = 1'b0;
    scan_in       = '0;
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    key_valid     = 1'b0;
    key_data      = '0;
    key_tag       = '0;
    cmd_valid     = 1'b0;
    cmd_op        = '0;
    cmd_key       = '0;
    cmd_tuple     = '0;
    cmd_priority  = '0;
    cmd_action    = '0;
    result_ready  = 1'b1;
    status_ready  = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_op    = '0;
    ring_in_addr  = '0;
    ring_in_data  = '0;

    model  = new();
    source = new();
    master = new();
    model.start(0);

    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low  = real'(period_ps - period_ps / 2) / 1000.0;
    $display("test %s seed %0d clk %0.3f ns ring_clk 4.000 ns phase %0.3f ns", test_name, seed, period_ns, ring_phase);

    run_test();
    wait_until_idle();
    finish_run();
  end

  // Watchdog
  initial begin
    wait (clk_high > 0.0);
    forever begin
      @(negedge clk);
      if (clk_edge >= watchdog_cycles) begin
        $display("BENCH FAIL: %s, watchdog after %0d cycles", test_name, clk_edge);
        $fatal(1, "watchdog");
      end
    end
  end

endmodule : megaflow_cache_tb
