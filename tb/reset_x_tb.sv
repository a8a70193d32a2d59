// ----------------------------------------------------------------------------
// reset_x_tb.sv : outputs known after reset from an unknown start
// ----------------------------------------------------------------------------
`timescale 1ns/100fs

module reset_x_tb #(
  parameter int LEVEL = 0
);

  localparam real CLK_NS        = 0.941;
  localparam real RING_NS       = 4.0;
  localparam real RESET_NS      = 16.0;
  localparam real RING_RESET_NS = 48.0;
  localparam int  CHAINS        = (LEVEL == 0) ? 2 : 18;

  // Ports of both levels
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [2:0]   tuple_id;
  logic [2:0]   slot_kind;
  logic [255:0] slot_key;
  logic [2:0]   slot_tuple;
  logic         slot_op;
  logic [7:0]   slot_priority;
  logic [22:0]  slot_action;
  wire          lookup_hit;
  wire  [7:0]   lookup_priority;
  wire  [22:0]  lookup_action;
  wire  [2:0]   check_status;

  logic         key_valid;
  wire          key_ready;
  logic [255:0] key_data;
  logic [15:0]  key_tag;
  logic         cmd_valid;
  wire          cmd_ready;
  logic [1:0]   cmd_op;
  logic [255:0] cmd_key;
  logic [2:0]   cmd_tuple;
  logic [7:0]   cmd_priority;
  logic [22:0]  cmd_action;
  wire          status_valid;
  logic         status_ready;
  wire  [2:0]   status_code;
  wire          result_valid;
  logic         result_ready;
  wire  [15:0]  result_tag;
  wire          result_hit;
  wire  [22:0]  result_action;
  wire  [31:0]  result_dest;

  logic         ring_in_valid;
  logic [1:0]   ring_in_op;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [1:0]   ring_out_op;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;

  int           cycles;
  int           unknown;
  int           ready_cycle;
  int           first_unknown [string];

  // Device
  if (LEVEL == 0) begin : g_partition
    tuple_engine u_dut (.*);
  end else begin : g_top
    megaflow_cache u_dut (.*);
  end

  // Clocks
  // ring_clk is offset so that no reset edge meets a clock edge.
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  // Output check
  // Each output is named once, at its first unknown sample.
  task automatic expect_known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = cycles;
        $display("reset x: %s unknown at %0.3f ns, cycle %0d after release", name, $realtime, cycles);
      end
    end
  endtask

  task automatic check_outputs();
    if (LEVEL == 0) begin
      expect_known("lookup_hit", lookup_hit);
      expect_known("lookup_priority", lookup_priority);
      expect_known("lookup_action", lookup_action);
      expect_known("check_status", check_status);
    end else begin
      expect_known("key_ready", key_ready);
      expect_known("cmd_ready", cmd_ready);
      expect_known("status_valid", status_valid);
      expect_known("status_code", status_code);
      expect_known("result_valid", result_valid);
      expect_known("result_tag", result_tag);
      expect_known("result_hit", result_hit);
      expect_known("result_action", result_action);
      expect_known("result_dest", result_dest);
      if (key_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycles;
    end
    expect_known("ring_out_valid", ring_out_valid);
    expect_known("ring_out_op", ring_out_op);
    expect_known("ring_out_addr", ring_out_addr);
    expect_known("ring_out_data", ring_out_data);
  endtask

  // Reset and idle inputs
  initial begin
    int window;
    string level;

    if (!$value$plusargs("window=%d", window))
      window = 800;
    level = (LEVEL == 0) ? "tuple_engine" : "megaflow_cache";
    unknown     = 0;
    cycles      = 0;
    ready_cycle = -1;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    tuple_id      = '0;
    slot_kind     = '0;
    slot_key      = '0;
    slot_tuple    = '0;
    slot_op       = 1'b0;
    slot_priority = '0;
    slot_action   = '0;
    key_valid     = 1'b0;
    key_data      = '0;
    key_tag       = '0;
    cmd_valid     = 1'b0;
    cmd_op        = '0;
    cmd_key       = '0;
    cmd_tuple     = '0;
    cmd_priority  = '0;
    cmd_action    = '0;
    status_ready  = 1'b0;
    result_ready  = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_op    = '0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
    scan_in       = '0;

    // Minimum reset lengths, both asserted from the start
    #(RESET_NS) rst_n = 1'b1;
    #(RING_RESET_NS - RESET_NS) ring_rst_n = 1'b1;

    for (cycles = 0; cycles < window; cycles++) begin
      @(negedge clk);
      check_outputs();
    end

    if (LEVEL != 0 && ready_cycle < 0) begin
      $display("FAIL reset x %s: key_ready never rose in %0d cycles, so the clear walk is not covered",
               level, window);
    end else if (unknown > 0) begin
      $display("FAIL reset x %s: %0d outputs unknown in %0d samples of %0d cycles after release", level,
               first_unknown.num(), unknown, window);
    end else if (LEVEL != 0) begin
      $display("PASS reset x %s: every output known for %0d cycles, key_ready from cycle %0d", level, window,
               ready_cycle);
    end else begin
      $display("PASS reset x %s: every output known for %0d cycles", level, window);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100_000;
    $fatal(1, "reset x: watchdog");
  end

endmodule
