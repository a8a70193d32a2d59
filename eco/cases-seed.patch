--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -119,6 +119,15 @@
     raise ValueError("group 0 of the hash matrix is not invertible")
 
 
+def crowded_key(bucket, upper):
+    """Key with the given bits above 7 whose bucket under the full mask and seed zero is the given one."""
+    for low in range(256):
+        key = upper & ~0xFF | low
+        if mfc.bucket_of(key) == bucket:
+            return key
+    raise ValueError("group 0 of the hash matrix is not invertible")
+
+
 def random_key(rng):
     return rng.getrandbits(256)
 
@@ -418,12 +427,130 @@
     writer.save()
 
 
+def seed_case():
+    writer = CaseWriter("seed", "hash seed against crowded buckets")
+    rng = random.Random(16)
+    seed = 0x00000002
+
+    writer.case("keys of one bucket under the frozen hash")
+    writer.configure(3, ALL_ONES)
+    writer.barrier()
+    keys = [crowded_key(0xC4, rng.getrandbits(200) << 56 | variant << 8) for variant in (0x11, 0x22, 0x33, 0x44, 0x55, 0x66)]
+    if len({mfc.bucket_of(key) for key in keys}) != 1:
+        raise ValueError("the crowded keys do not share a bucket")
+    if len({mfc.bucket_of(key, seed) for key in keys}) != len(keys):
+        raise ValueError("the seed does not spread the crowded keys")
+    for number, key in enumerate(keys):
+        writer.command(mfc.OP_INSERT, 3, key, number, 0x300 + number)
+    writer.barrier()
+    for key in keys:
+        writer.lookup(key)
+    writer.barrier()
+
+    writer.case("a new seed after a clear walk spreads them")
+    writer.write(mfc.top_address(mfc.REG_CONTROL), 1)
+    writer.wait_ready()
+    writer.write(mfc.tuple_address(3, mfc.REG_SEED), seed)
+    writer.read(mfc.tuple_address(3, mfc.REG_SEED))
+    writer.barrier()
+    for number, key in enumerate(keys):
+        writer.command(mfc.OP_INSERT, 3, key, number, 0x310 + number)
+    writer.barrier()
+    for key in keys:
+        writer.lookup(key)
+        writer.lookup(key ^ 1 << 9)
+    writer.barrier()
+
+    writer.case("the seed of one tuple leaves the others alone")
+    writer.configure(5, ALL_ONES)
+    writer.barrier()
+    for number, key in enumerate(keys):
+        writer.command(mfc.OP_INSERT, 5, key, 100 + number, 0x350 + number)
+    writer.barrier()
+    for key in keys:
+        writer.lookup(key)
+    writer.barrier()
+
+    writer.case("deletes before a seed change, inserts after")
+    for key in keys:
+        writer.command(mfc.OP_DELETE, 3, key)
+        writer.command(mfc.OP_DELETE, 5, key)
+    writer.barrier()
+    writer.write(mfc.tuple_address(3, mfc.REG_SEED), rng.getrandbits(32) | 0x3)
+    writer.write(mfc.tuple_address(5, mfc.REG_SEED), 0x00000001)
+    writer.barrier()
+    for number, key in enumerate(keys):
+        writer.command(mfc.OP_INSERT, 3, key, number, 0x320 + number)
+        writer.command(mfc.OP_INSERT, 5, key, 100 + number, 0x360 + number)
+    writer.barrier()
+    for key in keys:
+        writer.lookup(key)
+    writer.barrier()
+
+    writer.case("a seed change without the walk strands the entries")
+    stranded = keys[0]
+    old_seed = writer.model.seeds[3]
+    new_seed = old_seed ^ 0x1
+    if mfc.bucket_of(stranded, old_seed) == mfc.bucket_of(stranded, new_seed):
+        raise ValueError("the stranded key keeps its bucket")
+    for key in keys:
+        writer.command(mfc.OP_DELETE, 5, key)
+    writer.barrier()
+    writer.write(mfc.tuple_address(3, mfc.REG_SEED), new_seed)
+    writer.barrier()
+    writer.lookup(stranded)
+    writer.barrier()
+    writer.command(mfc.OP_DELETE, 3, stranded)
+    writer.command(mfc.OP_INSERT, 3, stranded, 9, 0x3F0)
+    writer.barrier()
+    writer.lookup(stranded)
+    writer.barrier()
+    writer.write(mfc.tuple_address(3, mfc.REG_SEED), old_seed)
+    writer.barrier()
+    writer.lookup(stranded)
+    writer.barrier()
+
+    writer.case("seed zero is the frozen hash again")
+    writer.write(mfc.top_address(mfc.REG_CONTROL), 1)
+    writer.wait_ready()
+    writer.write(mfc.tuple_address(3, mfc.REG_SEED), 0)
+    writer.read(mfc.tuple_address(3, mfc.REG_SEED))
+    writer.barrier()
+    for number, key in enumerate(keys):
+        writer.command(mfc.OP_INSERT, 3, key, number, 0x330 + number)
+    writer.barrier()
+    for key in keys:
+        writer.lookup(key)
+    writer.barrier()
+
+    writer.case("keys that differ only in the seeded group keep apart")
+    for group in range(32):
+        spread_keys = [keys[0] & ~(0xFF << 8 * group) | value << 8 * group for value in range(256)]
+        if len({mfc.bucket_of(key, 1 << group) for key in spread_keys}) != 256:
+            raise ValueError(f"seed bit {group} puts keys that differ only in its group into shared buckets")
+    group = 5
+    writer.configure(6, ALL_ONES)
+    writer.write(mfc.tuple_address(6, mfc.REG_SEED), 1 << group)
+    writer.barrier()
+    spread_keys = [keys[0] & ~(0xFF << 8 * group) | value << 8 * group for value in range(256)]
+    for number, key in enumerate(spread_keys):
+        writer.command(mfc.OP_INSERT, 6, key, number & 0xF, 0x400 + number)
+    writer.barrier()
+    for key in spread_keys[::17]:
+        writer.lookup(key)
+    writer.barrier()
+    writer.write(mfc.top_address(mfc.REG_CONTROL), 1)
+    writer.wait_ready()
+    writer.save()
+
+
 def main():
     commands_case()
     priorities_case()
     ring_case()
     clear_case()
     masks_case()
