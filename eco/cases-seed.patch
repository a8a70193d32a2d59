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
 
@@ -418,12 +427,111 @@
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
@@ -0,0 +1,175 @@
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
+f 0 0 0 0 0 0 0000000000000000000000000000000000000000000000000000000000000000
