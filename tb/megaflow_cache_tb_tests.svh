// ----------------------------------------------------------------------------
// megaflow_cache_tb_tests.svh : test sequences of the megaflow cache testbench
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Traffic over a small set of flows
  // ==========================================================================

  localparam logic [255:0] ALL_ONES = '1;

  logic [255:0] flows [64];
  logic [255:0] tuple_masks [TUPLES];
  logic [TUPLES-1:0] tuple_enables;
  logic [31:0]  dest_lists [DEST_LISTS];
  int           offsets_seen [6];

  // Masks that all keep bits 15:0, so that flows built for a bucket under the
  // full mask still crowd a few buckets in every tuple
  function automatic void choose_settings();
    tuple_masks[0] = ALL_ONES;
    tuple_masks[1] = {128'd0, {128{1'b1}}};
    tuple_masks[2] = {16'hFFFF, 224'd0, 16'hFFFF};
    tuple_masks[3] = random_key() | random_key() | 256'hFFFF;
    tuple_masks[4] = (random_key() & random_key()) | 256'hFFFF;
    tuple_masks[5] = 256'hFFFF;
    tuple_masks[6] = ALL_ONES ^ (256'd1 << 200);
    tuple_masks[7] = random_key() | 256'hFFFF;
    tuple_enables  = 8'b1101_1111;
    foreach (dest_lists[n])
      dest_lists[n] = $urandom;
  endfunction

  function automatic void choose_flows();
    logic [7:0] hot [16];
    foreach (hot[i])
      hot[i] = 8'($urandom);
    foreach (flows[i])
      flows[i] = key_in_bucket(hot[i % 16], random_key(), ALL_ONES);
  endfunction

  task automatic apply_settings();
    configure_all(tuple_masks, tuple_enables);
    write_destinations(dest_lists);
  endtask

  function automatic logic [255:0] lookup_key();
    int flow;
    int t;
    flow = $urandom_range(63);
    t    = $urandom_range(TUPLES - 1);
    if ($urandom_range(99) < 15)
      return random_key();
    return flows[flow] ^ (random_key() & ~tuple_masks[t]);
  endfunction

  function automatic logic [22:0] random_action();
    if ($urandom_range(1))
      return {1'b1, 11'($urandom), 5'($urandom), 6'($urandom_range(63))};
    return {1'b0, 22'($urandom)};
  endfunction

  function automatic logic [7:0] random_priority();
    logic [7:0] levels [6] = '{8'd0, 8'd7, 8'd7, 8'd100, 8'd200, 8'd255};
    return levels[$urandom_range(5)];
  endfunction

  // Reserved operations take no slot, so a run that needs a fixed slot
  // pattern leaves them out
  task automatic random_command(input logic reserved = 1'b1);
    int dice;
    int flow;
    int t;
    dice = $urandom_range(reserved ? 99 : 94);
    flow = $urandom_range(63);
    t    = $urandom_range(TUPLES - 1);
    if (dice < 58)
      send_command(OP_INSERT, t, flows[flow] ^ (random_key() & ~tuple_masks[t]), random_priority(), random_action());
    else if (dice < 95)
      send_command(OP_DELETE, t, flows[flow] ^ (random_key() & ~tuple_masks[t]));
    else
      send_command(2'($urandom_range(3, 2)), t, flows[flow], random_priority(), random_action());
  endtask

  task automatic prefill(input int count);
    repeat (count) begin
      int flow;
      int t;
      flow = $urandom_range(63);
      t    = $urandom_range(TUPLES - 1);
      send_command(OP_INSERT, t, flows[flow], random_priority(), random_action());
    end
  endtask

  task automatic setup_traffic();
    choose_settings();
    choose_flows();
    apply_settings();
    prefill(96);
    wait_until_idle();
  endtask

  // Offers keys and commands at fixed rates, in items per period of cycles
  task automatic offer(input int cycles, input int key_rate, input int key_period, input int command_rate,
                       input int command_period, input logic reserved = 1'b1);
    int key_credit;
    int command_credit;
    key_credit     = 0;
    command_credit = 0;
    repeat (cycles) begin
      @(negedge clk);
      key_credit     += key_rate;
      command_credit += command_rate;
      if (key_credit >= key_period) begin
        key_credit -= key_period;
        send_key(lookup_key());
      end
      if (command_credit >= command_period) begin
        command_credit -= command_period;
        random_command(reserved);
      end
    end
  endtask

  // ==========================================================================
  // workload: sustained lookups and commands at the required rates
  // ==========================================================================

  task automatic test_workload();
    longint keys_start;
    longint commands_start;
    longint window;
    real    microseconds;
    real    lookup_rate;
    real    command_rate;

    watchdog_cycles = 60000;
    power_up();
    setup_traffic();
    slowest_result = 0;

    // One period of warm-up, then the measured window. Every command takes
    // its two slots, so the slot pattern repeats every 425 cycles and the
    // window holds whole periods of it.
    window = 425 * 24;
    fork
      offer(425 + int'(window) + 425, 14, 25, 16, 85, 1'b0);
      begin
        wait_clk(425);
        keys_start     = keys_accepted;
        commands_start = commands_accepted;
        $display("FIGURE workload_start_ns %0.1f", $realtime);
        wait_clk(int'(window));
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        microseconds = real'(window) * period_ns / 1000.0;
        lookup_rate  = real'(keys_accepted - keys_start) / microseconds;
        command_rate = real'(commands_accepted - commands_start) / microseconds;
        $display("FIGURE lookup_mps %0.1f", lookup_rate);
        $display("FIGURE command_mps %0.1f", command_rate);
        $display("window %0d cycles: %0d lookups, %0d commands accepted, backlog %0d keys %0d commands",
                 window, keys_accepted - keys_start, commands_accepted - commands_start, source.keys.size(),
                 source.commands.size());
        if (lookup_rate < 595.0 || command_rate < 200.0)
          fail($sformatf("%0.1f M lookups/s with %0.1f M commands/s, below the required 595 and 200", lookup_rate,
                         command_rate));
      end
    join
    wait_until_idle();
    report_statuses();

    // result_ready stays high, so only commands delay a result
    $display("FIGURE workload_latency_max_cycles %0d", slowest_result);
    if (slowest_result > LATENCY_MAX)
      fail($sformatf("a result %0d cycles after its key, above the specification's limit of %0d", slowest_result,
                     LATENCY_MAX));
  endtask

  function automatic void report_statuses();
    $display("statuses: inserted %0d updated %0d deleted %0d not found %0d full %0d disabled %0d bad %0d",
             status_histogram[0], status_histogram[1], status_histogram[2], status_histogram[3],
             status_histogram[4], status_histogram[5], status_histogram[6]);
  endfunction

  // ==========================================================================
  // latency: uncontended key to result, and one key per cycle
  // ==========================================================================

  task automatic test_latency();
    longint worst;
    longint previous;
    logic [255:0] key;

    watchdog_cycles = 20000;
    power_up();
    configure_tuple(0, ALL_ONES, 1'b1);
    key = random_key();
    send_command(OP_INSERT, 0, key, 8'd9, 23'h00_0005);
    wait_until_idle();

    trace_results = 1'b1;
    worst         = 0;
    for (int i = 0; i < 24; i++) begin
      send_key(i % 2 ? key : random_key());
      wait_until_idle();
      wait_clk($urandom_range(7));
    end
    foreach (result_trace[i]) begin
      longint latency;
      latency = result_trace[i].first_edge - result_trace[i].lookup.accept_edge;
      if (latency > worst)
        worst = latency;
      if (latency != result_trace[0].first_edge - result_trace[0].lookup.accept_edge)
        fail($sformatf("uncontended latency varies: %0d and %0d", latency,
                       result_trace[0].first_edge - result_trace[0].lookup.accept_edge));
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_MAX)
      fail($sformatf("latency %0d cycles, above the specification's limit of %0d", worst, LATENCY_MAX));
    if (worst != LATENCY_STATED)
      fail($sformatf("latency %0d cycles, the specification's is %0d", worst, LATENCY_STATED));

    // One key per cycle while result_ready is high and no command is offered
    result_trace.delete();
    for (int i = 0; i < 300; i++)
      send_key(i % 3 ? key : random_key());
    wait_until_idle();
    previous = -1;
    foreach (result_trace[i]) begin
      if (previous >= 0 && result_trace[i].lookup.accept_edge != previous + 1)
        fail($sformatf("key accepted %0d edges after the one before it, expected one key per cycle",
                       result_trace[i].lookup.accept_edge - previous));
      previous = result_trace[i].lookup.accept_edge;
      if (result_trace[i].first_edge - result_trace[i].lookup.accept_edge != worst)
        fail("latency of back-to-back keys differs from the uncontended latency");
    end
    trace_results = 1'b0;
  endtask

  // ==========================================================================
  // commands: decision table, every tuple, slot offsets of section 5.3
  // ==========================================================================

  task automatic expect_status(input logic [2:0] code);
    expected_statuses.push_back(code);
  endtask

  task automatic expect_command(input logic [1:0] op, input int tuple_index, input logic [255:0] key,
                                input logic [7:0] priority_value, input logic [22:0] action,
                                input logic [2:0] code);
    send_command(op, tuple_index, key, priority_value, action);
    expected_statuses.push_back(code);
  endtask

  task automatic test_commands();
    logic [255:0] keys [4];
    logic [255:0] mask;
    logic [7:0]   bucket;

    watchdog_cycles = 200000;
    power_up();
    status_order_case();

    // Decision table on one bucket
    mask = {16'hFFFF, 224'd0, 16'hFFFF};
    configure_tuple(2, mask, 1'b1);
    bucket = 8'h5A;
    for (int v = 0; v < 4; v++)
      keys[v] = key_in_bucket(bucket, random_key(), mask);
    expect_command(OP_DELETE, 2, keys[0], 8'd0, 23'd0, STATUS_NOT_FOUND);
    expect_command(OP_INSERT, 2, keys[0], 8'd10, 23'h11, STATUS_INSERTED);
    expect_command(OP_INSERT, 2, keys[1], 8'd20, 23'h12, STATUS_INSERTED);
    expect_command(OP_INSERT, 2, keys[2], 8'd30, 23'h13, STATUS_BUCKET_FULL);
    expect_command(OP_INSERT, 2, keys[0] ^ (random_key() & ~mask), 8'd40, 23'h21, STATUS_UPDATED);
    expect_command(OP_INSERT, 2, keys[1], 8'd50, 23'h22, STATUS_UPDATED);
    expect_command(OP_DELETE, 2, keys[0], 8'd0, 23'd0, STATUS_DELETED);
    expect_command(OP_INSERT, 2, keys[1], 8'd51, 23'h23, STATUS_UPDATED);
    expect_command(OP_INSERT, 2, keys[2], 8'd60, 23'h24, STATUS_INSERTED);
    expect_command(OP_DELETE, 2, keys[1], 8'd0, 23'd0, STATUS_DELETED);
    expect_command(OP_DELETE, 2, keys[1], 8'd0, 23'd0, STATUS_NOT_FOUND);
    expect_command(OP_INSERT, 2, keys[3], 8'd70, 23'h25, STATUS_INSERTED);
    expect_command(OP_INSERT, 2, keys[0], 8'd80, 23'h26, STATUS_BUCKET_FULL);
    expect_command(OP_INSERT, 3, keys[0], 8'd80, 23'h26, STATUS_TUPLE_DISABLED);
    expect_command(OP_DELETE, 3, keys[0], 8'd0, 23'd0, STATUS_TUPLE_DISABLED);
    expect_command(2'd2, 2, keys[2], 8'd1, 23'h1, STATUS_BAD_OP);
    expect_command(2'd3, 3, keys[2], 8'd1, 23'h1, STATUS_BAD_OP);
    expect_command(2'd3, 2, keys[2], 8'd1, 23'h1, STATUS_BAD_OP);
    expect_command(OP_DELETE, 2, keys[2], 8'd0, 23'd0, STATUS_DELETED);
    wait_until_idle();
    for (int v = 0; v < 4; v++) begin
      send_key(keys[v]);
      send_key(keys[v] ^ (random_key() & ~mask));
      send_key(keys[v] ^ 256'h100);
    end
    wait_until_idle();

    // Reserved operations among slot-taking commands keep their order
    for (int i = 0; i < 24; i++) begin
      int t;
      t = $urandom_range(TUPLES - 1);
      if (i % 3 == 0)
        send_command(2'($urandom_range(3, 2)), t, keys[i % 4]);
      else
        send_command(OP_INSERT, 2, keys[$urandom_range(3)], 8'(i), 23'(i));
    end
    wait_until_idle();

    // Every cmd_tuple value
    for (int t = 0; t < TUPLES; t++)
      configure_tuple(t, (t == 2) ? mask : random_key() | 256'hFF, t != 5);
    for (int t = 0; t < TUPLES; t++) begin
      send_command(OP_INSERT, t, keys[0], 8'(100 + t), 23'h40_0000 | 23'(t));
      send_command(OP_INSERT, t, keys[0], 8'(100 - t), 23'h40_0010 | 23'(t));
    end
    wait_until_idle();
    send_key(keys[0]);
    wait_until_idle();
    for (int t = 0; t < TUPLES; t++) begin
      send_command(OP_DELETE, t, keys[0]);
      wait_until_idle();
      send_key(keys[0]);
      wait_until_idle();
    end

    // Lookups in every slot around a check and its write
    configure_tuple(0, ALL_ONES, 1'b1);
    for (int scenario = 0; scenario < 5; scenario++)
      for (int offset = 0; offset < 14; offset++)
        slot_experiment(scenario, offset);
    $display("lookups one slot before a check and 1, 2 and 4 slots after: %0d %0d %0d %0d",
             offsets_seen[0], offsets_seen[2], offsets_seen[3], offsets_seen[5]);
    if (offsets_seen[0] == 0 || offsets_seen[2] == 0 || offsets_seen[3] == 0 || offsets_seen[5] == 0)
      fail("the slot experiments missed an offset");
    if (offsets_seen[1] != 0 || offsets_seen[4] != 0)
      fail("a lookup shared a slot with a check or a write");

    // Writes seen after checks followed by idle slots or other lookups
    ring_write({8'h00, REG_CONTROL}, 32'd1);
    wait_ready();
    write_after_check_case();

    // Random commands between lookups
    choose_settings();
    choose_flows();
    apply_settings();
    repeat (600) begin
      random_command();
      if ($urandom_range(1))
        send_key(lookup_key());
    end
    wait_until_idle();
    report_statuses();
    for (int code = 0; code < 7; code++)
      if (status_histogram[code] == 0)
        fail($sformatf("status %0d never returned", code));
  endtask

  // ==========================================================================
  // Writes after checks followed by idle slots or other lookups
  // ==========================================================================

  // Pattern 0 leaves the slots after the check idle, 1 fills them with
  // lookups of other keys, 2 and 3 put a few idle cycles before those
  task automatic command_then(input int pattern, input logic [1:0] op, input int tuple_index,
                              input logic [255:0] key, input logic [7:0] priority_value, input logic [22:0] action,
                              input logic [2:0] code);
    expect_command(op, tuple_index, key, priority_value, action, code);
    if (pattern >= 2)
      wait_clk(pattern - 1 + $urandom_range(2));
    if (pattern >= 1)
      repeat (6)
        expect_lookup(random_key(), miss_result());
    wait_until_idle();
  endtask

  task automatic write_after_check_case();
    logic [255:0] keys [2];
    logic [7:0]   bucket;
    int           errors_before;

    errors_before = errors;
    for (int t = 0; t < TUPLES; t++) begin
      configure_tuple(t, ALL_ONES, 1'b1);
      for (int pattern = 0; pattern < 4; pattern++) begin
        bucket = 8'($urandom);
        foreach (keys[v])
          keys[v] = key_in_bucket(bucket, random_key(), ALL_ONES);
        command_then(pattern, OP_INSERT, t, keys[0], 8'd1, 23'h61, STATUS_INSERTED);
        expect_lookup(keys[0], hit_result(23'h61));
        command_then(pattern, OP_INSERT, t, keys[0], 8'd2, 23'h62, STATUS_UPDATED);
        expect_lookup(keys[0], hit_result(23'h62));
        command_then(pattern, OP_INSERT, t, keys[1], 8'd3, 23'h63, STATUS_INSERTED);
        expect_lookup(keys[1], hit_result(23'h63));
        command_then(pattern, OP_DELETE, t, keys[0], 8'd0, 23'd0, STATUS_DELETED);
        expect_lookup(keys[0], miss_result());
        expect_lookup(keys[1], hit_result(23'h63));
        command_then(pattern, OP_DELETE, t, keys[1], 8'd0, 23'd0, STATUS_DELETED);
        expect_lookup(keys[1], miss_result());
        wait_until_idle();
      end
      configure_tuple(t, '0, 1'b0);
    end
    if (expected_statuses.size() != 0 || expected_results.size() != 0)
      fail("writes after checks: expected outcomes left over");
    if (errors == errors_before)
      $display("writes after checks: pass, every tuple, idle slots and other lookups after each check");
  endtask

  // ==========================================================================
  // Status order with reserved commands answered by the arbiter
  // ==========================================================================

  // Offers the commands queued in the source with the given spacing between
  // acceptances and checks that the spacing was met
  task automatic offer_spaced(input int spacing, input int count, input string name);
    command_trace.delete();
    trace_commands  = 1'b1;
    command_spacing = spacing;
    hold_commands   = 1'b0;
    wait_until_idle();
    trace_commands  = 1'b0;
    command_spacing = 0;
    if (command_trace.size() != count) begin
      fail($sformatf("%s: %0d commands accepted, expected %0d", name, command_trace.size(), count));
      return;
    end
    for (int i = 1; i < count; i++)
      if (command_trace[i] - command_trace[i - 1] != spacing)
        fail($sformatf("%s: command %0d accepted %0d edges after the one before, offered after %0d", name, i,
                       command_trace[i] - command_trace[i - 1], spacing));
  endtask

  task automatic status_order_case();
    logic [255:0] keys [3];
    int           errors_before;
    int           bucket;
    int           sequences;

    errors_before = errors;
    sequences     = 0;
    bucket        = 0;
    configure_tuple(0, ALL_ONES, 1'b1);

    // Insert, then a reserved command 1 to 7 cycles later
    for (int op = 2; op < 4; op++)
      for (int gap = 1; gap <= 7; gap++) begin
        keys[0] = key_in_bucket(8'(bucket), random_key(), ALL_ONES);
        bucket++;
        hold_commands = 1'b1;
        expect_command(OP_INSERT, 0, keys[0], 8'(gap), 23'(gap), STATUS_INSERTED);
        expect_command(2'(op), 0, keys[0], 8'd1, 23'h1, STATUS_BAD_OP);
        offer_spaced(gap, 2, $sformatf("insert then cmd_op %0d after %0d", op, gap));
        sequences++;
      end

    // A reserved command between two inserts, of one key and of two keys
    for (int op = 2; op < 4; op++)
      for (int gap = 1; gap <= 4; gap++) begin
        keys[0] = key_in_bucket(8'(bucket), random_key(), ALL_ONES);
        keys[1] = key_in_bucket(8'(bucket + 1), random_key(), ALL_ONES);
        bucket += 2;
        keys[2] = key_in_bucket(8'(bucket + 2), random_key(), ALL_ONES);
        bucket += 1;
        hold_commands = 1'b1;
        expect_command(OP_INSERT, 0, keys[0], 8'd2, 23'h2, STATUS_INSERTED);
        expect_command(2'(op), 0, keys[0], 8'd1, 23'h1, STATUS_BAD_OP);
        expect_command(OP_INSERT, 0, keys[0], 8'd3, 23'h3, STATUS_UPDATED);
        offer_spaced(gap, 3, $sformatf("cmd_op %0d between inserts of one key, spacing %0d", op, gap));
        hold_commands = 1'b1;
        expect_command(OP_INSERT, 0, keys[1], 8'd4, 23'h4, STATUS_INSERTED);
        expect_command(2'(op), 0, keys[1], 8'd1, 23'h1, STATUS_BAD_OP);
        expect_command(OP_INSERT, 0, keys[2], 8'd5, 23'h5, STATUS_INSERTED);
        offer_spaced(gap, 3, $sformatf("cmd_op %0d between inserts of two keys, spacing %0d", op, gap));
        sequences += 2;
      end

    // status_ready low until the queue holds four statuses, with a fifth
    // command waiting that must not be accepted
    for (int i = 0; i < 3; i++)
      keys[i] = key_in_bucket(8'(bucket + i), random_key(), ALL_ONES);
    bucket += 3;
    status_pattern = '{mode: 1, high_percent: 0, longest_run: 1, run_left: 0, level: 1'b0};
    expect_command(OP_INSERT, 0, keys[0], 8'd5, 23'h5, STATUS_INSERTED);
    expect_command(2'd2, 0, keys[0], 8'd1, 23'h1, STATUS_BAD_OP);
    expect_command(OP_INSERT, 0, keys[1], 8'd6, 23'h6, STATUS_INSERTED);
    expect_command(2'd3, 0, keys[1], 8'd1, 23'h1, STATUS_BAD_OP);
    expect_command(OP_INSERT, 0, keys[2], 8'd7, 23'h7, STATUS_INSERTED);
    wait_clk(60);
    if (commands_in_flight.size() != STATUS_QUEUE || cmd_ready || !cmd_valid || !status_valid)
      fail($sformatf("%0d commands held with status_ready low, cmd_ready %0d, fifth offered %0d, status_valid %0d",
                     commands_in_flight.size(), cmd_ready, cmd_valid, status_valid));
    status_pattern = '{mode: 0, high_percent: 100, longest_run: 1, run_left: 0, level: 1'b1};
    wait_until_idle();
    sequences++;

    // The entries are where the inserts put them
    for (int i = 0; i < 3; i++)
      send_key(keys[i]);
    wait_until_idle();
    if (expected_statuses.size() != 0)
      fail("status order: expected statuses left over");
    ring_write({8'h00, REG_CONTROL}, 32'd1);
    wait_ready();
    if (errors == errors_before)
      $display("BT2 status order with reserved commands: pass, %0d sequences, cmd_op 2 and 3 1 to 7 cycles after an insert and between inserts, status queue full with status_ready low",
               sequences);
  endtask

  // A stream of lookups of one key, one per cycle, with one or two commands
  // on its bucket offered part way. The missing slots in the stream are the
  // commands' checks and writes, which places every lookup exactly.
  task automatic slot_experiment(input int scenario, input int offset);
    logic [255:0] key;
    logic [255:0] other;
    logic [7:0]   bucket;
    result_t      first_result;
    result_t      middle_result;
    result_t      last_result;
    longint       slots [$];
    longint       gaps [$];
    int           commands;

    bucket = 8'($urandom);
    key    = key_in_bucket(bucket, random_key(), ALL_ONES);
    other  = key_in_bucket(bucket, random_key(), ALL_ONES);

    // Start state
    case (scenario)
      1, 2: send_command(OP_INSERT, 0, key, 8'd3, 23'h000011);
      3:    send_command(OP_INSERT, 0, other, 8'd3, 23'h000012);
      default: ;
    endcase
    wait_until_idle();

    hold_keys     = 1'b1;
    hold_commands = 1'b1;
    trace_results = 1'b1;
    result_trace.delete();
    repeat (40)
      send_key(key);
    first_result = '{hit: 1'b0, action: 23'd0, dest: 32'd0};
    commands     = 1;
    case (scenario)
      0: begin
        send_command(OP_INSERT, 0, key, 8'd4, 23'h000021);
        last_result = '{hit: 1'b1, action: 23'h000021, dest: 32'h2};
      end
      1: begin
        send_command(OP_INSERT, 0, key, 8'd4, 23'h000022);
        first_result = '{hit: 1'b1, action: 23'h000011, dest: 32'h2_0000};
        last_result  = '{hit: 1'b1, action: 23'h000022, dest: 32'h4};
      end
      2: begin
        send_command(OP_DELETE, 0, key);
        first_result = '{hit: 1'b1, action: 23'h000011, dest: 32'h2_0000};
        last_result  = '{hit: 1'b0, action: 23'd0, dest: 32'd0};
      end
      3: begin
        send_command(OP_INSERT, 0, key, 8'd4, 23'h000023);
        last_result = '{hit: 1'b1, action: 23'h000023, dest: 32'h8};
      end
      default: begin
        send_command(OP_INSERT, 0, key, 8'd4, 23'h000024);
        send_command(OP_DELETE, 0, key);
        middle_result = '{hit: 1'b1, action: 23'h000024, dest: 32'h10};
        last_result   = '{hit: 1'b0, action: 23'd0, dest: 32'd0};
        commands      = 2;
      end
    endcase

    @(negedge clk);
    hold_keys = 1'b0;
    wait_clk(offset);
    hold_commands = 1'b0;
    wait_until_idle();
    trace_results = 1'b0;

    // A slot that passes while a key waits carries a check or a write
    foreach (result_trace[i])
      slots.push_back(slot_of(result_trace[i].first_edge));
    foreach (result_trace[i]) begin
      longint waiting_from;
      waiting_from = result_trace[i].lookup.accept_edge + 1;
      if (i > 0 && slots[i - 1] + 1 > waiting_from)
        waiting_from = slots[i - 1] + 1;
      for (longint s = waiting_from; s < slots[i]; s++)
        gaps.push_back(s);
    end
    if (gaps.size() != 2 * commands) begin
      fail($sformatf("slot experiment %0d offset %0d: %0d missing slots in the lookup stream, expected %0d",
                     scenario, offset, gaps.size(), 2 * commands));
      return;
    end
    for (int c = 0; c < commands; c++)
      if (gaps[2 * c + 1] != gaps[2 * c] + 3)
        fail($sformatf("slot experiment %0d offset %0d: write slot %0d after its check, expected 3",
                       scenario, offset, gaps[2 * c + 1] - gaps[2 * c]));
    if (commands == 2 && gaps[2] < gaps[0] + 4)
      fail("second check less than four slots after the first");

    foreach (result_trace[i]) begin
      result_t expected;
      longint  slot;
      slot     = slots[i];
      expected = first_result;
      if (slot >= gaps[0] + 4)
        expected = (commands == 2) ? middle_result : last_result;
      if (commands == 2 && slot >= gaps[2] + 4)
        expected = last_result;
      if (slot - gaps[0] >= -1 && slot - gaps[0] <= 4)
        offsets_seen[slot - gaps[0] + 1]++;
      if (result_trace[i].seen != expected)
        fail($sformatf("slot experiment %0d offset %0d: lookup %0d slots after the check: %s, expected %s",
                       scenario, offset, slot - gaps[0], result_text(result_trace[i].seen),
                       result_text(expected)));
    end

    // Leave the bucket empty
    send_command(OP_DELETE, 0, key);
    send_command(OP_DELETE, 0, other);
    wait_until_idle();
  endtask

  // ==========================================================================
  // priorities: merge order, ties, destination lists
  // ==========================================================================

  task automatic test_priorities();
    logic [255:0] key;
    logic [255:0] masks [TUPLES];
    int           id;

    watchdog_cycles = 200000;
    power_up();
    foreach (dest_lists[n])
      dest_lists[n] = $urandom | (32'd1 << (n % 32));
    write_destinations(dest_lists);

    // Every list index and the indexes without a list
    configure_tuple(6, ALL_ONES, 1'b1);
    for (int index = 0; index < 64; index++) begin
      key = random_key();
      send_command(OP_INSERT, 6, key, 8'(index), {1'b1, 16'($urandom), 6'(index)});
      wait_until_idle();
      send_key(key);
    end
    wait_until_idle();

    // One-hot actions, with the bits above 4 set at random
    for (int port = 0; port < 32; port++) begin
      key = random_key();
      send_command(OP_INSERT, 6, key, 8'(255 - port), {1'b0, 17'($urandom), 5'(port)});
      wait_until_idle();
      send_key(key);
    end
    wait_until_idle();

    // Priority order and ties across tuples
    for (int t = 0; t < TUPLES; t++)
      masks[t] = ALL_ONES >> (8 * t) << (8 * t);
    configure_all(masks, '1);
    for (int trial = 0; trial < 60; trial++) begin
      int chosen [$];
      key = random_key();
      for (int t = 0; t < TUPLES; t++)
        if ($urandom_range(1))
          chosen.push_back(t);
      foreach (chosen[i]) begin
        logic [7:0] level;
        level = (trial % 2) ? 8'd77 : random_priority();
        send_command(OP_INSERT, chosen[i], key, level, random_action());
      end
      wait_until_idle();
      send_key(key);
      send_key(key ^ (random_key() & 256'hFF));
      wait_until_idle();
      foreach (chosen[i]) begin
        send_command(OP_DELETE, chosen[i], key);
        wait_until_idle();
        send_key(key);
      end
      wait_until_idle();
    end

    // Equal priority in every tuple, removed from the lowest index up
    key = random_key();
    for (int t = 0; t < TUPLES; t++)
      send_command(OP_INSERT, t, key, 8'd200, 23'h100 | 23'(t));
    wait_until_idle();
    for (int t = 0; t < TUPLES; t++) begin
      send_key(key);
      wait_until_idle();
      send_command(OP_DELETE, t, key);
      wait_until_idle();
    end

    // Contests decided by one priority bit, on empty tables
    ring_write({8'h00, REG_CONTROL}, 32'd1);
    wait_ready();
    priority_bit_case();

    // A destination list written while lookups resolve through it
    key = random_key();
    send_command(OP_INSERT, 0, key, 8'd1, 23'h40_0000 | 23'd17);
    wait_until_idle();
    for (int round = 0; round < 6; round++) begin
      id = ring_post(RING_WRITE, {8'h00, REG_DEST0 + 8'd17}, $urandom);
      repeat (160) begin
        send_key(key);
        @(negedge clk);
      end
      ring_wait(id);
      wait_until_idle();
    end
  endtask

  // ==========================================================================
  // Contests decided by one priority bit
  // ==========================================================================

  // Each tuple's entry meets another tuple's, and one bit of its priority
  // decides which wins. A clear bit leaves the rival ahead by at most the
  // bit's weight, a set bit leaves the tuple ahead by less than that.
  task automatic priority_bit_case();
    logic [255:0] key;
    logic [7:0]   level;
    logic [7:0]   rival_level;
    logic [22:0]  action;
    logic [22:0]  rival_action;
    int           rival;
    int           offset;
    int           weight;
    int           errors_before;

    errors_before = errors;
    for (int t = 0; t < TUPLES; t++)
      for (int position = 0; position < 8; position++)
        for (int set = 0; set < 2; set++) begin
          rival  = (t + 1 + (2 * position + set) % (TUPLES - 1)) % TUPLES;
          weight = 1 << position;
          level  = 8'($urandom);
          level[position] = 1'(set);
          if (set == 0) begin
            offset      = (rival > t) ? $urandom_range(weight, 1) : $urandom_range(weight - 1, 0);
            rival_level = level + 8'(offset);
          end else begin
            offset      = (rival > t) ? $urandom_range(weight - 1, 0) : $urandom_range(weight, 1);
            rival_level = level - 8'(offset);
          end
          key          = random_key();
          action       = {2'b00, 13'($urandom), 3'(position), 5'(t)};
          rival_action = {2'b01, 13'($urandom), 3'(position), 5'(rival)};

          expect_command(OP_INSERT, t, key, level, action, STATUS_INSERTED);
          expect_command(OP_INSERT, rival, key, rival_level, rival_action, STATUS_INSERTED);
          wait_until_idle();
          expect_lookup(key, hit_result(set ? action : rival_action));
          wait_until_idle();
          expect_command(OP_DELETE, t, key, 8'd0, 23'd0, STATUS_DELETED);
          expect_command(OP_DELETE, rival, key, 8'd0, 23'd0, STATUS_DELETED);
          wait_until_idle();
        end
    if (expected_statuses.size() != 0 || expected_results.size() != 0)
      fail("priority bits: expected outcomes left over");
    if (errors == errors_before)
      $display("priority bits: pass, every bit of every tuple decided a contest in both directions");
  endtask

  // ==========================================================================
  // result_ready: full rate, ready patterns, full queues, resets in flight
  // ==========================================================================

  function automatic ready_pattern_t ready_high();
    return '{mode: 0, high_percent: 100, longest_run: 1, run_left: 0, level: 1'b1};
  endfunction

  function automatic ready_pattern_t ready_low();
    return '{mode: 1, high_percent: 0, longest_run: 1, run_left: 0, level: 1'b0};
  endfunction

  function automatic ready_pattern_t ready_toggle();
    return '{mode: 2, high_percent: 50, longest_run: 2, run_left: 0, level: 1'b0};
  endfunction

  function automatic ready_pattern_t ready_random(input int high_percent, input int longest_run);
    return '{mode: 1, high_percent: high_percent, longest_run: longest_run, run_left: 0, level: 1'b0};
  endfunction

  // Keys queued behind hold_keys are let go together, so they are offered
  // in every cycle until the source runs dry
  task automatic queue_keys(input int count);
    hold_keys = 1'b1;
    repeat (count)
      send_key(lookup_key());
  endtask

  task automatic release_keys();
    @(negedge clk);
    hold_keys = 1'b0;
  endtask

  // Traced results not taken in the cycle after the one before them. A
  // result is first valid at the edge that takes the one before it, so the
  // first two can stand apart while result_ready is low.
  function automatic int transfer_gaps();
    int gaps;
    gaps = 0;
    for (int i = 2; i < result_trace.size(); i++)
      if (result_trace[i].first_edge != result_trace[i - 1].first_edge + 1)
        gaps++;
    return gaps;
  endfunction

  // One key and one result in every cycle once the pipeline is full. Only
  // figures that the seed cannot move are printed as FIGURE lines.
  task automatic full_rate_burst(input int count, input string name, input logic figure);
    int     gaps;
    longint span;
    real    rate;

    result_pattern = ready_high();
    trace_results  = 1'b1;
    result_trace.delete();
    queue_keys(count);
    release_keys();
    wait_until_idle();
    trace_results = 1'b0;
    if (result_trace.size() != count) begin
      fail($sformatf("%s: %0d results traced, expected %0d", name, result_trace.size(), count));
      return;
    end

    gaps = 0;
    for (int i = 1; i < count; i++)
      if (result_trace[i].lookup.accept_edge != result_trace[i - 1].lookup.accept_edge + 1)
        gaps++;
    if (gaps != 0)
      fail($sformatf("%s: %0d gaps between keys offered in every cycle with result_ready high", name, gaps));
    gaps = transfer_gaps();
    if (gaps != 0)
      fail($sformatf("%s: %0d gaps between results with result_ready high", name, gaps));

    span = result_trace[count - 1].first_edge - result_trace[0].first_edge + 1;
    rate = real'(count) / real'(span);
    if (figure) begin
      $display("FIGURE %s_results_per_cycle %0.3f", name, rate);
      $display("FIGURE %s_result_mps %0.1f", name, rate * 1000.0 / period_ns);
    end
    $display("%s: %0d results in %0d cycles, %0.3f per cycle, the first %0d edges after its key", name, count, span,
             rate, result_trace[0].first_edge - result_trace[0].lookup.accept_edge);
    result_trace.delete();
  endtask

  // Keys in every cycle under a ready pattern. Once the queue has filled,
  // result_valid stays high, so every cycle with result_ready high takes a
  // result and key_ready is low whenever the queue cannot take another key.
  task automatic pattern_window(input ready_pattern_t pattern, input int cycles, input string name,
                                input logic figure);
    int  ready_cycles;
    int  taken;
    int  bubbles;
    int  key_ready_low;
    int  accepted_start;
    real rate;

    queue_keys(cycles + 4 * RESULT_QUEUE);
    result_pattern = pattern;
    release_keys();
    wait_clk(3 * LATENCY_MAX);

    ready_cycles   = 0;
    taken          = 0;
    bubbles        = 0;
    key_ready_low  = 0;
    accepted_start = int'(keys_accepted);
    repeat (cycles) begin
      @(negedge clk);
      if (result_ready) begin
        ready_cycles++;
        if (result_valid)
          taken++;
        else
          bubbles++;
      end
      if (!key_ready)
        key_ready_low++;
    end
    rate = real'(taken) / real'(cycles);
    if (figure)
      $display("FIGURE result_ready_%s_taken_per_cycle %0.3f", name, rate);
    $display("result_ready %s: high in %0d of %0d cycles, %0d results taken, %0.3f per cycle, %0d keys accepted, key_ready low in %0d",
             name, ready_cycles, cycles, taken, rate, int'(keys_accepted) - accepted_start, key_ready_low);
    if (bubbles != 0)
      fail($sformatf("result_ready %s: result_valid low in %0d cycles with result_ready high and keys waiting", name,
                     bubbles));
    if (ready_cycles < cycles && key_ready_low == 0)
      fail($sformatf("result_ready %s: key_ready never fell while results were held", name));
    result_pattern = ready_high();
    wait_until_idle();
  endtask

  // result_ready low for longer than every queue takes to fill: the key path
  // stops at the result queue's size, and the results come out in order and
  // back to back after the release
  task automatic long_hold(input int round);
    int hold;
    int first_after;

    hold = $urandom_range(400, 4 * RESULT_QUEUE + 2 * LATENCY_MAX);
    trace_results = 1'b1;
    result_trace.delete();
    queue_keys(RESULT_QUEUE + 24 + $urandom_range(40));
    result_pattern = ready_low();
    release_keys();
    wait_clk(hold);
    if (keys_in_flight.size() != RESULT_QUEUE || key_ready || !key_valid || !result_valid)
      fail($sformatf("hold %0d of %0d cycles: %0d keys accepted and not delivered, expected %0d, key_ready %0d, key offered %0d, result_valid %0d",
                     round, hold, keys_in_flight.size(), RESULT_QUEUE, key_ready, key_valid, result_valid));
    first_after = result_trace.size();
    result_pattern = ready_high();
    wait_until_idle();
    trace_results = 1'b0;
    if (first_after != 0)
      fail($sformatf("hold %0d: %0d results taken with result_ready low", round, first_after));
    if (transfer_gaps() != 0)
      fail($sformatf("hold %0d: %0d gaps between results after result_ready rose, with keys waiting", round,
                     transfer_gaps()));
    result_trace.delete();
  endtask

  // ==========================================================================
  // rst_n alone with results in the pipeline, the result link and the queue
  // ==========================================================================

  logic [255:0] reset_keys [4];

  // One tuple with a full mask and four entries, rebuilt after each rst_n
  task automatic reset_tables();
    configure_tuple(0, ALL_ONES, 1'b1);
    foreach (reset_keys[i])
      send_command(OP_INSERT, 0, reset_keys[i], 8'(i), {1'b0, 17'($urandom), 5'(i + 3)});
    wait_until_idle();
  endtask

  task automatic queue_reset_keys(input int count);
    hold_keys = 1'b1;
    repeat (count)
      send_key($urandom_range(3) ? reset_keys[$urandom_range(3)] : random_key());
  endtask

  // Pass 3k holds result_ready low, 3k+1 toggles it and 3k+2 raises it a few
  // cycles before the reset, so that takes and their credits are in flight.
  // The reset falls a swept number of cycles after the first key is accepted.
  // Even passes take their key off before the release and offer it again in
  // the first cycle after, odd passes keep it offered through the reset.
  task automatic reset_in_flight(input int pass);
    longint  start;
    longint  accepted_before;
    realtime length;
    logic    fresh_key;

    fresh_key = (pass % 2) == 0;
    queue_reset_keys(24);
    case (pass % 3)
      0: result_pattern = ready_low();
      1: result_pattern = ready_toggle();
      default: result_pattern = ready_low();
    endcase
    accepted_before = keys_accepted;
    release_keys();
    while (keys_accepted == accepted_before)
      @(negedge clk);
    start = clk_edge;
    while (clk_edge < start + pass) begin
      if (pass % 3 == 2 && clk_edge == start + pass - 3 - pass % 4)
        result_pattern = ready_high();
      @(negedge clk);
    end

    // The reset lands anywhere in the cycle and lasts 16 to 24 ns
    #($urandom_range(940) / 1000.0);
    rst_n = 1'b0;
    hold_keys = 1'b1;
    source.keys.delete();
    if (keys_in_flight.size() > 0)
      $display("rst_n pass %0d: %0d keys undelivered, accepted %0d to %0d edges before the reset, result_valid %0d",
               pass, keys_in_flight.size(), clk_edge - keys_in_flight[keys_in_flight.size() - 1].accept_edge,
               clk_edge - keys_in_flight[0].accept_edge, result_valid);
    else
      $display("rst_n pass %0d: no key undelivered", pass);
    length = 16.0 + $urandom_range(8000) / 1000.0;
    #(length / 2.0);
    if (fresh_key) begin
      key_valid = 1'b0;
      key_data  = '0;
      key_tag   = '0;
    end
    result_pattern = $urandom_range(1) ? ready_high() : ready_low();
    #(length / 2.0);

    // Released while clk is high, with a key and a ring read offered at once
    @(posedge clk);
    #(clk_high / 2.0 + 0.001);
    rst_n = 1'b1;
    if (fresh_key) begin
      key_valid = 1'b1;
      key_data  = reset_keys[pass % 4];
      key_tag   = source.next_tag;
      source.next_tag++;
    end
    void'(ring_post(RING_READ, {8'h00, REG_DEST0 + 8'(pass % DEST_LISTS)}, 32'd0));
    result_pattern = ready_high();
    wait_ready();
    wait_until_idle();
    reset_tables();

    // The credits survive the reset: the queue fills to its size and no
    // further, then drains back to back
    long_hold(pass);
    trace_results = 1'b1;
    result_trace.delete();
    queue_reset_keys(3 * RESULT_QUEUE);
    release_keys();
    wait_until_idle();
    trace_results = 1'b0;
    if (transfer_gaps() != 0)
      fail($sformatf("reset pass %0d: %0d gaps between results at the full rate after the reset", pass,
                     transfer_gaps()));
    result_trace.delete();
  endtask

  // ring_rst_n alone, released with a key and a ring write offered in the
  // first cycle after
  task automatic ring_reset_access(input int pass);
    int id;
    queue_reset_keys(8);
    release_keys();
    wait_clk($urandom_range(12));
    #($urandom_range(940) / 1000.0);
    ring_rst_n = 1'b0;
    #(48.0 + $urandom_range(4000) / 1000.0);
    while (key_valid || source.keys.size() != 0)
      @(negedge clk);
    hold_keys = 1'b1;
    @(posedge clk);
    #(clk_high / 2.0 + 0.001);
    ring_rst_n = 1'b1;
    key_valid  = 1'b1;
    key_data   = reset_keys[pass % 4];
    key_tag    = source.next_tag;
    source.next_tag++;
    id = ring_post(RING_WRITE, {8'h00, REG_DEST0 + 8'(pass % DEST_LISTS)}, $urandom);
    ring_wait(id);
    wait_until_idle();
  endtask

  task automatic test_result_ready();
    watchdog_cycles = 400000;
    power_up();
    setup_traffic();

    // One result per cycle
    full_rate_burst(2000, "full_rate", 1'b1);

    // Ready toggling, random at several densities, and in long runs
    pattern_window(ready_toggle(), 1000, "toggle", 1'b1);
    pattern_window(ready_random(25, 1), 1000, "random_25", 1'b0);
    pattern_window(ready_random(50, 1), 1000, "random_50", 1'b0);
    pattern_window(ready_random(75, 1), 1000, "random_75", 1'b0);
    pattern_window(ready_random(90, 1), 1000, "random_90", 1'b0);
    pattern_window(ready_random(50, 20), 2000, "runs_50", 1'b0);
    for (int round = 0; round < 4; round++)
      long_hold(round);

    backpressure_phases();

    // rst_n alone over the whole span of results in flight, then ring_rst_n
    foreach (reset_keys[i])
      reset_keys[i] = random_key();
    reset_tables();
    for (int pass = 0; pass < 2 * LATENCY_MAX + RESULT_QUEUE; pass++)
      reset_in_flight(pass);
    for (int pass = 0; pass < 4; pass++)
      ring_reset_access(pass);
    full_rate_burst(200, "after_resets", 1'b0);
  endtask

  // Random result_ready and status_ready patterns with keys and commands
  task automatic backpressure_phases();
    // With result_ready and status_ready held low the queues fill to their
    // sizes, 16 results and 4 statuses, and no further, whether the keys and
    // commands come back to back or with gaps
    for (int round = 0; round < 4; round++) begin
      result_pattern        = '{mode: 1, high_percent: 0, longest_run: 1, run_left: 0, level: 1'b0};
      status_pattern        = '{mode: 1, high_percent: 0, longest_run: 1, run_left: 0, level: 1'b0};
      key_offer_percent     = (round == 0) ? 100 : 20 * round;
      command_offer_percent = (round == 0) ? 100 : 20 * round;
      repeat (24 + round)
        send_key(lookup_key());
      repeat (6 + round)
        random_command(1'b0);
      wait_clk(300);
      if (keys_in_flight.size() != RESULT_QUEUE || commands_in_flight.size() != STATUS_QUEUE)
        fail($sformatf("%0d keys and %0d commands accepted with result_ready and status_ready low, expected %0d and %0d",
                       keys_in_flight.size(), commands_in_flight.size(), RESULT_QUEUE, STATUS_QUEUE));
      result_pattern = '{mode: 0, high_percent: 100, longest_run: 1, run_left: 0, level: 1'b1};
      status_pattern = '{mode: 0, high_percent: 100, longest_run: 1, run_left: 0, level: 1'b1};
      wait_until_idle();
    end

    key_offer_percent     = 70;
    command_offer_percent = 60;
    for (int phase = 0; phase < 8; phase++) begin
      result_pattern = '{mode: 1 + phase / 6, high_percent: 20 + 12 * phase, longest_run: (phase % 2) ? 200 : 12,
                         run_left: 0, level: 1'b0};
      status_pattern = '{mode: 1 + phase / 6, high_percent: 30 + 10 * phase, longest_run: (phase % 2) ? 12 : 300,
                         run_left: 0, level: 1'b0};
      offer(3000, 7, 10, 1, 4);
    end
    result_pattern = '{mode: 0, high_percent: 100, longest_run: 1, run_left: 0, level: 1'b1};
    status_pattern = '{mode: 0, high_percent: 100, longest_run: 1, run_left: 0, level: 1'b1};
    wait_until_idle();
    report_statuses();
    key_offer_percent     = 100;
    command_offer_percent = 100;
  endtask

  // ==========================================================================
  // ring: register map, busy nodes, reads, addresses without a node
  // ==========================================================================

  task automatic test_ring();
    int           ids [$];
    logic [31:0]  value;
    logic [15:0]  address;

    watchdog_cycles = 400000;
    power_up();

    // Every offset of every node, nodes in parallel. The registers get values
    // with a zero bit first and every other offset all ones after, so a
    // write that lands on a wrong register shows in the read back.
    for (int phase = 0; phase < 2; phase++) begin
      ids.delete();
      for (int offset = 0; offset < 256; offset++) begin
        logic used_top;
        logic used_tuple;
        used_top   = offset <= REG_CONTROL || (offset >= REG_DEST0 && offset < REG_DEST0 + DEST_LISTS);
        used_tuple = offset <= REG_ENABLE;
        if (used_top == (phase == 0))
          ids.push_back(ring_post(RING_WRITE, {8'h00, 8'(offset)},
                                  used_top ? $urandom & 32'h7FFF_FFFE : 32'hFFFF_FFFF));
        for (int t = 0; t < TUPLES; t++)
          if (used_tuple == (phase == 0))
            ids.push_back(ring_post(RING_WRITE, {4'h1, 4'(t), 8'(offset)},
                                    !used_tuple ? 32'hFFFF_FFFF :
                                    (offset == REG_ENABLE) ? 32'hFFFF_FFFE : $urandom & 32'hFFFF_FFFD));
      end
      foreach (ids[i])
        ring_wait(ids[i]);
    end
    ids.delete();
    for (int offset = 0; offset < 256; offset++) begin
      ids.push_back(ring_post(RING_READ, {8'h00, 8'(offset)}, 32'd0));
      for (int t = 0; t < TUPLES; t++)
        ids.push_back(ring_post(RING_READ, {4'h1, 4'(t), 8'(offset)}, 32'd0));
    end
    foreach (ids[i])
      ring_wait(ids[i]);

    // A write is applied before it comes back done: lookups offered in every
    // cycle across the answer see the old value before and the new one after
    for (int t = 0; t < TUPLES; t++) begin
      logic [255:0] key;
      configure_tuple(t, ALL_ONES, 1'b1);
      key = random_key();
      key[200] = 1'b1;
      send_command(OP_INSERT, t, key, 8'(t), 23'(t));
      wait_until_idle();
      for (int step = 0; step < 4; step++) begin
        int id;
        case (step)
          0: id = ring_post(RING_WRITE, {4'h1, 4'(t), REG_ENABLE}, 32'd0);
          1: id = ring_post(RING_WRITE, {4'h1, 4'(t), REG_ENABLE}, 32'd1);
          2: id = ring_post(RING_WRITE, {4'h1, 4'(t), 8'd6}, 32'hFFFF_FEFF);
          default: id = ring_post(RING_WRITE, {4'h1, 4'(t), 8'd6}, 32'hFFFF_FFFF);
        endcase
        while (!master.requests[id].done) begin
          send_key(key);
          @(negedge clk);
        end
        repeat (12) begin
          send_key(key);
          @(negedge clk);
        end
        wait_until_idle();
      end
      configure_tuple(t, '0, 1'b0);
    end

    // Addresses without a node and answers already done come back unchanged
    ids.delete();
    for (int i = 0; i < 40; i++) begin
      case (i % 5)
        0: address = {4'h0, 4'($urandom_range(15, 1)), 8'($urandom)};
        1: address = {4'h1, 4'($urandom_range(15, TUPLES)), 8'($urandom)};
        2: address = {4'($urandom_range(15, 2)), 12'($urandom)};
        3: address = {4'h1, 4'($urandom_range(TUPLES - 1)), 8'($urandom_range(8))};
        default: address = {8'h00, REG_DEST0 + 8'($urandom_range(DEST_LISTS - 1))};
      endcase
      if (i % 5 >= 3)
        ids.push_back(ring_post(2'($urandom_range(3, 2)), address, $urandom, 1'b0, 1'b1));
      else
        ids.push_back(ring_post(2'($urandom_range(1)), address, $urandom));
    end
    foreach (ids[i])
      ring_wait(ids[i]);

    // Back-to-back transfers to one node at the full ring rate, the master
    // rules set aside: the node takes one and returns the others unchanged
    for (int round = 0; round < 8; round++) begin
      int node_tuple;
      node_tuple = round;
      ids.delete();
      for (int word = 0; word < 8; word++)
        ids.push_back(ring_post(RING_WRITE, {4'h1, 4'(node_tuple), 8'(word)}, $urandom, 1'b0, 1'b1));
      // The same register twice with different data, then a read of it
      ids.push_back(ring_post(RING_WRITE, {4'h1, 4'(node_tuple), 8'd3}, $urandom, 1'b0, 1'b1));
      ids.push_back(ring_post(RING_READ, {4'h1, 4'(node_tuple), 8'd3}, 32'd0, 1'b0, 1'b1));
      ids.push_back(ring_post(RING_WRITE, {4'h1, 4'(node_tuple), REG_ENABLE}, $urandom, 1'b0, 1'b1));
      // The top node as well
      for (int i = 0; i < 4; i++)
        ids.push_back(ring_post(RING_WRITE, {8'h00, REG_DEST0 + 8'(round * 4 + i)}, $urandom, 1'b0, 1'b1));
      ids.push_back(ring_post(RING_READ, {8'h00, REG_STATUS}, 32'd0, 1'b0, 1'b1));
      foreach (ids[i])
        ring_wait(ids[i]);
      for (int word = 0; word < 9; word++)
        ids.push_back(ring_post(RING_READ, {4'h1, 4'(node_tuple), 8'(word)}, 32'd0));
      foreach (ids[i])
        ring_wait(ids[i]);
    end

    // Reads of every node while lookups run, one outstanding per node
    configure_tuple(1, ALL_ONES, 1'b1);
    repeat (200)
      send_key(random_key());
    ids.delete();
    for (int i = 0; i < 90; i++)
      ids.push_back(ring_post(RING_READ, (i % 9 == 0) ? {8'h00, REG_DEST0 + 8'(i % 48)} :
                                         {4'h1, 4'(i % 9 - 1), 8'($urandom_range(8))}, 32'd0));
    foreach (ids[i])
      ring_wait(ids[i]);
    ring_read({8'h00, REG_STATUS}, value);
    if (value != status_register(1'b1))
      fail($sformatf("STATUS reads %08h, expected %08h", value, status_register(1'b1)));
  endtask

  // ==========================================================================
  // ring_live: mask and enable writes landing between a check and its write
  // ==========================================================================

  task automatic test_ring_live();
    logic [255:0] key;
    logic [255:0] fillers [2];
    logic [255:0] narrow;
    logic [7:0]   bucket;
    int           id;

    watchdog_cycles = 400000;
    power_up();
    narrow = ALL_ONES ^ (256'd1 << 200);

    for (int trial = 0; trial < 96; trial++) begin
      int kind;
      int t;
      kind = trial % 4;
      t    = (trial / 4) % TUPLES;

      // The key's bucket is full under the full mask and empty under the
      // narrow one
      configure_tuple(t, ALL_ONES, kind != 3);
      bucket = 8'($urandom);
      key    = key_in_bucket(bucket, random_key() | (256'd1 << 200), ALL_ONES);
      for (int v = 0; v < 2; v++) begin
        fillers[v] = key_in_bucket(bucket, random_key(), ALL_ONES);
        if (kind != 3)
          send_command(OP_INSERT, t, fillers[v], 8'd5, 23'h50 + 23'(v));
      end
      wait_until_idle();

      // The ring write and the command, apart by a varying number of cycles
      @(negedge ring_clk);
      case (kind)
        0, 1: id = ring_post(RING_WRITE, {4'h1, 4'(t), 8'd6}, narrow[192 +: 32]);
        2:    id = ring_post(RING_WRITE, {4'h1, 4'(t), REG_ENABLE}, 32'd0);
        default: id = ring_post(RING_WRITE, {4'h1, 4'(t), REG_ENABLE}, 32'd1);
      endcase
      wait_clk(12 + trial / 4 + $urandom_range(3));
      send_command(OP_INSERT, t, key, 8'd9, 23'h99);
      repeat (20) begin
        send_key(key);
        send_key(fillers[0]);
      end
      if (kind == 1)
        send_command(OP_DELETE, t, fillers[1]);
      ring_wait(id);
      wait_until_idle();

      // Where the entry went shows which mask its check saw
      send_key(key);
      send_key(key ^ (256'd1 << 200));
      send_key(fillers[0]);
      send_key(fillers[1]);
      wait_until_idle();
      ring_write({8'h00, REG_CONTROL}, 32'd1);
      wait_ready();
    end
    $display("%0d checks met a configuration write in flight, %0d of them saw the older configuration",
             model.open_checks, model.older_checks);
    if (model.open_checks < 40 || model.older_checks == 0 || model.older_checks == model.open_checks)
      fail("the configuration writes did not land on both sides of the checks");

    for (int t = 0; t < TUPLES; t++)
      mask_meets_check_case(t);
    mask_change_case();
  endtask

  // ==========================================================================
  // A mask write applied around an insert's check
  // ==========================================================================

  localparam int MASK_TUPLE       = 1;
  localparam int MASK_DELAYS      = 12;
  localparam int MASK_PHASES      = 2;
  localparam int MASK_BIT         = 200;
  localparam int MASK_FIRST_DELAY = 8;

  // Waits for the keys and commands given so far, without judging them
  task automatic wait_delivered(input int limit = 4000);
    int count;
    count = 0;
    while (source.keys.size() != 0 || source.commands.size() != 0 || key_valid || cmd_valid ||
           keys_in_flight.size() != 0 || commands_in_flight.size() != 0) begin
      @(negedge clk);
      count++;
      if (count == limit) begin
        fail("keys or commands not delivered");
        break;
      end
    end
  endtask

  // M0 lacks one bit of M1. A and B share bucket b0 under M0, and B, which
  // holds the bit, moves to b1 under M1. The probe P, which also holds the
  // bit, hits under M0 only, so a stream of its lookups shows the slot from
  // which the mask reads M1. B's status is 0 under either mask, so where B
  // went tells which mask its check saw.
  task automatic mask_meets_check_case(input int tuple_index);
    logic [255:0] mask_old;
    logic [255:0] mask_new;
    logic [255:0] key_a;
    logic [255:0] key_b;
    logic [255:0] probe;
    logic [255:0] others [2];
    logic [7:0]   bucket_old;
    logic [7:0]   bucket_new;
    logic [31:0]  word_old;
    logic [15:0]  word_address;
    int           errors_before;
    int           id;
    int           view;
    int           base;
    int           offsets [int];
    int           views [2];
    int           window_views [2];
    longint       launch;
    longint       accepted;
    longint       check_slot;
    longint       first_new;
    string        text;

    errors_before = errors;
    mask_new      = ALL_ONES;
    mask_old      = ALL_ONES ^ (256'd1 << MASK_BIT);
    word_old      = mask_old[32 * (MASK_BIT / 32) +: 32];
    word_address  = {4'h1, 4'(tuple_index), 8'(MASK_BIT / 32)};
    views         = '{0, 0};
    window_views  = '{0, 0};
    configure_tuple(tuple_index, mask_old, 1'b1);

    // Each node further along the ring takes the write one ring_clk cycle later
    base = MASK_FIRST_DELAY + ((tuple_index - 1) * 17) / 4;

    for (int pass = 0; pass < MASK_DELAYS * MASK_PHASES; pass++) begin
      result_t seen_b;
      int      delay;
      logic    older;
      logic    newer;

      bucket_old = 8'($urandom);
      key_a      = key_in_bucket(bucket_old, random_key() & ~(256'd1 << MASK_BIT), mask_old);
      key_b      = key_in_bucket(bucket_old, random_key() | (256'd1 << MASK_BIT), mask_old);
      bucket_new = bucket_of(key_b & mask_new);
      if (bucket_new == bucket_old)
        fail("hash column of the mask bit is zero");
      do
        probe = key_in_bucket(8'($urandom), random_key() | (256'd1 << MASK_BIT), mask_old);
      while (bucket_of(probe & mask_old) == bucket_old || bucket_of(probe & mask_old) == bucket_new ||
             bucket_of(probe & mask_new) == bucket_old || bucket_of(probe & mask_new) == bucket_new);
      foreach (others[i])
        others[i] = key_in_bucket(bucket_new, random_key(), mask_new);
      expect_command(OP_INSERT, tuple_index, key_a, 8'd10, 23'h0A, STATUS_INSERTED);
      expect_command(OP_INSERT, tuple_index, probe, 8'd11, 23'h0C, STATUS_INSERTED);
      wait_until_idle();

      // Probe stream, the mask write and B, a swept number of cycles apart
      hold_resolution = 1'b1;
      trace_results   = 1'b1;
      trace_commands  = 1'b1;
      result_trace.delete();
      command_trace.delete();
      repeat (70)
        send_key(probe);
      delay = base + pass / MASK_PHASES;
      wait_ring(pass % 4);
      @(negedge ring_clk);
      id = ring_post(RING_WRITE, word_address, mask_new[32 * (MASK_BIT / 32) +: 32]);
      while (master.requests[id].first_clk < 0)
        @(negedge clk);
      launch = master.requests[id].first_clk;
      while (clk_edge < launch + delay)
        @(negedge clk);
      expect_command(OP_INSERT, tuple_index, key_b, 8'd12, 23'h0B, STATUS_INSERTED);
      ring_wait(id);
      wait_delivered();
      trace_commands = 1'b0;
      if (command_trace.size() != 1) begin
        fail($sformatf("mask tuple %0d pass %0d: %0d commands accepted, expected 1", tuple_index, pass, command_trace.size()));
        return;
      end
      accepted = command_trace[0];

      // The check slot is the first slot missing from the probe stream after
      // B's acceptance. Probe lookups never return to M0 once they read M1.
      check_slot = -1;
      first_new  = -1;
      foreach (result_trace[i]) begin
        longint slot;
        longint next_slot;
        slot = slot_of(result_trace[i].first_edge);
        if (i > 0) begin
          next_slot = slot_of(result_trace[i - 1].first_edge) + 1;
          if (check_slot < 0 && next_slot > accepted && slot != next_slot)
            check_slot = next_slot;
        end
        if (!result_trace[i].seen.hit && first_new < 0)
          first_new = slot;
        if (result_trace[i].seen.hit && first_new >= 0)
          fail($sformatf("mask tuple %0d pass %0d: probe in slot %0d reads M0 after one in slot %0d read M1", tuple_index, pass, slot,
                         first_new));
      end

      // Under M1
      result_trace.delete();
      send_key(key_b);
      send_key(key_a);
      foreach (others[i])
        send_key(others[i]);
      send_key(probe);
      wait_delivered();
      seen_b = result_trace[0].seen;
      if (seen_b == hit_result(23'h0B))
        view = 1;
      else if (seen_b == miss_result())
        view = 0;
      else
        fail($sformatf("mask tuple %0d pass %0d: B under M1 gives %s", tuple_index, pass, result_text(seen_b)));
      if (result_trace[1].seen != hit_result(23'h0A))
        fail($sformatf("mask tuple %0d pass %0d: A under M1 gives %s", tuple_index, pass, result_text(result_trace[1].seen)));
      for (int i = 2; i < 5; i++)
        if (result_trace[i].seen != miss_result())
          fail($sformatf("mask tuple %0d pass %0d: a key of bucket b1 under M1 gives %s", tuple_index, pass,
                         result_text(result_trace[i].seen)));

      // A check that saw M1 has every later probe reading M1, one that saw M0
      // every earlier probe reading M0
      older = check_slot >= 0 && first_new >= 0 && first_new > check_slot + 1;
      newer = check_slot >= 0 && first_new >= 0 && first_new < check_slot;
      if (check_slot < 0 || first_new < 0)
        fail($sformatf("mask tuple %0d pass %0d: check slot %0d, first probe on M1 in slot %0d", tuple_index, pass, check_slot, first_new));
      else if ((view == 1 && older) || (view == 0 && newer))
        fail($sformatf("mask tuple %0d pass %0d: the check in slot %0d saw M%0d, the probes read M1 from slot %0d", tuple_index, pass,
                       check_slot, view, first_new));
      else
        offsets[int'(first_new - accepted)]++;
      views[view]++;
      if (first_new - accepted >= 0 && first_new - accepted <= 7)
        window_views[view]++;

      // The check is in slot 1 and holds its registers of edges 3 to 5 in the
      // cycles ending at edges 4 to 6. A lookup in slot s masks its key at
      // edge s + 2, so no probe may first read M1 in slot 3 or 5.
      if (first_new - accepted == 3 || first_new - accepted == 5)
        fail($sformatf("mask tuple %0d pass %0d: the mask changed while B's check sat in the registers of edges 3 to 5 (first probe on M1 %0d slots after acceptance at %0d)",
                       tuple_index, pass, first_new - accepted, accepted));

      // Both outcomes are allowed, and the model follows the one seen
      model.pinned_version = view;
      hold_resolution      = 1'b0;
      wait_until_idle();
      model.pinned_version = -1;
      trace_results        = 1'b0;

      // Back under M0, A and B keep their own actions
      ring_write(word_address, word_old);
      expect_lookup(key_a, hit_result(23'h0A));
      expect_lookup(key_b, view == 0 ? hit_result(23'h0B) : miss_result());
      expect_lookup(probe, hit_result(23'h0C));
      foreach (others[i])
        expect_lookup(others[i], miss_result());
      wait_until_idle();
      ring_write({8'h00, REG_CONTROL}, 32'd1);
      wait_ready();
    end

    text = "";
    foreach (offsets[offset])
      text = {text, $sformatf(" %0d:%0d", offset, offsets[offset])};
    $display("BT1 tuple %0d: first probe slot on M1 from B's acceptance (offset:passes):%s", tuple_index, text);
    $display("BT1 tuple %0d: B's check saw M0 in %0d passes and M1 in %0d, with M1 first read 0 to 7 slots after acceptance in %0d and %0d",
             tuple_index,
             views[0], views[1], window_views[0], window_views[1]);
    if (!offsets.exists(0) || !offsets.exists(2) || !offsets.exists(6))
      fail($sformatf("mask sweep, tuple %0d: the mask write missed the window from B's acceptance to its write slot", tuple_index));
    if (window_views[0] == 0 || window_views[1] == 0)
      fail($sformatf("mask sweep, tuple %0d: B's check never saw one of the masks", tuple_index));
    if (errors == errors_before)
      $display("BT1 tuple %0d: mask write around an insert's check: pass, %0d passes", tuple_index, MASK_DELAYS * MASK_PHASES);
  endtask

  // ==========================================================================
  // A mask change with entries in the tuple
  // ==========================================================================

  // Old entries X and Y share bucket c under M0. Z is X under M0, which M1
  // leaves as it is, so Z finds X's stored key once M1 is in force.
  task automatic mask_change_case();
    logic [255:0] mask_old;
    logic [255:0] mask_new;
    logic [255:0] keys [4];
    logic [255:0] fresh;
    logic [22:0]  actions [4];
    logic [7:0]   bucket;
    logic [7:0]   buckets [4];
    logic [15:0]  word_address;
    int           errors_before;

    errors_before = errors;
    mask_new      = ALL_ONES;
    mask_old      = ALL_ONES ^ (256'd1 << MASK_BIT);
    word_address  = {4'h1, 4'(MASK_TUPLE), 8'(MASK_BIT / 32)};
    configure_tuple(MASK_TUPLE, mask_old, 1'b1);

    // X and Y in bucket c, two more entries in buckets of their own under
    // either mask
    bucket     = 8'($urandom);
    buckets[0] = bucket;
    buckets[1] = bucket;
    for (int i = 0; i < 2; i++)
      keys[i] = key_in_bucket(bucket, random_key() | (256'd1 << MASK_BIT), mask_old);
    buckets[2] = bucket;
    for (int i = 2; i < 4; i++) begin
      buckets[i] = buckets[i - 1];
      do
        buckets[i]++;
      while (buckets[i] == bucket || buckets[i] == bucket_of(keys[0] & mask_new));
      keys[i] = key_in_bucket(buckets[i], random_key() & ~(256'd1 << MASK_BIT), mask_old);
    end
    for (int i = 0; i < 4; i++)
      actions[i] = 23'h30 + 23'(i);

    // The rule: delete every entry, change the mask, insert again
    for (int i = 0; i < 4; i++)
      expect_command(OP_INSERT, MASK_TUPLE, keys[i], 8'd20, actions[i], STATUS_INSERTED);
    wait_until_idle();
    for (int i = 0; i < 4; i++)
      expect_lookup(keys[i], hit_result(actions[i]));
    for (int i = 0; i < 4; i++)
      expect_command(OP_DELETE, MASK_TUPLE, keys[i], 8'd0, 23'd0, STATUS_DELETED);
    wait_until_idle();
    ring_write(word_address, mask_new[32 * (MASK_BIT / 32) +: 32]);
    for (int i = 0; i < 4; i++)
      expect_command(OP_INSERT, MASK_TUPLE, keys[i], 8'd21, actions[i] + 23'h10, STATUS_INSERTED);
    wait_until_idle();
    for (int i = 0; i < 4; i++)
      expect_lookup(keys[i], hit_result(actions[i] + 23'h10));
    expect_lookup(keys[0] & mask_old, miss_result());
    expect_lookup(keys[1] & mask_old, miss_result());
    wait_until_idle();

    // Without the deletes the old entries fill bucket c under M1 and match
    // the keys equal to them under M1
    ring_write({8'h00, REG_CONTROL}, 32'd1);
    wait_ready();
    ring_write(word_address, mask_old[32 * (MASK_BIT / 32) +: 32]);
    expect_command(OP_INSERT, MASK_TUPLE, keys[0], 8'd22, actions[0], STATUS_INSERTED);
    expect_command(OP_INSERT, MASK_TUPLE, keys[1], 8'd22, actions[1], STATUS_INSERTED);
    wait_until_idle();
    ring_write(word_address, mask_new[32 * (MASK_BIT / 32) +: 32]);
    fresh = key_in_bucket(bucket, random_key(), mask_new);
    expect_command(OP_INSERT, MASK_TUPLE, fresh, 8'd23, 23'h3F, STATUS_BUCKET_FULL);
    wait_until_idle();
    expect_lookup(keys[0] & mask_old, hit_result(actions[0]));
    expect_lookup(keys[1] & mask_old, hit_result(actions[1]));
    expect_lookup(keys[0], miss_result());
    expect_lookup(fresh, miss_result());
    wait_until_idle();
    ring_write({8'h00, REG_CONTROL}, 32'd1);
    wait_ready();
    if (expected_statuses.size() != 0 || expected_results.size() != 0)
      fail("mask change: expected outcomes left over");
    if (errors == errors_before)
      $display("C3 mask change with old entries: pass, rule followed and bucket full (4) and old key hit without it");
  endtask

  // ==========================================================================
  // resets: each alone in mid-traffic, both together, minimum lengths
  // ==========================================================================

  task automatic background_ring(input int count);
    repeat (count) begin
      case ($urandom_range(3))
        0: void'(ring_post(RING_READ, {8'h00, REG_DEST0 + 8'($urandom_range(DEST_LISTS - 1))}, 32'd0));
        1: void'(ring_post(RING_READ, {4'h1, 4'($urandom_range(TUPLES - 1)), 8'($urandom_range(9))}, 32'd0));
        2: void'(ring_post(RING_WRITE, {4'h1, 4'($urandom_range(TUPLES - 1)), REG_SEED}, $urandom));
        default: void'(ring_post(RING_WRITE, {8'h00, 8'($urandom_range(255, 112))}, $urandom));
      endcase
    end
  endtask

  task automatic test_resets();
    watchdog_cycles = 200000;
    power_up(1'b1);
    setup_traffic();

    for (int round = 0; round < 9; round++) begin
      int kind;
      kind = round % 3;
      key_offer_percent     = 90;
      command_offer_percent = 80;
      background_ring(12);
      fork
        offer(600, 3, 4, 1, 6);
        begin
          wait_clk(200 + $urandom_range(200));
          background_ring(8);
          wait_clk($urandom_range(40));
          #($urandom_range(999) / 1000.0);
          case (kind)
            0: begin
              // rst_n alone, 3 ring_clk cycles. A key, a command and a ring
              // transfer are offered in the first cycle after it ends.
              send_key(lookup_key());
              random_command();
              pulse_resets(1'b1, 1'b0, 12.0);
              void'(ring_post(RING_READ, {4'h1, 4'd3, 8'd0}, 32'd0));
            end
            1: begin
              pulse_resets(1'b0, 1'b1, 48.0);
              void'(ring_post(RING_READ, {8'h00, REG_DEST0 + 8'd1}, 32'd0));
            end
            default: begin
              fork
                pulse_resets(1'b1, 1'b0, 12.0);
                pulse_resets(1'b0, 1'b1, 48.0);
              join
              void'(ring_post(RING_READ, {8'h00, REG_STATUS}, 32'd0));
            end
          endcase
        end
      join
      wait_until_idle();
      if (kind != 1) begin
        wait_ready();
        apply_settings();
        prefill(48);
        wait_until_idle();
      end
    end
  endtask

  // ==========================================================================
  // reset_crossing: each reset in each cycle of a write and a read crossing
  // ==========================================================================

  task automatic test_reset_crossing();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [15:0] address;
    int          id;

    watchdog_cycles = 1500000;
    power_up();

    for (int scenario = 0; scenario < 216; scenario++) begin
      logic clk_side;
      logic write;
      int   earlier;
      int   delay;
      clk_side = scenario % 2;
      write    = (scenario / 2) % 2;
      earlier  = 1 + (scenario / 4) % 2;
      delay    = scenario / 8;
      address  = (scenario % 3 == 0) ? {8'h00, REG_DEST0 + 8'(scenario % 48)} :
                                       {4'h1, 4'(scenario % TUPLES), 8'(scenario % 8)};
      old_value = $urandom | 32'h1;
      new_value = $urandom | 32'h2;
      if (new_value == old_value)
        new_value = ~old_value;

      // Earlier writes set the crossing's toggles to an odd or even count
      for (int i = 0; i < earlier; i++)
        ring_write(address, old_value);

      // The transfer is resent until done, as the master rules require
      @(negedge ring_clk);
      id = ring_post(write ? RING_WRITE : RING_READ, address, write ? new_value : 32'd0);
      wait_ring(delay);
      #($urandom_range(3999) / 1000.0);
      pulse_resets(clk_side, !clk_side, clk_side ? 12.0 : 48.0);
      ring_wait(id);
      if (clk_side)
        wait_ready();

      // The value that the answer implies, never anything else, and later
      // writes stick
      ring_read(address, value);
      ring_write(address, ~new_value);
      ring_read(address, value);
      if (value != ~new_value)
        fail($sformatf("register %04h reads %08h after a write of %08h", address, value, ~new_value));
    end
  endtask

  // ==========================================================================
  // buckets: two inserts into every bucket of every tuple
  // ==========================================================================

  task automatic test_buckets();
    logic [255:0] keys [TUPLES][256][2];
    logic [255:0] masks [TUPLES];

    watchdog_cycles = 200000;
    power_up();
    for (int t = 0; t < TUPLES; t++)
      masks[t] = ALL_ONES;
    configure_all(masks, '1);

    for (int t = 0; t < TUPLES; t++)
      for (int b = 0; b < 256; b++)
        for (int v = 0; v < 2; v++) begin
          logic [255:0] upper;
          upper = random_key();
          upper[255:240] = {8'(t), 8'(v)};
          keys[t][b][v] = key_in_bucket(8'(b), upper, ALL_ONES);
          send_command(OP_INSERT, t, keys[t][b][v], 8'(t * 16 + v), {1'b0, 14'(b), 3'(t), 1'b0, 4'(v)});
          expect_status(STATUS_INSERTED);
        end
    wait_until_idle(400000);

    // A third key finds every bucket full
    for (int b = 0; b < 256; b++) begin
      send_command(OP_INSERT, b % TUPLES, key_in_bucket(8'(b), random_key(), ALL_ONES), 8'd1, 23'd1);
      expect_status(STATUS_BUCKET_FULL);
    end
    wait_until_idle(400000);
    for (int t = 0; t < TUPLES; t++)
      for (int b = 0; b < 256; b++)
        for (int v = 0; v < 2; v++)
          send_key(keys[t][b][v]);
    wait_until_idle(400000);

    // Keys in the bucket of a stored key and different from it in one 16-bit
    // group alone, for every group and both ways
    for (int t = 0; t < TUPLES; t++)
      for (int group = 0; group < 16; group++)
        for (int v = 0; v < 2; v++)
          expect_lookup(group_neighbour(keys[t][$urandom_range(255)][v], group), miss_result());
    wait_until_idle(400000);
    if (expected_results.size() != 0)
      fail("group neighbours: expected outcomes left over");
  endtask

  // Changes both bytes of one group so that the bucket stays the same. The
  // hash rows of a byte are invertible, so exactly one high byte fits.
  function automatic logic [255:0] group_neighbour(input logic [255:0] key, input int group);
    logic [255:0] other;
    logic [7:0]   low;
    low = 8'($urandom_range(255, 1));
    for (int high = 0; high < 256; high++) begin
      other = key;
      other[16 * group +: 16] ^= {8'(high), low};
      if (bucket_of(other) == bucket_of(key))
        return other;
    end
    fail($sformatf("no key one group %0d change away from %s in its bucket", group, key_text(key)));
    return key;
  endfunction

  // ==========================================================================
  // cases: replay of the directed cases
  // ==========================================================================

  localparam int CASE_WORDS = 8 * 4096;

  logic [255:0] case_words [CASE_WORDS];

  task automatic replay(input string file);
    int          index;
    int          current;
    int          previous;
    logic [31:0] value;

    foreach (case_words[i])
      case_words[i] = {256{1'b1}};
    $readmemh(file, case_words);
    $display("replaying %s", file);
    index    = 0;
    previous = 0;
    forever begin
      logic [255:0] kind;
      logic [255:0] a;
      logic [255:0] b;
      logic [255:0] c;
      logic [255:0] d;
      logic [255:0] e;
      logic [255:0] key;
      if (index + 8 > CASE_WORDS) begin
        fail($sformatf("%s: no end record", file));
        return;
      end
      kind = case_words[index];
      a    = case_words[index + 1];
      b    = case_words[index + 2];
      c    = case_words[index + 3];
      d    = case_words[index + 4];
      e    = case_words[index + 5];
      key  = case_words[index + 7];
      index += 8;
      if (kind == 256'hF)
        return;
      if (kind == 0 || kind > 8) begin
        fail($sformatf("%s: unreadable record %0d", file, index / 8));
        return;
      end

      // Steps of different kinds never overlap
      current = int'(kind);
      if (current inside {1, 2, 6, 7} || (previous inside {3, 4} && current inside {3, 4} && current != previous))
        wait_until_idle();

      case (current)
        1: begin
          if ((node_of(a[15:0]) != NO_NODE) != c[0])
            fail($sformatf("%s: the model and the testbench decode %04h differently", file, a[15:0]));
          ring_write(a[15:0], b[31:0]);
        end
        2: begin
          if ((node_of(a[15:0]) != NO_NODE) != c[0])
            fail($sformatf("%s: the model and the testbench decode %04h differently", file, a[15:0]));
          ring_read(a[15:0], value);
          if (c[0] && value != b[31:0])
            fail($sformatf("%s: read of %04h gave %08h, the model gives %08h", file, a[15:0], value, b[31:0]));
        end
        3: begin
          send_command(a[1:0], int'(b[2:0]), key, c[7:0], d[22:0]);
          expected_statuses.push_back(e[2:0]);
        end
        4: begin
          result_t expected;
          source.send_tagged_key(key, a[15:0]);
          expected.hit    = b[0];
          expected.action = c[22:0];
          expected.dest   = d[31:0];
          expected_results.push_back(expected);
        end
        5: wait_until_idle();
        6: wait_ready();
        7: begin
          pulse_resets(1'b1, 1'b0, 12.0);
          wait_ready();
        end
        8: $display("%s case %0d", file, a);
        default: ;
      endcase
      previous = current;
    end
  endtask

  task automatic test_cases();
    watchdog_cycles = 400000;
    power_up();
    replay("tests/cases/commands.hex");
    replay("tests/cases/priorities.hex");
    replay("tests/cases/ring.hex");
    replay("tests/cases/clear.hex");
    replay("tests/cases/masks.hex");
    wait_until_idle();
    if (expected_statuses.size() != 0 || expected_results.size() != 0)
      fail("expected outcomes of the cases left over");
  endtask

  // ==========================================================================
  // CONTROL.CLEAR taking effect while an insert is in flight
  // ==========================================================================

  localparam int CLEAR_CALIBRATIONS = 3;
  localparam int CLEAR_DELAYS       = 11;
  localparam int CLEAR_PHASES       = 3;

  function automatic result_t hit_result(input logic [22:0] action);
    return '{hit: 1'b1, action: action, dest: 32'd1 << action[4:0]};
  endfunction

  function automatic result_t miss_result();
    return '{hit: 1'b0, action: 23'd0, dest: 32'd0};
  endfunction

  task automatic expect_lookup(input logic [255:0] key, input result_t expected);
    send_key(key);
    expected_results.push_back(expected);
  endtask

  // K1 is in bucket b, K2 is offered a swept number of cycles after the
  // write of CONTROL.CLEAR leaves the master. The walk reaches the low
  // buckets first, so a walk that overtook K2's write would leave K2 there. The edge after which cmd_ready
  // reads low marks the clear taking effect. The first passes carry no K2
  // and measure that edge from the launch alone.
  task automatic clear_meets_command_case();
    logic [255:0] keys [2];
    logic [7:0]   bucket;
    logic [31:0]  value;
    int           errors_before;
    int           id;
    longint       launch;
    longint       fall;
    int           latency_lo;
    int           latency_hi;
    int           fall_offsets [int];
    int           launch_offsets [int];
    int           later;
    string        text;

    errors_before = errors;
    latency_lo    = 1 << 20;
    latency_hi    = -1;
    later         = 0;
    configure_tuple(0, ALL_ONES, 1'b1);

    for (int pass = 0; pass < CLEAR_CALIBRATIONS + CLEAR_DELAYS * CLEAR_PHASES; pass++) begin
      int delay;
      delay   = (pass < CLEAR_CALIBRATIONS) ? -1 : (pass - CLEAR_CALIBRATIONS) / CLEAR_PHASES;
      bucket  = 8'(pass % 3);
      keys[0] = key_in_bucket(bucket, random_key(), ALL_ONES);
      keys[1] = key_in_bucket(bucket, random_key(), ALL_ONES);
      expect_command(OP_INSERT, 0, keys[0], 8'd1, 23'h11, STATUS_INSERTED);
      wait_until_idle();

      // Successive ring_clk edges fall a quarter of a clk period apart
      clear_meets_commands = 1'b1;
      command_trace.delete();
      trace_commands = 1'b1;
      wait_ring(pass % 4);
      @(negedge ring_clk);
      id = ring_post(RING_WRITE, {8'h00, REG_CONTROL}, 32'd1);
      while (master.requests[id].first_clk < 0)
        @(negedge clk);
      launch = master.requests[id].first_clk;
      fall   = -1;
      fork
        while (fall < 0 && !master.requests[id].done) begin
          @(negedge clk);
          if (!cmd_ready)
            fall = clk_edge;
        end
        if (delay >= 0) begin
          while (clk_edge < launch + delay)
            @(negedge clk);
          expect_command(OP_INSERT, 0, keys[1], 8'd2, 23'h12, STATUS_INSERTED);
        end
      join
      ring_wait(id);

      // READY reads 0 during the walk and 1 after it
      ring_read({8'h00, REG_STATUS}, value);
      if (value[0] !== 1'b0)
        fail($sformatf("clear pass %0d: STATUS reads %08h after CONTROL.CLEAR was done, expected READY 0", pass, value));
      wait_ready();
      wait_until_idle();
      trace_commands       = 1'b0;
      clear_meets_commands = 1'b0;
      if (fall < 0)
        fail($sformatf("clear pass %0d: cmd_ready never fell after CONTROL.CLEAR", pass));

      // An insert accepted before the clear is wiped by it, one held back
      // by cmd_ready is carried out after the walk
      expect_lookup(keys[0], miss_result());
      if (delay < 0) begin
        if (fall - launch < latency_lo)
          latency_lo = int'(fall - launch);
        if (fall - launch > latency_hi)
          latency_hi = int'(fall - launch);
      end else if (command_trace.size() != 1) begin
        fail($sformatf("clear pass %0d: %0d commands accepted, expected 1", pass, command_trace.size()));
      end else if (command_trace[0] > fall) begin
        later++;
        expect_lookup(keys[1], hit_result(23'h12));
        expect_command(OP_DELETE, 0, keys[1], 8'd0, 23'd0, STATUS_DELETED);
      end else begin
        expect_lookup(keys[1], miss_result());
        fall_offsets[int'(fall - command_trace[0])]++;
        launch_offsets[int'(launch + latency_lo - command_trace[0])]++;
      end
      wait_until_idle();
    end

    text = "";
    foreach (fall_offsets[offset])
      text = {text, $sformatf(" %0d:%0d", offset, fall_offsets[offset])};
    $display("BT3 clear edge from K2's acceptance, by cmd_ready (offset:passes):%s", text);
    text = "";
    foreach (launch_offsets[offset])
      text = {text, $sformatf(" %0d:%0d", offset, launch_offsets[offset])};
    $display("BT3 clear edge from K2's acceptance, by launch plus %0d to %0d edges (offset:passes):%s", latency_lo,
             latency_hi, text);
    $display("BT3 %0d passes with K2 held back until after the walk", later);
    for (int offset = 0; offset <= 4; offset++)
      if (!fall_offsets.exists(offset))
        fail($sformatf("clear sweep: no pass with the clear %0d edges after K2's acceptance", offset));
    if (expected_statuses.size() != 0 || expected_results.size() != 0)
      fail("clear during a command: expected outcomes left over");
    if (errors == errors_before)
      $display("BT3 CONTROL.CLEAR during an insert: pass, offsets 0 to 4 from K2's acceptance to its write slot");
  endtask

  // ==========================================================================
  // clear: CONTROL.CLEAR in mid-traffic
  // ==========================================================================

  task automatic test_clear();
    logic [31:0] value;
    int          id;

    watchdog_cycles = 200000;
    power_up();
    clear_meets_command_case();
    setup_traffic();

    for (int round = 0; round < 4; round++) begin
      offer(1500, 1, 2, 1, 5);
      wait_until_idle();

      // Lookups keep coming while the walk is requested and runs
      fork
        offer(900, 3, 4, 0, 1);
        begin
          wait_clk($urandom_range(100));
          id = ring_post(RING_WRITE, {8'h00, REG_CONTROL}, 32'd1 | ($urandom & 32'hFFFF_FFF0));
          ring_wait(id);
          // STATUS.READY reads 0 until the walk ends
          for (int i = 0; i < 2; i++)
            ring_read({8'h00, REG_STATUS}, value);
        end
      join
      wait_until_idle();
      wait_ready();

      // The configuration stays, the tables are empty
      for (int t = 0; t < TUPLES; t++)
        ring_read({4'h1, 4'(t), 8'd0}, value);
      repeat (64)
        send_key(flows[$urandom_range(63)]);
      wait_until_idle();
      prefill(48);
      wait_until_idle();
    end
    if (ready_low_reads == 0)
      fail("no read of STATUS was answered during a clear walk");
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  task automatic run_test();
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "commands":       test_commands();
      "priorities":     test_priorities();
      "result_ready":   test_result_ready();
      "ring":           test_ring();
      "ring_live":      test_ring_live();
      "resets":         test_resets();
      "reset_crossing": test_reset_crossing();
      "buckets":        test_buckets();
      "cases":          test_cases();
      "clear":          test_clear();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        power_up();
      end
    endcase
  endtask