+    seed_case()
     return 0
 
 
--- a/tests/cases/ring.hex
+++ b/tests/cases/ring.hex
@@ -231,7 +231,7 @@
 2 1006 8cb950a5 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1007 906b630c 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1008 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
-2 1009 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1009 6df8ccf6 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 100a 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 10ff 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 1 1008 fffffffe 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
@@ -245,7 +245,7 @@
 2 1106 58921843 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1107 d1d42a63 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1108 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
-2 1109 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1109 cc5aad8f 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 110a 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 11ff 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 1 1108 fffffffe 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
@@ -259,7 +259,7 @@
 2 1206 fcb627af 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1207 2285c6af 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1208 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
-2 1209 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1209 ad442d8b 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 120a 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 12ff 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 1 1208 fffffffe 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
@@ -273,7 +273,7 @@
 2 1306 5b331999 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1307 40d90a1e 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1308 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
-2 1309 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1309 759f1b43 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 130a 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 13ff 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 1 1308 fffffffe 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
@@ -287,7 +287,7 @@
 2 1406 8cce8914 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1407 3c464110 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1408 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
-2 1409 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1409 3c556a25 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 140a 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 14ff 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 1 1408 fffffffe 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
@@ -301,7 +301,7 @@
 2 1506 a10bc6cc 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1507 f4237526 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1508 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
-2 1509 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1509 63c2a48f 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 150a 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 15ff 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 1 1508 fffffffe 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
@@ -315,7 +315,7 @@
 2 1606 7f7eb689 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1607 ce5c4299 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1608 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
