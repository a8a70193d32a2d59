--- a/model/mfc_model.py
+++ b/model/mfc_model.py
@@ -41,19 +41,34 @@
 HASH_PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "common" / "mfc_hash_pkg.sv"
 
 
-def load_hash_rows(path=HASH_PACKAGE):
+def load_hash_rows(name, path=HASH_PACKAGE):
     text = pathlib.Path(path).read_text()
-    rows = [int(value, 16) for value in re.findall(r"256'h([0-9a-fA-F_]+)", text)]
+    found = re.search(rf"\b{name}\s*\[8\]\s*=\s*'\{{(.*?)\}};", text, re.S)
+    if found is None:
+        raise ValueError(f"{path}: no matrix {name}")
+    rows = [int(value, 16) for value in re.findall(r"256'h([0-9a-fA-F_]+)", found.group(1))]
     if len(rows) != 8:
-        raise ValueError(f"{path}: expected 8 hash rows, found {len(rows)}")
+        raise ValueError(f"{path}: expected 8 rows of {name}, found {len(rows)}")
     return rows
 
 
-HASH_ROWS = load_hash_rows()
+HASH_ROWS = load_hash_rows("HASH_ROWS")
+SEED_ROWS = load_hash_rows("SEED_ROWS")
 
 
-def bucket_of(masked_key):
-    return sum((bin(masked_key & row).count("1") & 1) << i for i, row in enumerate(HASH_ROWS))
+def parity(value):
+    return bin(value).count("1") & 1
+
+
+def seed_spread(seed):
+    return sum(0xFF << 8 * group for group in range(32) if seed >> group & 1)
+
+
+def bucket_of(masked_key, seed=0):
+    gated = masked_key & seed_spread(seed)
+    plain = sum(parity(masked_key & row) << i for i, row in enumerate(HASH_ROWS))
+    seeded = sum(parity(gated & row) << i for i, row in enumerate(SEED_ROWS))
+    return plain ^ seeded
 
 
 def tuple_address(tuple_index, offset):
@@ -88,6 +103,7 @@
     def reset(self):
         self.masks = [0] * TUPLES
         self.enables = [0] * TUPLES
+        self.seeds = [0] * TUPLES
         self.dests = [0] * DEST_LISTS
         self.clear()
 
@@ -114,6 +130,8 @@
                 self.masks[node] = self.masks[node] & ~(0xFFFFFFFF << shift) | data << shift
             elif offset == REG_ENABLE:
                 self.enables[node] = data & 1
+            elif offset == REG_SEED:
+                self.seeds[node] = data
             return True
         return False
 
@@ -133,6 +151,8 @@
                 return self.masks[node] >> 32 * offset & 0xFFFFFFFF
             if offset == REG_ENABLE:
                 return self.enables[node]
+            if offset == REG_SEED:
+                return self.seeds[node]
             return 0
         return None
 
@@ -144,7 +164,7 @@
         if tuple_index >= TUPLES or not self.enables[tuple_index]:
             return STATUS_TUPLE_DISABLED
         masked = key & self.masks[tuple_index]
-        ways = self.tables[tuple_index][bucket_of(masked)]
+        ways = self.tables[tuple_index][bucket_of(masked, self.seeds[tuple_index])]
         hit = [way.valid and way.key == masked for way in ways]
         if op == OP_INSERT:
             for index in (0, 1):
@@ -178,7 +198,7 @@
             if not self.enables[tuple_index]:
                 continue
             masked = key & self.masks[tuple_index]
-            for way in self.tables[tuple_index][bucket_of(masked)]:
+            for way in self.tables[tuple_index][bucket_of(masked, self.seeds[tuple_index])]:
                 if way.valid and way.key == masked:
                     if best is None or way.priority > best.priority:
                         best = way
