// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift a pattern through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int LEVEL = 0
);

  localparam int         CHAINS    = (LEVEL == 0) ? 2 : 18;
  localparam real        PERIOD_NS = 10.0;
  localparam logic [7:0] MOTIF     = 8'b0011_0101;

  logic              clk;
  logic              ring_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int                cycles;
  int                motif_bits;
  logic              samples [CHAINS][$];

  // Device
  // Functional inputs are left open, because no scan flop or clock gate reads
  // them while scan_en is high.
  if (LEVEL == 0) begin : g_partition
    tuple_engine u_dut (
      .clk        (clk),
      .ring_clk   (ring_clk),
      .rst_n      (1'b1),
      .ring_rst_n (1'b1),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : g_top
    megaflow_cache u_dut (
      .clk        (clk),
      .ring_clk   (ring_clk),
      .rst_n      (1'b1),
      .ring_rst_n (1'b1),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  // Pattern
  // The motif repeats for motif_bits bits, and then a single one among zeros
  // fixes the delay of each chain.
  function automatic logic stream_bit(int index);
    if (index < motif_bits)
      return MOTIF[7 - index % 8];
    return index == motif_bits;
  endfunction

  // Clocks
  // Both run at the shift rate, ring_clk 3 ns behind clk.
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3;
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Shift
  // Each chain is sampled and driven at the falling edge of its own clock,
  // so a bit driven in cycle k shows at scan_out in cycle k + n for n flops.
  task automatic shift(input int first_chain);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (first_chain == 0)
        @(negedge clk);
      else
        @(negedge ring_clk);
      for (int chain = first_chain; chain < CHAINS; chain += 2) begin
        samples[chain].push_back(scan_out[chain]);
        scan_in[chain] = stream_bit(cycle);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("motif_bits=%d", motif_bits))
      $fatal(1, "scan shift: +cycles and +motif_bits are needed");
    scan_en = 1'b1;
    scan_in = '0;
    fork
      shift(0);
      shift(1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("scan_out %0d ", chain);
      for (int index = 0; index < samples[chain].size(); index++)
        $write("%b", samples[chain][index]);
      $write("\n");
    end
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #((cycles + 10) * PERIOD_NS);
    $fatal(1, "scan shift: watchdog after %0d cycles", cycles);
  end

endmodule
