// ----------------------------------------------------------------------------
// priority_merge.sv : partition result capture and two-stage priority merge
// ----------------------------------------------------------------------------
module priority_merge
  import mfc_pkg::*;
#(
  parameter int TUPLES = 8
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // Partition results, captured at edge 7
  input  logic                                  result_due,
  input  logic [TUPLES-1:0]                     lookup_hit,
  input  logic [TUPLES-1:0][PRIORITY_BITS-1:0]  lookup_priority,
  input  logic [TUPLES-1:0][ACTION_BITS-1:0]    lookup_action,
  input  logic [TUPLES-1:0][STATUS_BITS-1:0]    check_status,

  // Slot bookkeeping at edge 7
  input  logic                                  lookup_valid,
  input  logic [TAG_BITS-1:0]                   tag,
  input  logic                                  status_valid,
  input  logic [STATUS_BITS-1:0]                direct_code,

  // Merged lookup at edge 9
  output logic                                  merged_valid,
  output logic [TAG_BITS-1:0]                   merged_tag,
  output logic                                  merged_hit,
  output logic [ACTION_BITS-1:0]                merged_action,
  output logic [DEST_LISTS-1:0]                 merged_list,

  // Command status at edge 8
  output logic                                  command_valid,
  output logic [STATUS_BITS-1:0]                command_status
);

  // Stage 1 picks a winner in each group of four tuples, stage 2 picks
  // between the two groups. The lower tuple index wins a tie at both.
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS     = 2;
  localparam int SLOTS      = GROUP_SIZE * GROUPS;

  logic                                  capture_clk;
  logic [SLOTS-1:0]                      captured_hit;
  logic [SLOTS-1:0][PRIORITY_BITS-1:0]   captured_priority;
  logic [SLOTS-1:0][ACTION_BITS-1:0]     captured_action;
  logic [TUPLES-1:0][STATUS_BITS-1:0]    captured_status;
  logic [STATUS_BITS-1:0]                status_combined;

  logic [GROUPS-1:0]                     group_hit;
  logic [GROUPS-1:0][PRIORITY_BITS-1:0]  group_priority;
  logic [GROUPS-1:0][ACTION_BITS-1:0]    group_action;
  logic [GROUPS-1:0]                     group_hit_next;
  logic [GROUPS-1:0][PRIORITY_BITS-1:0]  group_priority_next;
  logic [GROUPS-1:0][ACTION_BITS-1:0]    group_action_next;
  logic                                  stage1_valid;
  logic [TAG_BITS-1:0]                   stage1_tag;
  logic                                  first_group_wins;
  logic [ACTION_BITS-1:0]                final_action;
  logic [DEST_LISTS-1:0]                 final_list;

  // --------------------------------------------------------------------------
  // Edge 7: partition results
  // --------------------------------------------------------------------------

  // The partition outputs go straight into these registers, because the
  // trunk wire takes nearly the whole cycle.
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (result_due),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_hit[TUPLES-1:0]      <= lookup_hit;
    captured_priority[TUPLES-1:0] <= lookup_priority;
    captured_action[TUPLES-1:0]   <= lookup_action;
    captured_status               <= check_status;
  end

  // Places beyond the last tuple never hit
  if (TUPLES < SLOTS) begin : g_absent
    assign captured_hit[SLOTS-1:TUPLES]      = '0;
    assign captured_priority[SLOTS-1:TUPLES] = '0;
    assign captured_action[SLOTS-1:TUPLES]   = '0;
  end

  // --------------------------------------------------------------------------
  // Edge 8: group winners and command status
  // --------------------------------------------------------------------------

  // A member wins when it hits and beats every other hit in the group, on a
  // higher priority against lower indices and on an equal or higher one
  // against higher indices. The select is one-hot, so a group without a hit
  // gives priority and action zero.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_SIZE-1:0] wins;

    always_comb begin
      for (int member = 0; member < GROUP_SIZE; member++) begin
        wins[member] = captured_hit[group*GROUP_SIZE + member];
        for (int other = 0; other < GROUP_SIZE; other++) begin
          if (other < member) begin
            wins[member] &= ~captured_hit[group*GROUP_SIZE + other]
                          | (captured_priority[group*GROUP_SIZE + member] > captured_priority[group*GROUP_SIZE + other]);
          end else if (other > member) begin
            wins[member] &= ~captured_hit[group*GROUP_SIZE + other]
                          | (captured_priority[group*GROUP_SIZE + member] >= captured_priority[group*GROUP_SIZE + other]);
          end
        end
      end
    end

    always_comb begin
      group_priority_next[group] = '0;
      group_action_next[group]   = '0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        group_priority_next[group] |= {PRIORITY_BITS{wins[member]}} & captured_priority[group*GROUP_SIZE + member];
        group_action_next[group]   |= {ACTION_BITS{wins[member]}} & captured_action[group*GROUP_SIZE + member];
      end
    end

    assign group_hit_next[group] = |captured_hit[group*GROUP_SIZE +: GROUP_SIZE];
  end

  // Every partition but the checked one reports zero, and all of them report
  // zero beside a direct answer.
  always_comb begin
    status_combined = direct_code;
    for (int tuple = 0; tuple < TUPLES; tuple++) begin
      status_combined |= captured_status[tuple];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid  <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      stage1_valid  <= lookup_valid;
      command_valid <= status_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag     <= tag;
    group_hit      <= group_hit_next;
    group_priority <= group_priority_next;
    group_action   <= group_action_next;
    command_status <= status_combined;
  end

  // --------------------------------------------------------------------------
  // Edge 9: final winner
  // --------------------------------------------------------------------------

  // Group 1 is taken when group 0 loses, which also passes its zeros on a miss
  assign first_group_wins = group_hit[0] & (~group_hit[1] | (group_priority[0] >= group_priority[1]));
  assign final_action     = first_group_wins ? group_action[0] : group_action[1];

  // The destination list is decoded here, so that the resolve stage is left
  // with the table read alone. A list index of DEST_LISTS or more selects none.
  always_comb begin
    for (int list = 0; list < DEST_LISTS; list++) begin
      final_list[list] = final_action[ACTION_BITS-1] & (final_action[5:0] == 6'(list));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    merged_tag    <= stage1_tag;
    merged_hit    <= |group_hit;
    merged_action <= final_action;
    merged_list   <= final_list;
  end

endmodule : priority_merge
