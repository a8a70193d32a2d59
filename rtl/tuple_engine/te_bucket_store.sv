// ----------------------------------------------------------------------------
// te_bucket_store.sv : key and action macros with read registers
// ----------------------------------------------------------------------------
module te_bucket_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         hash_read,
  input  logic         hash_write,
  input  logic         hash_clear,
  input  logic [7:0]   hash_bucket,
  input  logic [7:0]   kept_bucket,
  input  logic [255:0] kept_key,
  input  logic [63:0]  kept_word,
  input  logic [1:0]   key_write,
  input  logic         action_write,
  output logic [255:0] read_way0_key,
  output logic [255:0] read_way1_key,
  output logic [63:0]  read_action_word
);

  logic [7:0]   address;
  logic [1:0]   key_enable;
  logic         action_enable;
  logic         action_store;
  logic [63:0]  action_data;
  logic [127:0] way0_low_data;
  logic [127:0] way0_high_data;
  logic [127:0] way1_low_data;
  logic [127:0] way1_high_data;
  logic [63:0]  action_read_data;
  logic         access_read;
  logic         way0_low_clk;
  logic         way0_high_clk;
  logic         way1_low_clk;
  logic         way1_high_clk;
  logic         action_macro_clk;
  logic         way0_clk;
  logic         way1_clk;
  logic         action_clk;

  // Macro controls
  // A write slot takes the bucket and data kept from its check, every other slot its own stage A bucket.
  assign address       = hash_write ? kept_bucket : hash_bucket;
  assign key_enable[0] = hash_read | (hash_write & key_write[0]);
  assign key_enable[1] = hash_read | (hash_write & key_write[1]);
  assign action_enable = hash_read | hash_clear | (hash_write & action_write);
  assign action_store  = hash_write | hash_clear;
  assign action_data   = hash_clear ? 64'd0 : kept_word;

  // Macro clock gates
  // A macro's clock pin draws power on every edge, enabled or not, so each
  // macro is clocked only with its enable. The gates are open in reset.
  clock_gate u_way0_low_gate (
    .clk       (clk),
    .enable    (~reset_n | key_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (way0_low_clk)
  );

  clock_gate u_way0_high_gate (
    .clk       (clk),
    .enable    (~reset_n | key_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (way0_high_clk)
  );

  clock_gate u_way1_low_gate (
    .clk       (clk),
    .enable    (~reset_n | key_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (way1_low_clk)
  );

  clock_gate u_way1_high_gate (
    .clk       (clk),
    .enable    (~reset_n | key_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (way1_high_clk)
  );

  clock_gate u_action_macro_gate (
    .clk       (clk),
    .enable    (~reset_n | action_enable),
    .scan_en   (scan_en),
    .gated_clk (action_macro_clk)
  );

  // Way 0 keys
  sram_256x128 u_way0_low (
    .clk        (way0_low_clk),
    .enable     (key_enable[0]),
    .write      (hash_write),
    .address    (address),
    .write_data (kept_key[127:0]),
    .read_data  (way0_low_data)
  );

  sram_256x128 u_way0_high (
    .clk        (way0_high_clk),
    .enable     (key_enable[0]),
    .write      (hash_write),
    .address    (address),
    .write_data (kept_key[255:128]),
    .read_data  (way0_high_data)
  );

  // Way 1 keys
  sram_256x128 u_way1_low (
    .clk        (way1_low_clk),
    .enable     (key_enable[1]),
    .write      (hash_write),
    .address    (address),
    .write_data (kept_key[127:0]),
    .read_data  (way1_low_data)
  );

  sram_256x128 u_way1_high (
    .clk        (way1_high_clk),
    .enable     (key_enable[1]),
    .write      (hash_write),
    .address    (address),
    .write_data (kept_key[255:128]),
    .read_data  (way1_high_data)
  );

  // Action words
  sram_256x64 u_action (
    .clk        (action_macro_clk),
    .enable     (action_enable),
    .write      (action_store),
    .address    (address),
    .write_data (action_data),
    .read_data  (action_read_data)
  );

  // Read flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_read <= 1'b0;
    end else begin
      access_read <= hash_read;
    end
  end

  // Read registers
  // Loaded only after a read, because an idle macro's output is not defined.
  clock_gate u_way0_gate (
    .clk       (clk),
    .enable    (access_read),
    .scan_en   (scan_en),
    .gated_clk (way0_clk)
  );

  clock_gate u_way1_gate (
    .clk       (clk),
    .enable    (access_read),
    .scan_en   (scan_en),
    .gated_clk (way1_clk)
  );

  clock_gate u_action_gate (
    .clk       (clk),
    .enable    (access_read),
    .scan_en   (scan_en),
    .gated_clk (action_clk)
  );

  always_ff @(posedge way0_clk) begin
    read_way0_key <= {way0_high_data, way0_low_data};
  end

  always_ff @(posedge way1_clk) begin
    read_way1_key <= {way1_high_data, way1_low_data};
  end

  always_ff @(posedge action_clk) begin
    read_action_word <= action_read_data;
  end

endmodule : te_bucket_store
