// ----------------------------------------------------------------------------
// te_compare.sv : stored key compare, way select and lookup result
// ----------------------------------------------------------------------------
module te_compare (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         hash_lookup,
  input  logic         hash_check,
  input  logic         hash_enable,
  input  logic         hash_acts,
  input  logic [255:0] hash_key,
  input  logic [255:0] read_way0_key,
  input  logic [255:0] read_way1_key,
  input  logic [63:0]  read_action_word,
  output logic         access_check,
  output logic         read_check,
  output logic         read_enable,
  output logic [1:0]   way_match,
  output logic         lookup_hit,
  output logic [7:0]   lookup_priority,
  output logic [22:0]  lookup_action
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS     = 256 / GROUP_BITS;

  logic              access_lookup;
  logic              access_enable;
  logic              access_acts;
  logic              access_clk;
  logic              read_clk;
  logic [255:0]      access_key;
  logic              read_lookup;
  logic [255:0]      read_key;
  logic [255:0]      way0_difference;
  logic [255:0]      way1_difference;
  logic [GROUPS-1:0] way0_group_equal;
  logic [GROUPS-1:0] way1_group_equal;
  logic [1:0]        way_equal;
  logic [1:0]        way_valid;
  logic              hit;
  logic [30:0]       entry;

  // Key and slot carry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_lookup <= 1'b0;
      access_check  <= 1'b0;
      access_enable <= 1'b0;
      access_acts   <= 1'b0;
      read_lookup   <= 1'b0;
      read_check    <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      access_lookup <= hash_lookup;
      access_check  <= hash_check;
      access_enable <= hash_enable;
      access_acts   <= hash_acts;
      read_lookup   <= access_lookup;
      read_check    <= access_check;
      read_enable   <= access_enable;
    end
  end

  // The key follows only the slots that act in this partition
  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (~reset_n | hash_acts),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (~reset_n | access_acts),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge access_clk) begin
    access_key <= hash_key;
  end

  always_ff @(posedge read_clk) begin
    read_key <= access_key;
  end

  // Key compare
  assign way0_difference = read_way0_key ^ read_key;
  assign way1_difference = read_way1_key ^ read_key;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign way0_group_equal[group] = ~|way0_difference[group*GROUP_BITS +: GROUP_BITS];
    assign way1_group_equal[group] = ~|way1_difference[group*GROUP_BITS +: GROUP_BITS];
  end

  assign way_equal[0] = &way0_group_equal;
  assign way_equal[1] = &way1_group_equal;

  // Way select
  assign way_valid[0] = read_action_word[31];
  assign way_valid[1] = read_action_word[63];
  assign way_match    = way_valid & way_equal;
  assign hit          = read_lookup & (|way_match);
  assign entry        = way_match[0] ? read_action_word[30:0] : read_action_word[62:32];

  // Lookup result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_hit <= 1'b0;
    end else begin
      lookup_hit <= hit;
    end
  end

  always_ff @(posedge clk) begin
    lookup_priority <= hit ? entry[30:23] : 8'd0;
    lookup_action   <= hit ? entry[22:0] : 23'd0;
  end

endmodule : te_compare
