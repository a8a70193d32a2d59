// ----------------------------------------------------------------------------
// ring_node.sv : register ring node with its clock-domain crossing
// ----------------------------------------------------------------------------
module ring_node #(
  parameter logic [3:0] NODE_CLASS = 4'h0
) (
  input  logic        ring_clk,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        crossing_ring_reset_n,
  input  logic        crossing_clk_reset_n,
  input  logic [3:0]  node_index,
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_op,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_op,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_register,
  output logic [31:0] request_data,
  input  logic        grant,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    NODE_FREE         = 2'd0,
    NODE_WAITING      = 2'd1,
    NODE_ACKNOWLEDGED = 2'd2
  } node_state_t;

  node_state_t node_state;
  logic        request_toggle;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        acknowledge_arrived;
  logic        holding_clk;
  logic        holding_write;
  logic [7:0]  holding_register;
  logic [31:0] holding_data;
  logic        read_clk;
  logic [31:0] read_register;
  logic        node_hit;
  logic        repeat_hit;
  logic        take;
  logic        complete;
  logic        request_sync;
  logic        request_seen;
  logic        request_edge;
  logic        acknowledge_toggle;
  logic        accept;
  logic        capture_clk;
  logic        read_value_clk;
  logic [31:0] read_value;

  // --------------------------------------------------------------------------
  // Ring domain (ring_clk)
  // --------------------------------------------------------------------------

  // Decode
  assign node_hit = ring_in_valid
                  & ~ring_in_op[1]
                  & (ring_in_addr[15:12] == NODE_CLASS)
                  & (ring_in_addr[11:8] == node_index);

  // Repeat pass
  // Class and index are matched by node_hit, so only the register offset is held for the compare.
  assign repeat_hit = node_hit
                    & (ring_in_op[0] == holding_write)
                    & (ring_in_addr[7:0] == holding_register)
                    & (~holding_write | (ring_in_data == holding_data));

  // Take and complete
  // Complete is gated by the reset itself, because the state clears one cycle after the reset arrives.
  assign take     = (node_state == NODE_FREE) & node_hit;
  assign complete = crossing_ring_reset_n & (node_state == NODE_ACKNOWLEDGED) & repeat_hit;

  // Acknowledge edge
  assign acknowledge_arrived = (node_state == NODE_WAITING) & (acknowledge_sync ^ acknowledge_seen);

  // Node state and request toggle
  always_ff @(posedge ring_clk) begin
    if (!crossing_ring_reset_n) begin
      node_state       <= NODE_FREE;
      request_toggle   <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      case (node_state)
        NODE_FREE: begin
          if (take) begin
            node_state     <= NODE_WAITING;
            request_toggle <= ~request_toggle;
          end
        end
        NODE_WAITING: begin
          if (acknowledge_arrived) begin
            node_state <= NODE_ACKNOWLEDGED;
          end
        end
        default: begin
          if (complete) begin
            node_state <= NODE_FREE;
          end
        end
      endcase
    end
  end

  // Holding register
  clock_gate u_holding_gate (
    .clk       (ring_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_write    <= ring_in_op[0];
    holding_register <= ring_in_addr[7:0];
    holding_data     <= ring_in_data;
  end

  // Read register
  clock_gate u_read_gate (
    .clk       (ring_clk),
    .enable    (acknowledge_arrived),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_register <= read_value;
  end

  // Ring pipeline register
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_op    <= {ring_in_op[1] | complete, ring_in_op[0]};
    ring_out_addr  <= ring_in_addr;
    ring_out_data  <= (complete & ~holding_write) ? read_register : ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  sync_cell u_request_sync (
    .clk      (clk),
    .clear    (~crossing_clk_reset_n),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  sync_cell u_acknowledge_sync (
    .clk      (ring_clk),
    .clear    (~crossing_ring_reset_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Functional clock domain (clk)
  // --------------------------------------------------------------------------

  assign request_edge = request_sync ^ request_seen;
  assign accept       = request & grant;

  // Request level and acknowledge toggle
  always_ff @(posedge clk) begin
    if (!crossing_clk_reset_n) begin
      request_seen       <= 1'b0;
      request            <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (request_edge) begin
        request <= 1'b1;
      end else if (grant) begin
        request <= 1'b0;
      end
      if (accept) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // Request capture
  // The holding register does not change from the request toggle until the acknowledge, so its bits need no synchronizer.
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (request_edge),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write    <= holding_write;
    request_register <= holding_register;
    request_data     <= holding_data;
  end

  // Read value
  clock_gate u_read_value_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (read_value_clk)
  );

  always_ff @(posedge read_value_clk) begin
    read_value <= read_data;
  end

endmodule : ring_node
