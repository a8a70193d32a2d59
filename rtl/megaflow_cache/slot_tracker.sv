// ----------------------------------------------------------------------------
// slot_tracker.sv : tag and status delay beside the partitions
// ----------------------------------------------------------------------------
module slot_tracker
  import mfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Slot being launched
  input  logic                   next_lookup,
  input  logic [TAG_BITS-1:0]    next_tag,
  input  logic                   next_status,
  input  logic [STATUS_BITS-1:0] next_direct_code,

  // Partition results due at the next edge
  output logic                   result_due,

  // Aligned with the merge input registers
  output logic                   lookup_valid,
  output logic [TAG_BITS-1:0]    tag,
  output logic                   status_valid,
  output logic [STATUS_BITS-1:0] direct_code
);

  // Stage s holds the slot launched s edges ago, from the slot register at
  // stage 1 to the merge input registers at stage 7.
  localparam int STAGES = 7;

  logic [STAGES-1:0]      lookup_stage;
  logic [STAGES-1:0]      status_stage;
  logic [TAG_BITS-1:0]    tag_stage    [STAGES];
  logic [STATUS_BITS-1:0] direct_stage [STAGES];

  // Valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_stage <= '0;
      status_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[STAGES-2:0], next_lookup};
      status_stage <= {status_stage[STAGES-2:0], next_status};
    end
  end

  // Tags and direct status codes
  always_ff @(posedge clk) begin
    tag_stage[0]    <= next_tag;
    direct_stage[0] <= next_direct_code;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_stage[stage]    <= tag_stage[stage-1];
      direct_stage[stage] <= direct_stage[stage-1];
    end
  end

  assign result_due   = lookup_stage[STAGES-2] | status_stage[STAGES-2];
  assign lookup_valid = lookup_stage[STAGES-1];
  assign tag          = tag_stage[STAGES-1];
  assign status_valid = status_stage[STAGES-1];
  assign direct_code  = direct_stage[STAGES-1];

endmodule : slot_tracker
