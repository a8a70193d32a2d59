// ----------------------------------------------------------------------------
// te_command.sv : command check decision and kept write data
// ----------------------------------------------------------------------------
module te_command
  import mfc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         ingress_check,
  input  logic         ingress_op,
  input  logic [7:0]   ingress_priority,
  input  logic [22:0]  ingress_action,
  input  logic [255:0] masked_key,
  input  logic [7:0]   bucket,
  input  logic         read_check,
  input  logic         read_enable,
  input  logic [1:0]   way_match,
  input  logic [63:0]  read_action_word,
  output logic [255:0] kept_key,
  output logic [7:0]   kept_bucket,
  output logic [63:0]  kept_word,
  output logic [1:0]   key_write,
  output logic         action_write,
  output logic [2:0]   check_status
);

  logic        command_clk;
  logic        decision_clk;
  logic        kept_delete;
  logic [7:0]  kept_priority;
  logic [22:0] kept_action;
  logic        any_match;
  logic [1:0]  way_free;
  logic [1:0]  new_way;
  logic [1:0]  target_way;
  logic        bucket_full;
  logic [31:0] new_entry;
  logic [2:0]  status;

  // Kept command
  // Checks are at least four slots apart, so these hold until the check's write has reached the macros.
  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (ingress_check),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    kept_delete   <= ingress_op;
    kept_priority <= ingress_priority;
    kept_action   <= ingress_action;
    kept_key      <= masked_key;
    kept_bucket   <= bucket;
  end

  // Check decision
  assign any_match      = |way_match;
  assign way_free       = ~{read_action_word[63], read_action_word[31]};
  assign new_way[0]     = ~kept_delete & ~any_match & way_free[0];
  assign new_way[1]     = ~kept_delete & ~any_match & ~way_free[0] & way_free[1];
  assign bucket_full    = ~any_match & ~way_free[0] & ~way_free[1];
  assign target_way[0]  = way_match[0] | new_way[0];
  assign target_way[1]  = (way_match[1] & ~way_match[0]) | new_way[1];

  always_comb begin
    if (!read_enable) begin
      status = STATUS_TUPLE_DISABLED;
    end else if (kept_delete) begin
      status = any_match ? STATUS_DELETED : STATUS_NOT_FOUND;
    end else if (any_match) begin
      status = STATUS_UPDATED;
    end else if (bucket_full) begin
      status = STATUS_BUCKET_FULL;
    end else begin
      status = STATUS_INSERTED;
    end
  end

  // New action word
  // The action macro has no write mask, so the other way's entry is written back as read.
  assign new_entry = kept_delete ? 32'd0 : {1'b1, kept_priority, kept_action};

  clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (read_check),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    kept_word[31:0]  <= target_way[0] ? new_entry : read_action_word[31:0];
    kept_word[63:32] <= target_way[1] ? new_entry : read_action_word[63:32];
  end

  // Write enables and status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_write    <= 2'b00;
      action_write <= 1'b0;
      check_status <= 3'd0;
    end else begin
      if (read_check) begin
        key_write    <= {2{read_enable}} & new_way;
        action_write <= read_enable & (|target_way);
      end
      check_status <= read_check ? status : 3'd0;
    end
  end

endmodule : te_command
