// ----------------------------------------------------------------------------
// mfc_reference_pkg.sv : reference model of tables, registers and results
// ----------------------------------------------------------------------------
package mfc_reference_pkg;

  import mfc_pkg::*;
  import mfc_hash_pkg::*;

  localparam int TUPLES    = 8;
  localparam int BUCKETS   = 256;
  localparam int SNAPSHOTS = 4;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic [7:0]   priority_value;
    logic [22:0]  action;
    logic [255:0] key;
  } entry_t;

  typedef struct packed {
    entry_t way1;
    entry_t way0;
  } bucket_t;

  typedef struct packed {
    logic        hit;
    logic [22:0] action;
    logic [31:0] dest;
  } result_t;

  typedef struct packed {
    logic [TUPLES-1:0][255:0]    mask;
    logic [TUPLES-1:0]           enable;
    logic [DEST_LISTS-1:0][31:0] dest;
  } settings_t;

  // Configuration in force after a write applied somewhere in a window of clk edges
  typedef struct packed {
    settings_t settings;
    longint    apply_lo;
    longint    apply_hi;
  } version_t;

  // A lookup in slot s sees the change when s >= after, for some after in the window
  typedef struct packed {
    logic          wipe;
    logic [1:0]    snapshot;
    logic [2:0]    tuple_index;
    logic [7:0]    bucket;
    bucket_t       replaced;
    longint        after_lo;
    longint        after_hi;
  } change_t;

  // ==========================================================================
  // Hash, destinations, decisions and registers
  // ==========================================================================

  function automatic logic [7:0] bucket_of(input logic [255:0] masked_key);
    /*verilator no_inline_task*/
    logic [7:0] bucket;
    for (int row = 0; row < 8; row++)
      bucket[row] = ^(masked_key & HASH_ROWS[row]);
    return bucket;
  endfunction

  // Group 0 of the hash matrix is invertible, so bits 7:0 reach every
  // bucket. The mask must keep bits 7:0.
  function automatic logic [255:0] key_in_bucket(input logic [7:0] bucket, input logic [255:0] upper,
                                                 input logic [255:0] mask);
    /*verilator no_inline_task*/
    logic [255:0] key;
    key = upper & ~256'hFF;
    for (int value = 0; value < 256; value++) begin
      key[7:0] = 8'(value);
      if (bucket_of(key & mask) == bucket)
        return key;
    end
    $fatal(1, "group 0 of the hash matrix is not invertible");
    return key;
  endfunction

  function automatic logic [255:0] random_key();
    /*verilator no_inline_task*/
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [31:0] destination(input logic [22:0] action, input settings_t settings);
    /*verilator no_inline_task*/
    if (!action[22])
      return 32'd1 << action[4:0];
    if (action[5:0] < 6'(DEST_LISTS))
      return settings.dest[action[5:0]];
    return 32'd0;
  endfunction

  function automatic logic [2:0] decide(input logic [1:0] op, input logic enabled, input logic [255:0] masked_key,
                                        input logic [7:0] priority_value, input logic [22:0] action,
                                        inout bucket_t contents);
    /*verilator no_inline_task*/
    logic   hit0;
    logic   hit1;
    entry_t fresh;

    if (op != OP_INSERT && op != OP_DELETE)
      return STATUS_BAD_OP;
    if (!enabled)
      return STATUS_TUPLE_DISABLED;

    hit0  = contents.way0.valid && contents.way0.key == masked_key;
    hit1  = contents.way1.valid && contents.way1.key == masked_key;
    fresh = '{valid: 1'b1, priority_value: priority_value, action: action, key: masked_key};

    if (op == OP_INSERT) begin
      if (hit0) begin
        contents.way0.priority_value = priority_value;
        contents.way0.action         = action;
        return STATUS_UPDATED;
      end
      if (hit1) begin
        contents.way1.priority_value = priority_value;
        contents.way1.action         = action;
        return STATUS_UPDATED;
      end
      if (!contents.way0.valid) begin
        contents.way0 = fresh;
        return STATUS_INSERTED;
      end
      if (!contents.way1.valid) begin
        contents.way1 = fresh;
        return STATUS_INSERTED;
      end
      return STATUS_BUCKET_FULL;
    end

    if (hit0) begin
      contents.way0.valid = 1'b0;
      return STATUS_DELETED;
    end
    if (hit1) begin
      contents.way1.valid = 1'b0;
      return STATUS_DELETED;
    end
    return STATUS_NOT_FOUND;
  endfunction

  // Registers that lookups and commands use: masks, enables and destination lists
  function automatic logic settings_register(input logic [15:0] address);
    /*verilator no_inline_task*/
    if (address[15:12] == RING_CLASS_TUPLE && address[11:8] < 4'(TUPLES))
      return address[7:0] <= REG_ENABLE;
    if (address[15:8] == 8'h00)
      return address[7:0] >= REG_DEST0 && address[7:0] < REG_DEST0 + 8'(DEST_LISTS);
    return 1'b0;
  endfunction

  function automatic settings_t written(input settings_t settings, input logic [15:0] address, input logic [31:0] data);
    /*verilator no_inline_task*/
    settings_t result;
    int        t;
    result = settings;
    if (address[15:12] == RING_CLASS_TUPLE) begin
      t = int'(address[10:8]);
      if (address[7:0] < 8'd8)
        result.mask[t][32*address[2:0] +: 32] = data;
      else if (address[7:0] == REG_ENABLE)
        result.enable[t] = data[0];
    end else if (address[7:0] >= REG_DEST0) begin
      result.dest[address[7:0] - REG_DEST0] = data;
    end
    return result;
  endfunction

  // Value of a mask, enable or destination register, or of any other decoded one
  function automatic logic [31:0] register_value(input settings_t settings, input logic [15:0] address);
    /*verilator no_inline_task*/
    if (address[15:12] == RING_CLASS_TUPLE) begin
      if (address[7:0] < 8'd8)
        return settings.mask[address[10:8]][32*address[2:0] +: 32];
      if (address[7:0] == REG_ENABLE)
        return {31'd0, settings.enable[address[10:8]]};
      return 32'd0;
    end
    if (address[7:0] >= REG_DEST0 && address[7:0] < REG_DEST0 + 8'(DEST_LISTS))
      return settings.dest[address[7:0] - REG_DEST0];
    return 32'd0;
  endfunction

  // ==========================================================================
  // Tables and configuration with their recent history
  // ==========================================================================

  class reference_model;

    bucket_t   tables    [TUPLES][BUCKETS];
    bucket_t   snapshots [SNAPSHOTS][TUPLES][BUCKETS];
    int        snapshot_next;
    version_t  versions  [$];
    change_t   changes   [$];
    int        open_checks;
    int        older_checks;
    int        pinned_version;

    // Resets and the clear walk

    function void clear_tables();
      for (int t = 0; t < TUPLES; t++)
        for (int b = 0; b < BUCKETS; b++) begin
          tables[t][b].way0.valid          = 1'b0;
          tables[t][b].way0.priority_value = '0;
          tables[t][b].way0.action         = '0;
          tables[t][b].way1.valid          = 1'b0;
          tables[t][b].way1.priority_value = '0;
          tables[t][b].way1.action         = '0;
        end
    endfunction

    function void start(input longint edge_count);
      clear_tables();
      versions.delete();
      changes.delete();
      add_version('0, edge_count, edge_count);
      snapshot_next  = 0;
      open_checks    = 0;
      older_checks   = 0;
      pinned_version = -1;
    endfunction

    // A wipe copies the tables aside so that earlier lookups can still be judged
    function void wipe(input longint after_lo, input longint after_hi);
      change_t change;
      int      held;
      held = 0;
      foreach (changes[i])
        if (changes[i].wipe)
          held++;
      if (held >= SNAPSHOTS - 1)
        $fatal(1, "reference: too many clear walks held for judgement");
      for (int t = 0; t < TUPLES; t++)
        for (int b = 0; b < BUCKETS; b++)
          snapshots[snapshot_next][t][b] = tables[t][b];
      change          = '0;
      change.wipe     = 1'b1;
      change.snapshot = 2'(snapshot_next);
      change.after_lo = after_lo;
      change.after_hi = after_hi;
      changes.push_back(change);
      snapshot_next = (snapshot_next + 1) % SNAPSHOTS;
      clear_tables();
    endfunction

    // Configuration

    function settings_t latest();
      return versions[versions.size() - 1].settings;
    endfunction

    function void add_version(input settings_t settings, input longint apply_lo, input longint apply_hi);
      version_t version;
      version.settings = settings;
      version.apply_lo = apply_lo;
      version.apply_hi = apply_hi;
      versions.push_back(version);
    endfunction

    function void write_register(input logic [15:0] address, input logic [31:0] data,
                                 input longint apply_lo, input longint apply_hi);
      if (settings_register(address))
        add_version(written(latest(), address, data), apply_lo, apply_hi);
    endfunction

    // Versions in force somewhere in [time_lo, time_hi]
    function void version_range(input longint time_lo, input longint time_hi, output int first, output int last);
      last = versions.size() - 1;
      while (last > 0 && versions[last].apply_lo > time_hi)
        last--;
      first = last;
      while (first > 0 && versions[first].apply_hi >= time_lo)
        first--;
    endfunction

    // Commands

    // Decides a command under every configuration that its check can have
    // seen and keeps the one whose status was returned. Returns 0 when none
    // matches.
    function logic command(input logic [1:0] op, input int tuple_index, input logic [255:0] key,
                           input logic [7:0] priority_value, input logic [22:0] action,
                           input logic status_known, input logic [2:0] status_seen,
                           input longint check_lo, input longint check_hi,
                           output logic [2:0] expected, output logic ambiguous);
      int         first;
      int         last;
      logic       chosen;
      logic       matched;
      bucket_t    keep;
      logic [7:0] keep_bucket;
      logic       keep_write;
      change_t    change;

      ambiguous = 1'b0;
      expected  = STATUS_BAD_OP;
      if (op != OP_INSERT && op != OP_DELETE)
        return !status_known || status_seen == expected;
      expected = STATUS_TUPLE_DISABLED;
      if (tuple_index >= TUPLES)
        return !status_known || status_seen == expected;

      version_range(check_lo, check_hi + 4, first, last);
      if (first != last)
        open_checks++;

      // A check whose configuration the status leaves open, decided from
      // later lookups: 0 the older of two versions, 1 the newer
      if (pinned_version >= 0 && last == first + 1) begin
        if (pinned_version == 0)
          last = first;
        else
          first = last;
      end
      chosen     = 1'b0;
      matched    = 1'b0;
      keep_write = 1'b0;
      for (int v = last; v >= first; v--) begin
        settings_t    settings;
        logic [255:0] masked;
        logic [7:0]   bucket;
        bucket_t      contents;
        logic [2:0]   status;
        logic         fits;
        settings = versions[v].settings;
        masked   = key & settings.mask[tuple_index];
        bucket   = bucket_of(masked);
        contents = tables[tuple_index][bucket];
        status   = decide(op, settings.enable[tuple_index], masked, priority_value, action, contents);
        fits     = !status_known || status == status_seen;
        if (!chosen || (!matched && fits)) begin
          if (chosen)
            older_checks++;
          chosen      = 1'b1;
          matched     = fits;
          expected    = status;
          keep        = contents;
          keep_bucket = bucket;
          keep_write  = status inside {STATUS_INSERTED, STATUS_UPDATED, STATUS_DELETED};
        end else if (matched && fits && (bucket != keep_bucket || contents != keep)) begin
          ambiguous = 1'b1;
        end
      end

      if (keep_write) begin
        change             = '0;
        change.tuple_index = 3'(tuple_index);
        change.bucket      = keep_bucket;
        change.replaced    = tables[tuple_index][keep_bucket];
        change.after_lo    = check_lo + 4;
        change.after_hi    = check_hi + 4;
        changes.push_back(change);
        tables[tuple_index][keep_bucket] = keep;
      end
      return matched;
    endfunction

    // Lookups

    function bucket_t bucket_at(input int tuple_index, input logic [7:0] bucket, input int state);
      bucket_t contents;
      contents = tables[tuple_index][bucket];
      for (int i = changes.size() - 1; i >= state; i--) begin
        if (changes[i].wipe)
          contents = snapshots[changes[i].snapshot][tuple_index][bucket];
        else if (int'(changes[i].tuple_index) == tuple_index && changes[i].bucket == bucket)
          contents = changes[i].replaced;
      end
      return contents;
    endfunction

    // Result with the first `state` changes applied
    function result_t evaluate(input logic [255:0] key, input settings_t lookup_settings,
                               input settings_t resolve_settings, input int state);
      result_t      result;
      logic [7:0]   best;
      logic [255:0] masked;
      bucket_t      contents;
      entry_t       entry;
      logic         hit;

      result = '0;
      best   = '0;
      for (int t = 0; t < TUPLES; t++) begin
        if (!lookup_settings.enable[t])
          continue;
        masked   = key & lookup_settings.mask[t];
        contents = bucket_at(t, bucket_of(masked), state);
        hit      = 1'b1;
        if (contents.way0.valid && contents.way0.key == masked)
          entry = contents.way0;
        else if (contents.way1.valid && contents.way1.key == masked)
          entry = contents.way1;
        else
          hit = 1'b0;
        if (hit && (!result.hit || entry.priority_value > best)) begin
          result.hit    = 1'b1;
          result.action = entry.action;
          best          = entry.priority_value;
        end
      end
      if (result.hit)
        result.dest = destination(result.action, resolve_settings);
      return result;
    endfunction

    // Every result that a lookup in a slot between slot_lo and slot_hi may return
    function void lookup_options(input logic [255:0] key, input longint slot_lo, input longint slot_hi,
                                 ref result_t options[$]);
      int state_lo;
      int state_hi;
      int first;
      int last;

      options.delete();
      state_hi = changes.size();
      while (state_hi > 0 && changes[state_hi - 1].after_lo > slot_hi)
        state_hi--;
      state_lo = state_hi;
      while (state_lo > 0 && changes[state_lo - 1].after_hi > slot_lo)
        state_lo--;

      // The mask is taken two edges after the slot and the list nine edges after it
      version_range(slot_lo, slot_hi + 10, first, last);
      for (int state = state_lo; state <= state_hi; state++)
        for (int lookup_version = first; lookup_version <= last; lookup_version++)
          for (int resolve_version = lookup_version; resolve_version <= last; resolve_version++) begin
            result_t option;
            logic    known;
            option = evaluate(key, versions[lookup_version].settings, versions[resolve_version].settings, state);
            known  = 1'b0;
            foreach (options[i])
              if (options[i] == option)
                known = 1'b1;
            if (!known)
              options.push_back(option);
          end
    endfunction

    // Drops history that no lookup from slot_floor on and no check from
    // time_floor on can need
    function void prune(input longint slot_floor, input longint time_floor);
      while (changes.size() > 0 && changes[0].after_hi <= slot_floor)
        void'(changes.pop_front());
      while (versions.size() > 1 && versions[1].apply_hi < time_floor)
        void'(versions.pop_front());
    endfunction

  endclass : reference_model

endpackage : mfc_reference_pkg
