--- a/rtl/tuple_engine/te_registers.sv
+++ b/rtl/tuple_engine/te_registers.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// te_registers.sv : tuple mask and enable registers
+// te_registers.sv : tuple mask, enable and hash seed registers
 // ----------------------------------------------------------------------------
 module te_registers
   import mfc_pkg::*;
@@ -15,12 +15,16 @@
   output logic         grant,
   output logic [31:0]  read_data,
   output logic [255:0] mask,
-  output logic         enable
+  output logic         enable,
+  output logic [31:0]  seed
 );
 
   logic       write_grant;
   logic       mask_access;
   logic       enable_access;
+  logic       seed_access;
+  logic       seed_load;
+  logic       seed_clk;
   logic [2:0] mask_word;
 
   // Grant
@@ -31,6 +35,7 @@
   // Decode
   assign mask_access   = request_register[7:3] == REG_MASK0[7:3];
   assign enable_access = request_register == REG_ENABLE;
+  assign seed_access   = request_register == REG_SEED;
   assign mask_word     = request_register[2:0];
 
   // Mask words
@@ -68,12 +73,32 @@
     end
   end
 
+  // Hash seed
+  assign seed_load = ~reset_n | (write_grant & seed_access);
+
+  clock_gate u_seed_gate (
+    .clk       (clk),
+    .enable    (seed_load),
+    .scan_en   (scan_en),
+    .gated_clk (seed_clk)
+  );
+
+  always_ff @(posedge seed_clk) begin
+    if (!reset_n) begin
+      seed <= 32'd0;
+    end else begin
+      seed <= request_data;
+    end
+  end
+
   // Read value
   always_comb begin
     if (mask_access) begin
       read_data = mask[32*mask_word +: 32];
     end else if (enable_access) begin
       read_data = {31'd0, enable};
+    end else if (seed_access) begin
+      read_data = seed;
     end else begin
       read_data = 32'd0;
     end
--- a/rtl/tuple_engine/te_mask_hash.sv
+++ b/rtl/tuple_engine/te_mask_hash.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// te_mask_hash.sv : key mask, bucket hash and stage A registers
+// te_mask_hash.sv : key mask, seeded bucket hash and stage A registers
 // ----------------------------------------------------------------------------
 module te_mask_hash
   import mfc_hash_pkg::*;
@@ -14,6 +14,7 @@
   input  logic [255:0] ingress_key,
   input  logic [255:0] mask,
   input  logic         enable,
+  input  logic [31:0]  seed,
   output logic [255:0] masked_key,
   output logic [7:0]   bucket,
   output logic         hash_lookup,
@@ -39,10 +40,23 @@
     return result;
   endfunction
 
+  // Seed hash
+  function automatic logic [7:0] seed_hash(input logic [255:0] key, input logic [31:0] key_seed);
+    logic [255:0] gated;
+    logic [7:0]   result;
+    for (int group = 0; group < 32; group++) begin
+      gated[8*group +: 8] = key[8*group +: 8] & {8{key_seed[group]}};
+    end
+    for (int row = 0; row < 8; row++) begin
+      result[row] = ^(gated & SEED_ROWS[row]);
+    end
+    return result;
+  endfunction
+
   // Mask and hash
   // A clear slot carries its bucket in the low key bits, unmasked.
   assign masked_key = ingress_key & mask;
-  assign bucket     = ingress_clear ? ingress_key[7:0] : bucket_hash(masked_key);
+  assign bucket     = ingress_clear ? ingress_key[7:0] : bucket_hash(masked_key) ^ seed_hash(masked_key, seed);
 
   // Acting slots
   // A clear acts in every partition whatever the tuple enable, because the
--- a/rtl/tuple_engine/tuple_engine.sv
+++ b/rtl/tuple_engine/tuple_engine.sv
@@ -51,6 +51,7 @@
 
   logic [255:0] mask;
   logic         enable;
+  logic [31:0]  seed;
   logic [255:0] masked_key;
   logic [7:0]   bucket;
   logic         hash_lookup;
@@ -143,6 +144,7 @@
     .ingress_key    (ingress_key),
     .mask           (mask),
     .enable         (enable),
+    .seed           (seed),
     .masked_key     (masked_key),
     .bucket         (bucket),
     .hash_lookup    (hash_lookup),
@@ -235,7 +237,8 @@
     .grant            (grant),
     .read_data        (register_read_data),
     .mask             (mask),
-    .enable           (enable)
+    .enable           (enable),
+    .seed             (seed)
   );
 
   // Ring node