-2 1609 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1609 d690b21c 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 160a 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 16ff 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 1 1608 fffffffe 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
@@ -329,7 +329,7 @@
 2 1706 4053bcf1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1707 e2dd81ad 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 1708 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
-2 1709 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1709 cd9cb03a 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 170a 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 2 17ff 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
 1 1708 fffffffe 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases/seed.hex
+++ b/tests/cases/seed.hex
@@ -0,0 +1,464 @@
+// ----------------------------------------------------------------------------
+// seed.hex : hash seed against crowded buckets
+// ----------------------------------------------------------------------------
+// Generated by tests/cases/generate.py with model/mfc_model.py. Do not edit.
+// Record: kind a b c d e f key (hex)
+//   1 ring write  a address, b data, c 1 when a node takes it
+//   2 ring read   a address, b expected data, c 1 when a node answers
+//   3 command     a op, b tuple, c priority, d action, e expected status
+//   4 lookup      a tag, b expected hit, c expected action, d expected bitmap
+//   5 barrier     every earlier step completes before the next starts
+//   6 wait ready  STATUS.READY reads 1
+//   7 reset       rst_n pulse, configuration lost, wait for READY
+//   8 case        a case number
+//   f end
+// case 1: keys of one bucket under the frozen hash
+8 1 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1300 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1301 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1302 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1303 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1304 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1305 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1306 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1307 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1308 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+3 0 3 0 300 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 0 3 1 301 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+3 0 3 2 302 4 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+3 0 3 3 303 4 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+3 0 3 4 304 4 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+3 0 3 5 305 4 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+4 0 1 300 1 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+4 1 1 301 2 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+4 2 0 0 0 0 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+4 3 0 0 0 0 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+4 4 0 0 0 0 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+4 5 0 0 0 0 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+// case 2: a new seed after a clear walk spreads them
+8 2 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+6 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1309 2 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1309 2 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+3 0 3 0 310 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 0 3 1 311 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+3 0 3 2 312 0 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+3 0 3 3 313 0 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+3 0 3 4 314 0 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+3 0 3 5 315 0 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+4 6 1 310 10000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+4 7 0 0 0 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000013d4
+4 8 1 311 20000 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+4 9 0 0 0 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002088
+4 a 1 312 40000 0 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+4 b 0 0 0 0 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000312c
+4 c 1 313 80000 0 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+4 d 0 0 0 0 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004642
+4 e 1 314 100000 0 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+4 f 0 0 0 0 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000576e
+4 10 1 315 200000 0 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+4 11 0 0 0 0 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000064fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+// case 3: the seed of one tuple leaves the others alone
+8 3 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1500 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1501 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1502 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1503 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1504 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1505 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1506 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1507 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1508 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+3 0 5 64 350 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 0 5 65 351 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+3 0 5 66 352 4 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+3 0 5 67 353 4 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+3 0 5 68 354 4 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+3 0 5 69 355 4 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+4 12 1 350 10000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+4 13 1 351 20000 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+4 14 1 312 40000 0 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+4 15 1 313 80000 0 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+4 16 1 314 100000 0 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+4 17 1 315 200000 0 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+// case 4: deletes before a seed change, inserts after
+8 4 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+3 1 3 0 0 2 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 1 5 0 0 2 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 1 3 0 0 2 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+3 1 5 0 0 2 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+3 1 3 0 0 2 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+3 1 5 0 0 3 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+3 1 3 0 0 2 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+3 1 5 0 0 3 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+3 1 3 0 0 2 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+3 1 5 0 0 3 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+3 1 3 0 0 2 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+3 1 5 0 0 3 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1309 74f0147f 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1509 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+3 0 3 0 320 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 0 5 64 360 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 0 3 1 321 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+3 0 5 65 361 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+3 0 3 2 322 0 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+3 0 5 66 362 0 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+3 0 3 3 323 0 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+3 0 5 67 363 0 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+3 0 3 4 324 0 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+3 0 5 68 364 0 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+3 0 3 5 325 0 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+3 0 5 69 365 0 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+4 18 1 360 1 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+4 19 1 361 2 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+4 1a 1 362 4 0 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+4 1b 1 363 8 0 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+4 1c 1 364 10 0 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+4 1d 1 365 20 0 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+// case 5: a seed change without the walk strands the entries
+8 5 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+3 1 5 0 0 2 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 1 5 0 0 2 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+3 1 5 0 0 2 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+3 1 5 0 0 2 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+3 1 5 0 0 2 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+3 1 5 0 0 2 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1309 74f0147e 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+4 1e 0 0 0 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+3 1 3 0 0 3 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 0 3 9 3f0 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+4 1f 1 3f0 10000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1309 74f0147f 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+4 20 1 320 1 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+// case 6: seed zero is the frozen hash again
+8 6 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+6 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1309 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+2 1309 0 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+3 0 3 0 330 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 0 3 1 331 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+3 0 3 2 332 4 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+3 0 3 3 333 4 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+3 0 3 4 334 4 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+3 0 3 5 335 4 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+4 21 1 330 10000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+4 22 1 331 20000 0 0 3c424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee600000000002288
+4 23 0 0 0 0 0 55d09e04924d52bc614bedce030297c5e538f12d92a28f17d80000000000332c
+4 24 0 0 0 0 0 054f6341279a23bef7be506564f3a160712456de76aaadd6b800000000004442
+4 25 0 0 0 0 0 e405372ef440e5c51e9a508bb1f4c9da653868e6d9ca0bc36c0000000000556e
+4 26 0 0 0 0 0 760701ad82a1865506aadbf8319b25f81fcec1496e2769e927000000000066fe
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+// case 7: keys that differ only in the seeded group keep apart
+8 7 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1600 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1601 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1602 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1603 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1604 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1605 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1606 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1607 ffffffff 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1608 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1609 20 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+3 0 6 0 400 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+3 0 6 1 401 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000100000011d4
+3 0 6 2 402 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000200000011d4
+3 0 6 3 403 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000300000011d4
+3 0 6 4 404 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000400000011d4
+3 0 6 5 405 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000500000011d4
+3 0 6 6 406 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000600000011d4
+3 0 6 7 407 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000700000011d4
+3 0 6 8 408 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000800000011d4
+3 0 6 9 409 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000900000011d4
+3 0 6 a 40a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000a00000011d4
+3 0 6 b 40b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000b00000011d4
+3 0 6 c 40c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000c00000011d4
+3 0 6 d 40d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000d00000011d4
+3 0 6 e 40e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000e00000011d4
+3 0 6 f 40f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000f00000011d4
+3 0 6 0 410 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001000000011d4
+3 0 6 1 411 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001100000011d4
+3 0 6 2 412 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001200000011d4
+3 0 6 3 413 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001300000011d4
+3 0 6 4 414 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001400000011d4
+3 0 6 5 415 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001500000011d4
+3 0 6 6 416 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001600000011d4
+3 0 6 7 417 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001700000011d4
+3 0 6 8 418 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001800000011d4
+3 0 6 9 419 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001900000011d4
+3 0 6 a 41a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001a00000011d4
+3 0 6 b 41b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001b00000011d4
+3 0 6 c 41c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001c00000011d4
+3 0 6 d 41d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001d00000011d4
+3 0 6 e 41e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001e00000011d4
+3 0 6 f 41f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001f00000011d4
+3 0 6 0 420 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002000000011d4
+3 0 6 1 421 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002100000011d4
+3 0 6 2 422 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002200000011d4
+3 0 6 3 423 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002300000011d4
+3 0 6 4 424 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002400000011d4
+3 0 6 5 425 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002500000011d4
+3 0 6 6 426 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002600000011d4
+3 0 6 7 427 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002700000011d4
+3 0 6 8 428 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002800000011d4
+3 0 6 9 429 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002900000011d4
+3 0 6 a 42a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002a00000011d4
+3 0 6 b 42b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002b00000011d4
+3 0 6 c 42c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002c00000011d4
+3 0 6 d 42d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002d00000011d4
+3 0 6 e 42e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002e00000011d4
+3 0 6 f 42f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002f00000011d4
+3 0 6 0 430 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003000000011d4
+3 0 6 1 431 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003100000011d4
+3 0 6 2 432 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003200000011d4
+3 0 6 3 433 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003300000011d4
+3 0 6 4 434 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003400000011d4
+3 0 6 5 435 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003500000011d4
+3 0 6 6 436 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003600000011d4
+3 0 6 7 437 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003700000011d4
+3 0 6 8 438 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003800000011d4
+3 0 6 9 439 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003900000011d4
+3 0 6 a 43a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003a00000011d4
+3 0 6 b 43b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003b00000011d4
+3 0 6 c 43c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003c00000011d4
+3 0 6 d 43d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003d00000011d4
+3 0 6 e 43e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003e00000011d4
+3 0 6 f 43f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003f00000011d4
+3 0 6 0 440 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004000000011d4
+3 0 6 1 441 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004100000011d4
+3 0 6 2 442 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004200000011d4
+3 0 6 3 443 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004300000011d4
+3 0 6 4 444 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004400000011d4
+3 0 6 5 445 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004500000011d4
+3 0 6 6 446 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004600000011d4
+3 0 6 7 447 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004700000011d4
+3 0 6 8 448 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004800000011d4
+3 0 6 9 449 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004900000011d4
+3 0 6 a 44a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004a00000011d4
+3 0 6 b 44b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004b00000011d4
+3 0 6 c 44c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004c00000011d4
+3 0 6 d 44d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004d00000011d4
+3 0 6 e 44e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004e00000011d4
+3 0 6 f 44f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004f00000011d4
+3 0 6 0 450 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005000000011d4
+3 0 6 1 451 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005100000011d4
+3 0 6 2 452 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005200000011d4
+3 0 6 3 453 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005300000011d4
+3 0 6 4 454 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005400000011d4
+3 0 6 5 455 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005500000011d4
+3 0 6 6 456 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005600000011d4
+3 0 6 7 457 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005700000011d4
+3 0 6 8 458 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005800000011d4
+3 0 6 9 459 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005900000011d4
+3 0 6 a 45a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005a00000011d4
+3 0 6 b 45b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005b00000011d4
+3 0 6 c 45c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005c00000011d4
+3 0 6 d 45d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005d00000011d4
+3 0 6 e 45e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005e00000011d4
+3 0 6 f 45f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005f00000011d4
+3 0 6 0 460 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006000000011d4
+3 0 6 1 461 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006100000011d4
+3 0 6 2 462 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006200000011d4
+3 0 6 3 463 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006300000011d4
+3 0 6 4 464 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006400000011d4
+3 0 6 5 465 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006500000011d4
+3 0 6 6 466 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006600000011d4
+3 0 6 7 467 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006700000011d4
+3 0 6 8 468 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006800000011d4
+3 0 6 9 469 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006900000011d4
+3 0 6 a 46a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006a00000011d4
+3 0 6 b 46b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006b00000011d4
+3 0 6 c 46c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006c00000011d4
+3 0 6 d 46d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006d00000011d4
+3 0 6 e 46e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006e00000011d4
+3 0 6 f 46f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006f00000011d4
+3 0 6 0 470 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007000000011d4
+3 0 6 1 471 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007100000011d4
+3 0 6 2 472 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007200000011d4
+3 0 6 3 473 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007300000011d4
+3 0 6 4 474 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007400000011d4
+3 0 6 5 475 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007500000011d4
+3 0 6 6 476 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007600000011d4
+3 0 6 7 477 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007700000011d4
+3 0 6 8 478 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007800000011d4
+3 0 6 9 479 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007900000011d4
+3 0 6 a 47a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007a00000011d4
+3 0 6 b 47b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007b00000011d4
+3 0 6 c 47c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007c00000011d4
+3 0 6 d 47d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007d00000011d4
+3 0 6 e 47e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007e00000011d4
+3 0 6 f 47f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007f00000011d4
+3 0 6 0 480 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008000000011d4
+3 0 6 1 481 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008100000011d4
+3 0 6 2 482 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008200000011d4
+3 0 6 3 483 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008300000011d4
+3 0 6 4 484 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008400000011d4
+3 0 6 5 485 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008500000011d4
+3 0 6 6 486 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008600000011d4
+3 0 6 7 487 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008700000011d4
+3 0 6 8 488 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008800000011d4
+3 0 6 9 489 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008900000011d4
+3 0 6 a 48a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008a00000011d4
+3 0 6 b 48b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008b00000011d4
+3 0 6 c 48c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008c00000011d4
+3 0 6 d 48d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008d00000011d4
+3 0 6 e 48e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008e00000011d4
+3 0 6 f 48f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008f00000011d4
+3 0 6 0 490 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009000000011d4
+3 0 6 1 491 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009100000011d4
+3 0 6 2 492 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009200000011d4
+3 0 6 3 493 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009300000011d4
+3 0 6 4 494 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009400000011d4
+3 0 6 5 495 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009500000011d4
+3 0 6 6 496 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009600000011d4
+3 0 6 7 497 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009700000011d4
+3 0 6 8 498 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009800000011d4
+3 0 6 9 499 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009900000011d4
+3 0 6 a 49a 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009a00000011d4
+3 0 6 b 49b 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009b00000011d4
+3 0 6 c 49c 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009c00000011d4
+3 0 6 d 49d 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009d00000011d4
+3 0 6 e 49e 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009e00000011d4
+3 0 6 f 49f 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009f00000011d4
+3 0 6 0 4a0 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a000000011d4
+3 0 6 1 4a1 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a100000011d4
+3 0 6 2 4a2 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a200000011d4
+3 0 6 3 4a3 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a300000011d4
+3 0 6 4 4a4 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a400000011d4
+3 0 6 5 4a5 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a500000011d4
+3 0 6 6 4a6 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a600000011d4
+3 0 6 7 4a7 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a700000011d4
+3 0 6 8 4a8 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a800000011d4
+3 0 6 9 4a9 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00a900000011d4
+3 0 6 a 4aa 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00aa00000011d4
+3 0 6 b 4ab 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ab00000011d4
+3 0 6 c 4ac 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ac00000011d4
+3 0 6 d 4ad 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ad00000011d4
+3 0 6 e 4ae 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ae00000011d4
+3 0 6 f 4af 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00af00000011d4
+3 0 6 0 4b0 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b000000011d4
+3 0 6 1 4b1 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b100000011d4
+3 0 6 2 4b2 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b200000011d4
+3 0 6 3 4b3 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b300000011d4
+3 0 6 4 4b4 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b400000011d4
+3 0 6 5 4b5 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b500000011d4
+3 0 6 6 4b6 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b600000011d4
+3 0 6 7 4b7 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b700000011d4
+3 0 6 8 4b8 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b800000011d4
+3 0 6 9 4b9 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00b900000011d4
+3 0 6 a 4ba 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ba00000011d4
+3 0 6 b 4bb 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00bb00000011d4
+3 0 6 c 4bc 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00bc00000011d4
+3 0 6 d 4bd 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00bd00000011d4
+3 0 6 e 4be 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00be00000011d4
+3 0 6 f 4bf 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00bf00000011d4
+3 0 6 0 4c0 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c000000011d4
+3 0 6 1 4c1 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c100000011d4
+3 0 6 2 4c2 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c200000011d4
+3 0 6 3 4c3 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c300000011d4
+3 0 6 4 4c4 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c400000011d4
+3 0 6 5 4c5 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c500000011d4
+3 0 6 6 4c6 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c600000011d4
+3 0 6 7 4c7 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c700000011d4
+3 0 6 8 4c8 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c800000011d4
+3 0 6 9 4c9 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00c900000011d4
+3 0 6 a 4ca 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ca00000011d4
+3 0 6 b 4cb 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00cb00000011d4
+3 0 6 c 4cc 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00cc00000011d4
+3 0 6 d 4cd 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00cd00000011d4
+3 0 6 e 4ce 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ce00000011d4
+3 0 6 f 4cf 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00cf00000011d4
+3 0 6 0 4d0 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d000000011d4
+3 0 6 1 4d1 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d100000011d4
+3 0 6 2 4d2 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d200000011d4
+3 0 6 3 4d3 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d300000011d4
+3 0 6 4 4d4 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d400000011d4
+3 0 6 5 4d5 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d500000011d4
+3 0 6 6 4d6 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d600000011d4
+3 0 6 7 4d7 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d700000011d4
+3 0 6 8 4d8 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d800000011d4
+3 0 6 9 4d9 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00d900000011d4
+3 0 6 a 4da 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00da00000011d4
+3 0 6 b 4db 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00db00000011d4
+3 0 6 c 4dc 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00dc00000011d4
+3 0 6 d 4dd 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00dd00000011d4
+3 0 6 e 4de 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00de00000011d4
+3 0 6 f 4df 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00df00000011d4
+3 0 6 0 4e0 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e000000011d4
+3 0 6 1 4e1 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e100000011d4
+3 0 6 2 4e2 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e200000011d4
+3 0 6 3 4e3 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e300000011d4
+3 0 6 4 4e4 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e400000011d4
+3 0 6 5 4e5 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e500000011d4
+3 0 6 6 4e6 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e600000011d4
+3 0 6 7 4e7 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e700000011d4
+3 0 6 8 4e8 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e800000011d4
+3 0 6 9 4e9 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00e900000011d4
+3 0 6 a 4ea 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ea00000011d4
+3 0 6 b 4eb 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00eb00000011d4
+3 0 6 c 4ec 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ec00000011d4
+3 0 6 d 4ed 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ed00000011d4
+3 0 6 e 4ee 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ee00000011d4
+3 0 6 f 4ef 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ef00000011d4
+3 0 6 0 4f0 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f000000011d4
+3 0 6 1 4f1 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f100000011d4
+3 0 6 2 4f2 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f200000011d4
+3 0 6 3 4f3 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f300000011d4
+3 0 6 4 4f4 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f400000011d4
+3 0 6 5 4f5 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f500000011d4
+3 0 6 6 4f6 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f600000011d4
+3 0 6 7 4f7 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f700000011d4
+3 0 6 8 4f8 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f800000011d4
+3 0 6 9 4f9 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00f900000011d4
+3 0 6 a 4fa 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00fa00000011d4
+3 0 6 b 4fb 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00fb00000011d4
+3 0 6 c 4fc 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00fc00000011d4
+3 0 6 d 4fd 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00fd00000011d4
+3 0 6 e 4fe 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00fe00000011d4
+3 0 6 f 4ff 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ff00000011d4
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+4 27 1 330 10000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab000000000011d4
+4 28 1 411 20000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab001100000011d4
+4 29 1 422 4 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab002200000011d4
+4 2a 1 433 80000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab003300000011d4
+4 2b 1 444 10 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab004400000011d4
+4 2c 1 455 200000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab005500000011d4
+4 2d 1 466 40 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab006600000011d4
+4 2e 1 477 800000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab007700000011d4
+4 2f 1 488 100 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab008800000011d4
+4 30 1 499 2000000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab009900000011d4
+4 31 1 4aa 400 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00aa00000011d4
+4 32 1 4bb 8000000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00bb00000011d4
+4 33 1 4cc 1000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00cc00000011d4
+4 34 1 4dd 20000000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00dd00000011d4
+4 35 1 4ee 4000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ee00000011d4
+4 36 1 4ff 80000000 0 0 723a0562d56abd685a48f165d57b00c7f4781ef86f5c8cc1ab00ff00000011d4
+5 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+1 1 1 1 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+6 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
+f 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
