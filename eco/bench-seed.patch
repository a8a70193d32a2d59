--- a/tb/mfc_reference_pkg.sv
+++ b/tb/mfc_reference_pkg.sv
@@ -35,6 +35,7 @@
   typedef struct packed {
     logic [TUPLES-1:0][255:0]    mask;
     logic [TUPLES-1:0]           enable;
+    logic [TUPLES-1:0][31:0]     seed;
     logic [DEST_LISTS-1:0][31:0] dest;
   } settings_t;
 
@@ -60,11 +61,14 @@
   // Hash, destinations, decisions and registers
   // ==========================================================================
 
-  function automatic logic [7:0] bucket_of(input logic [255:0] masked_key);
+  function automatic logic [7:0] bucket_of(input logic [255:0] masked_key, input logic [31:0] seed = 32'd0);
     /*verilator no_inline_task*/
-    logic [7:0] bucket;
+    logic [7:0]   bucket;
+    logic [255:0] gated;
+    for (int group = 0; group < 32; group++)
+      gated[8*group +: 8] = seed[group] ? masked_key[8*group +: 8] : 8'd0;
     for (int row = 0; row < 8; row++)
-      bucket[row] = ^(masked_key & HASH_ROWS[row]);
+      bucket[row] = ^(masked_key & HASH_ROWS[row]) ^ ^(gated & SEED_ROWS[row]);
     return bucket;
   endfunction
 
@@ -148,11 +152,11 @@
     return STATUS_NOT_FOUND;
   endfunction
 
-  // Registers that lookups and commands use: masks, enables and destination lists
+  // Registers that lookups and commands use: masks, enables, seeds and destination lists
   function automatic logic settings_register(input logic [15:0] address);
     /*verilator no_inline_task*/
     if (address[15:12] == RING_CLASS_TUPLE && address[11:8] < 4'(TUPLES))
-      return address[7:0] <= REG_ENABLE;
+      return address[7:0] <= REG_SEED;
     if (address[15:8] == 8'h00)
       return address[7:0] >= REG_DEST0 && address[7:0] < REG_DEST0 + 8'(DEST_LISTS);
     return 1'b0;
@@ -169,13 +173,15 @@
         result.mask[t][32*address[2:0] +: 32] = data;
       else if (address[7:0] == REG_ENABLE)
         result.enable[t] = data[0];
+      else if (address[7:0] == REG_SEED)
+        result.seed[t] = data;
     end else if (address[7:0] >= REG_DEST0) begin
       result.dest[address[7:0] - REG_DEST0] = data;
     end
     return result;
   endfunction
 
-  // Value of a mask, enable or destination register, or of any other decoded one
+  // Value of a mask, enable, seed or destination register, or of any other decoded one
   function automatic logic [31:0] register_value(input settings_t settings, input logic [15:0] address);
     /*verilator no_inline_task*/
     if (address[15:12] == RING_CLASS_TUPLE) begin
@@ -183,6 +189,8 @@
         return settings.mask[address[10:8]][32*address[2:0] +: 32];
       if (address[7:0] == REG_ENABLE)
         return {31'd0, settings.enable[address[10:8]]};
+      if (address[7:0] == REG_SEED)
+        return settings.seed[address[10:8]];
       return 32'd0;
     end
     if (address[7:0] >= REG_DEST0 && address[7:0] < REG_DEST0 + 8'(DEST_LISTS))
@@ -334,7 +342,7 @@
         logic         fits;
         settings = versions[v].settings;
         masked   = key & settings.mask[tuple_index];
-        bucket   = bucket_of(masked);
+        bucket   = bucket_of(masked, settings.seed[tuple_index]);
         contents = tables[tuple_index][bucket];
         status   = decide(op, settings.enable[tuple_index], masked, priority_value, action, contents);
         fits     = !status_known || status == status_seen;
@@ -395,7 +403,7 @@
         if (!lookup_settings.enable[t])
           continue;
         masked   = key & lookup_settings.mask[t];
-        contents = bucket_at(t, bucket_of(masked), state);
+        contents = bucket_at(t, bucket_of(masked, lookup_settings.seed[t]), state);
         hit      = 1'b1;
         if (contents.way0.valid && contents.way0.key == masked)
           entry = contents.way0;
--- a/tb/megaflow_cache_tb_tests.svh
+++ b/tb/megaflow_cache_tb_tests.svh
@@ -1630,7 +1630,7 @@
       case ($urandom_range(3))
         0: void'(ring_post(RING_READ, {8'h00, REG_DEST0 + 8'($urandom_range(DEST_LISTS - 1))}, 32'd0));
         1: void'(ring_post(RING_READ, {4'h1, 4'($urandom_range(TUPLES - 1)), 8'($urandom_range(9))}, 32'd0));
-        2: void'(ring_post(RING_WRITE, {4'h1, 4'($urandom_range(TUPLES - 1)), REG_SEED}, $urandom));
+        2: void'(ring_post(RING_WRITE, {4'h1, 4'($urandom_range(TUPLES - 1)), 8'($urandom_range(255, 10))}, $urandom));
         default: void'(ring_post(RING_WRITE, {8'h00, 8'($urandom_range(255, 112))}, $urandom));
       endcase
     end
