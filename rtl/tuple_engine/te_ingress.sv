// ----------------------------------------------------------------------------
// te_ingress.sv : slot bus registers at the south pins
// ----------------------------------------------------------------------------
module te_ingress
  import mfc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic [2:0]   tuple_id,
  input  logic [2:0]   slot_kind,
  input  logic [255:0] slot_key,
  input  logic [2:0]   slot_tuple,
  input  logic         slot_op,
  input  logic [7:0]   slot_priority,
  input  logic [22:0]  slot_action,
  output logic         ingress_lookup,
  output logic         ingress_check,
  output logic         ingress_write,
  output logic         ingress_clear,
  output logic [255:0] ingress_key,
  output logic         ingress_op,
  output logic [7:0]   ingress_priority,
  output logic [22:0]  ingress_action
);

  logic [2:0] kind;
  logic [2:0] command_tuple;
  logic       own_tuple;

  // Slot registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kind <= SLOT_IDLE;
    end else begin
      kind <= slot_kind;
    end
  end

  always_ff @(posedge clk) begin
    ingress_key      <= slot_key;
    command_tuple    <= slot_tuple;
    ingress_op       <= slot_op;
    ingress_priority <= slot_priority;
    ingress_action   <= slot_action;
  end

  // Slot decode
  assign own_tuple      = command_tuple == tuple_id;
  assign ingress_lookup = kind == SLOT_LOOKUP;
  assign ingress_check  = (kind == SLOT_CHECK) & own_tuple;
  assign ingress_write  = (kind == SLOT_WRITE) & own_tuple;
  assign ingress_clear  = kind == SLOT_CLEAR;

endmodule : te_ingress
