// ----------------------------------------------------------------------------
// te_registers.sv : tuple mask and enable registers
// ----------------------------------------------------------------------------
module te_registers
  import mfc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_write,
  input  logic [7:0]   request_register,
  input  logic [31:0]  request_data,
  input  logic         check_in_flight,
  output logic         grant,
  output logic [31:0]  read_data,
  output logic [255:0] mask,
  output logic         enable
);

  logic       write_grant;
  logic       mask_access;
  logic       enable_access;
  logic [2:0] mask_word;

  // Grant
  // Writes wait while a check of this tuple is between its stage A register and its decision.
  assign grant       = request & (~request_write | ~check_in_flight);
  assign write_grant = grant & request_write;

  // Decode
  assign mask_access   = request_register[7:3] == REG_MASK0[7:3];
  assign enable_access = request_register == REG_ENABLE;
  assign mask_word     = request_register[2:0];

  // Mask words
  for (genvar word = 0; word < 8; word++) begin : g_mask
    logic        mask_load;
    logic        mask_clk;
    logic [31:0] mask_value;

    assign mask_load = ~reset_n | (write_grant & mask_access & (mask_word == 3'(word)));

    clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (mask_load),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (!reset_n) begin
        mask_value <= 32'd0;
      end else begin
        mask_value <= request_data;
      end
    end

    assign mask[32*word +: 32] = mask_value;
  end

  // Tuple enable
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else if (write_grant & enable_access) begin
      enable <= request_data[0];
    end
  end

  // Read value
  always_comb begin
    if (mask_access) begin
      read_data = mask[32*mask_word +: 32];
    end else if (enable_access) begin
      read_data = {31'd0, enable};
    end else begin
      read_data = 32'd0;
    end
  end

endmodule : te_registers