@@ -1897,13 +1897,17 @@
   endtask
 
   task automatic test_cases();
+    string folder;
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
     watchdog_cycles = 400000;
     power_up();
-    replay("tests/cases/commands.hex");
-    replay("tests/cases/priorities.hex");
-    replay("tests/cases/ring.hex");
-    replay("tests/cases/clear.hex");
-    replay("tests/cases/masks.hex");
+    replay({folder, "/commands.hex"});
+    replay({folder, "/priorities.hex"});
+    replay({folder, "/ring.hex"});
+    replay({folder, "/clear.hex"});
+    replay({folder, "/masks.hex"});
+    replay({folder, "/seed.hex"});
     wait_until_idle();
     if (expected_statuses.size() != 0 || expected_results.size() != 0)
       fail("expected outcomes of the cases left over");
@@ -2087,6 +2091,8 @@
       fail("no read of STATUS was answered during a clear walk");
   endtask
 
+  `include "megaflow_cache_tb_seed.svh"
+
   // ==========================================================================
   // Dispatch
   // ==========================================================================
@@ -2105,6 +2111,8 @@
       "buckets":        test_buckets();
       "cases":          test_cases();
       "clear":          test_clear();
+      "seed":           test_seed();
+      "seed_groups":    test_seed_groups();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         power_up();
--- a/tb/megaflow_cache_tb_seed.svh
+++ b/tb/megaflow_cache_tb_seed.svh
@@ -0,0 +1,295 @@
+// ----------------------------------------------------------------------------
+// megaflow_cache_tb_seed.svh : hash seed tests of the megaflow cache testbench
+// ----------------------------------------------------------------------------
+
+  // ==========================================================================
+  // seed: hash seed register, seeded buckets and the rule for seed changes
+  // ==========================================================================
+
+  function automatic logic [15:0] seed_address(input int tuple_index);
+    return {4'h1, 4'(tuple_index), REG_SEED};
+  endfunction
+
+  function automatic logic [31:0] nonzero_seed();
+    logic [31:0] value;
+    value = $urandom;
+    return value == 0 ? 32'h8000_0001 : value;
+  endfunction
+
+  task automatic expect_seed(input int tuple_index, input logic [31:0] expected, input string when);
+    logic [31:0] value;
+    ring_read(seed_address(tuple_index), value);
+    if (value != expected)
+      fail($sformatf("seed of tuple %0d reads %08h %s, expected %08h", tuple_index, value, when, expected));
+  endtask
+
+  // Uncontended latency of a stored key in tuple 0
+  task automatic seeded_latency(input logic [31:0] seed, output longint latency);
+    logic [255:0] key;
+    ring_write(seed_address(0), seed);
+    key = random_key();
+    send_command(OP_INSERT, 0, key, 8'd3, 23'h00_0007);
+    wait_until_idle();
+    result_trace.delete();
+    trace_results = 1'b1;
+    for (int i = 0; i < 8; i++) begin
+      send_key(i % 2 ? key : random_key());
+      wait_until_idle();
+      wait_clk($urandom_range(5));
+    end
+    trace_results = 1'b0;
+    latency = result_trace[0].first_edge - result_trace[0].lookup.accept_edge;
+    foreach (result_trace[i])
+      if (result_trace[i].first_edge - result_trace[i].lookup.accept_edge != latency)
+        fail($sformatf("latency under seed %08h varies", seed));
+    send_command(OP_DELETE, 0, key);
+    expect_status(STATUS_DELETED);
+    wait_until_idle();
+  endtask
+
+  // Each seed group alone. A seed change without the walk leaves an entry
+  // reachable when its key is zero in the group and strands it when one bit
+  // of the group is set, since every 8x8 block of the seed matrix is
+  // invertible. Each gated key bit is thus seen on its own.
+  task automatic seed_group_sweep();
+    logic [255:0] probes [9];
+    for (int group = 0; group < 32; group++) begin
+      int t;
+      t = group % TUPLES;
+      configure_tuple(t, ALL_ONES, 1'b1);
+      ring_write(seed_address(t), 32'd1 << group);
+      for (int i = 0; i < 9; i++) begin
+        probes[i] = random_key();
+        probes[i][8*group +: 8] = i < 8 ? 8'd1 << i : 8'd0;
+        expect_command(OP_INSERT, t, probes[i], 8'd20, 23'h100 + 23'(i), STATUS_INSERTED);
+      end
+      wait_until_idle();
+      ring_write(seed_address(t), 32'd0);
+      for (int i = 0; i < 9; i++)
+        expect_lookup(probes[i], i < 8 ? miss_result() : hit_result(23'h108));
+      wait_until_idle();
+      ring_write(seed_address(t), 32'd1 << group);
+      for (int i = 0; i < 9; i++)
+        expect_command(OP_DELETE, t, probes[i], 8'd0, 23'd0, STATUS_DELETED);
+      wait_until_idle();
+    end
+  endtask
+
+  // Keys that differ only inside one seeded group. With seed bit g set, two
+  // such keys land in buckets that differ by the product of the group's block
+  // of HASH_ROWS XOR SEED_ROWS with their difference, so all 256 values of the
+  // group's byte take buckets of their own and every insert succeeds. Group 5
+  // and group 1 are each run on a random tuple with one random base key. Part
+  // of the seed run, and a run of its own with +test=seed_groups.
+  task automatic test_seed_groups();
+    int           groups [2] = '{5, 1};
+    int           t;
+    int           group;
+    logic [255:0] base;
+    logic [255:0] key;
+
+    power_up();
+    for (int pass = 0; pass < 2; pass++) begin
+      t     = $urandom_range(TUPLES - 1);
+      group = groups[pass];
+      base  = random_key();
+      configure_tuple(t, ALL_ONES, 1'b1);
+      ring_write(seed_address(t), 32'd1 << group);
+      for (int value = 0; value < 256; value++) begin
+        key = base;
+        key[8*group +: 8] = 8'(value);
+        expect_command(OP_INSERT, t, key, random_priority(), 23'h200 + 23'(value), STATUS_INSERTED);
+      end
+      wait_until_idle();
+      for (int value = 0; value < 256; value++) begin
+        key = base;
+        key[8*group +: 8] = 8'(value);
+        expect_lookup(key, hit_result(23'h200 + 23'(value)));
+      end
+      wait_until_idle();
+      for (int value = 0; value < 256; value++) begin
+        key = base;
+        key[8*group +: 8] = 8'(value);
+        expect_command(OP_DELETE, t, key, 8'd0, 23'd0, STATUS_DELETED);
+      end
+      wait_until_idle();
+      ring_write(seed_address(t), 32'd0);
+      configure_tuple(t, ALL_ONES, 1'b0);
+    end
+  endtask
+
+  task automatic test_seed();
+    logic [255:0] keys [16];
+    logic [31:0]  seeds [TUPLES];
+    logic [31:0]  old_seed;
+    logic [31:0]  new_seed;
+    logic [255:0] masks [TUPLES];
+    longint       plain_latency;
+    longint       seeded_latency_cycles;
+    int           stranded;
+    int           id;
+
+    // Directed cases of every file, the seed's own among them
+    test_cases();
+    watchdog_cycles = clk_edge + 600000;
+
+    // Keys that differ only inside one seeded group
+    test_seed_groups();
+
+    // Reset value and read back
+    power_up();
+    for (int t = 0; t < TUPLES; t++)
+      expect_seed(t, 32'd0, "after power-up");
+    for (int t = 0; t < TUPLES; t++) begin
+      seeds[t] = nonzero_seed();
+      ring_write(seed_address(t), seeds[t]);
+    end
+    for (int t = 0; t < TUPLES; t++)
+      expect_seed(t, seeds[t], "after a write");
+    seed_group_sweep();
+
+    // Seed zero written after another seed gives the frozen buckets: two keys
+    // of one bucket fit and the third finds it full
+    for (int t = 0; t < TUPLES; t++) begin
+      masks[t] = ALL_ONES;
+      ring_write(seed_address(t), 32'd0);
+    end
+    configure_all(masks, '1);
+    for (int t = 0; t < TUPLES; t++)
+      for (int round = 0; round < 3; round++) begin
+        logic [7:0] bucket;
+        bucket = 8'($urandom);
+        for (int v = 0; v < 3; v++) begin
+          keys[v] = key_in_bucket(bucket, random_key(), ALL_ONES);
+          expect_command(OP_INSERT, t, keys[v], 8'(v), {18'd0, 5'(v)}, v < 2 ? STATUS_INSERTED : STATUS_BUCKET_FULL);
+        end
+        wait_until_idle();
+        for (int v = 0; v < 3; v++)
+          expect_lookup(keys[v], v < 2 ? hit_result({18'd0, 5'(v)}) : miss_result());
+        wait_until_idle();
+        for (int v = 0; v < 2; v++)
+          expect_command(OP_DELETE, t, keys[v], 8'd0, 23'd0, STATUS_DELETED);
+        wait_until_idle();
+      end
+
+    // Latency does not depend on the seed
+    seeded_latency(32'd0, plain_latency);
+    seeded_latency(nonzero_seed(), seeded_latency_cycles);
+    $display("FIGURE seeded_latency_cycles %0d", seeded_latency_cycles);
+    if (seeded_latency_cycles != plain_latency)
+      fail($sformatf("latency %0d cycles with a seed and %0d without", seeded_latency_cycles, plain_latency));
+
+    // A seed change without the walk: entries whose bucket moves are not
+    // found, and the old seed finds them again
+    old_seed = nonzero_seed();
+    new_seed = old_seed ^ nonzero_seed();
+    ring_write(seed_address(4), old_seed);
+    foreach (keys[i]) begin
+      keys[i] = random_key();
+      expect_command(OP_INSERT, 4, keys[i], 8'd50, 23'h40 + 23'(i), STATUS_INSERTED);
+      wait_until_idle();
+    end
+    ring_write(seed_address(4), new_seed);
+    stranded = 0;
+    foreach (keys[i]) begin
+      if (bucket_of(keys[i], old_seed) != bucket_of(keys[i], new_seed)) begin
+        expect_lookup(keys[i], miss_result());
+        stranded++;
+      end else begin
+        expect_lookup(keys[i], hit_result(23'h40 + 23'(i)));
+      end
+    end
+    wait_until_idle();
+    if (stranded == 0)
+      fail("no entry changed its bucket with the new seed");
+    ring_write(seed_address(4), old_seed);
+    foreach (keys[i])
+      expect_lookup(keys[i], hit_result(23'h40 + 23'(i)));
+    wait_until_idle();
+
+    // The rule: delete every entry, change the seed, insert again. Deletes
+    // keep checks of the tuple in flight while the seed write waits for its
+    // grant, and lookups run throughout. The tuple's mask is zero meanwhile,
+    // which puts every key in bucket 0 under any seed, so that the bench can
+    // decide the deletes without knowing the grant cycle.
+    foreach (keys[i])
+      expect_command(OP_DELETE, 4, keys[i], 8'd0, 23'd0, STATUS_DELETED);
+    wait_until_idle();
+    configure_tuple(4, '0, 1'b1);
+    configure_tuple(6, ALL_ONES, 1'b1);
+    send_command(OP_INSERT, 6, keys[0], 8'd1, 23'h66);
+    wait_until_idle();
+    for (int round = 0; round < 4; round++) begin
+      new_seed = nonzero_seed();
+      id = ring_post(RING_WRITE, seed_address(4), new_seed);
+      while (!master.requests[id].done) begin
+        send_command(OP_DELETE, 4, random_key());
+        send_key(round % 2 ? keys[0] : random_key());
+        @(negedge clk);
+      end
+      wait_until_idle();
+    end
+    configure_tuple(4, ALL_ONES, 1'b1);
+    foreach (keys[i])
+      expect_command(OP_INSERT, 4, keys[i], 8'd60, 23'h50 + 23'(i), STATUS_INSERTED);
+    wait_until_idle();
+    foreach (keys[i])
+      expect_lookup(keys[i], hit_result(23'h50 + 23'(i)));
+    wait_until_idle();
+
+    // rst_n alone: a read and a write of the seed in the first ring cycle
+    // after it, and the reset value
+    for (int t = 0; t < TUPLES; t++)
+      ring_write(seed_address(t), seeds[t]);
+    @(negedge ring_clk);
+    #($urandom_range(3999) / 1000.0);
+    pulse_resets(1'b1, 1'b0, 12.0);
+    id = ring_post(RING_READ, seed_address(2), 32'd0);
+    void'(ring_post(RING_WRITE, seed_address(3), seeds[0]));
+    ring_wait(id);
+    wait_until_idle();
+    wait_ready();
+    expect_seed(1, 32'd0, "after rst_n");
+    expect_seed(3, seeds[0], "written in the first cycle after rst_n");
+
+    // ring_rst_n alone keeps the seed, and lookups of a seeded tuple run on
+    // through it
+    configure_tuple(5, ALL_ONES, 1'b1);
+    ring_write(seed_address(5), seeds[5]);
+    send_command(OP_INSERT, 5, keys[1], 8'd9, 23'h0A);
+    expect_status(STATUS_INSERTED);
+    wait_until_idle();
+    fork
+      repeat (60) begin
+        expect_lookup(keys[1], hit_result(23'h0A));
+        wait_clk(1);
+      end
+      begin
+        wait_clk(10);
+        #($urandom_range(999) / 1000.0);
+        pulse_resets(1'b0, 1'b1, 48.0);
+        id = ring_post(RING_READ, seed_address(5), 32'd0);
+        ring_wait(id);
+        if (master.requests[id].read_data != seeds[5])
+          fail($sformatf("seed of tuple 5 reads %08h in the first cycle after ring_rst_n, expected %08h",
+                         master.requests[id].read_data, seeds[5]));
+      end
+    join
+    wait_until_idle();
+
+    // A write and a read of the seed sent while rst_n is low complete after it
+    rst_n = 1'b0;
+    wait_ring(2);
+    id = ring_post(RING_WRITE, seed_address(7), seeds[7]);
+    void'(ring_post(RING_READ, seed_address(6), 32'd0));
+    wait_ring(12);
+    rst_n = 1'b1;
+    ring_wait(id);
+    wait_until_idle();
+    wait_ready();
+    expect_seed(7, seeds[7], "written during rst_n");
+    expect_seed(6, 32'd0, "after rst_n");
+
+    if (expected_statuses.size() != 0 || expected_results.size() != 0)
+      fail("seed: expected outcomes left over");
+  endtask
