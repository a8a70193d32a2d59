run,level,stage,wns_ps,tns_ps,hold_ps,overflow_pct,drc,cell_area_um2,cells,slvt_pct,date,commit,record,change
te-place-01,tuple_engine,place,107.6,0.0,6.3,,,1289.3,6041,6.8,2026-12-23,cb2bd96,te-place.rst,first placement of the partition RTL
te-place-02,tuple_engine,place,27.5,0.0,5.1,,,1283.3,6169,7.1,2026-12-23,cb2bd96,te-place.rst,estimates from extraction rules; setup repair; RTL update
te-place-03,tuple_engine,place,196.0,0.0,9.4,5,,1285.4,6162,3.8,2026-12-23,cb2bd96,te-place.rst,RTL update; trial global route passes
top-place-01,megaflow_cache,place,-742.8,-74149.4,11.2,,,4079.7,26614,15.4,2026-12-23,cb2bd96,top-place-west-column.rst,only port registers held in the west column
top-place-02,megaflow_cache,place,-706.0,-37134.9,7.3,,,3996.5,24864,15.1,2026-12-23,cb2bd96,top-place-west-column.rst,all top logic held in the west column
top-place-03,megaflow_cache,place,-2207.9,-50461.8,21.9,,,3566.6,22139,7.4,2026-12-23,cb2bd96,top-place-repair-groups.rst,setup repair added; repeaters pulled into the column
top-place-04,megaflow_cache,place,-238.1,-27026.9,22.3,,,3566.6,22139,7.4,2026-12-23,cb2bd96,top-place-repair-groups.rst,added cells taken out of the column group
top-place-05,megaflow_cache,place,-350.3,-23729.4,22.6,18,,3603.1,22889,14.2,2026-12-23,37c80e3,top-place-congestion.rst,area price 10; RTL update; trial route fails
top-place-06,megaflow_cache,place,-373.7,-24294.8,26.8,17,,3606.9,22669,16.9,2026-12-23,37c80e3,top-place-congestion.rst,west column sized at 25%
top-place-07,megaflow_cache,place,-191.8,-6898.8,12.8,11,,3889.8,20697,28.4,2026-12-23,37c80e3,top-place-congestion.rst,south and north strips 20 um
top-place-08,megaflow_cache,place,-397.5,-38913.3,19.2,11,,3408.7,21216,17.0,2026-12-23,37c80e3,top-place-congestion.rst,north pins over the west column
top-place-09,megaflow_cache,place,-140.6,-6408.5,28.4,20,,4736.2,26036,30.8,2026-12-23,37c80e3,top-place-congestion.rst,routability-driven placement (taken back)
top-place-10,megaflow_cache,place,-169.1,-12124.8,17.0,9,,3431.9,20279,19.6,2026-12-23,37c80e3,top-place-congestion.rst,west channel 10.8 um
top-place-11,megaflow_cache,place,-265.2,-77228.1,26.0,4,,3571.0,23388,10.6,2026-12-23,37c80e3,top-place-congestion.rst,scan swap keeps the flops in the column group
top-place-12,megaflow_cache,place,-128.4,-5027.3,26.4,5,,3670.9,23418,34.3,2026-12-23,37c80e3,top-place-repair-passes.rst,second setup repair pass
top-place-13,megaflow_cache,place,-368.1,-18014.1,-1.0,,,3591.6,21709,27.8,2026-12-23,37c80e3,top-place-repair-passes.rst,west channel 10 um; seed 1
top-place-13s2,megaflow_cache,place,-372.7,-29909.0,25.1,,,,22984,40.6,2026-12-23,37c80e3,top-place-repair-passes.rst,as 13 with seed 2
top-place-13s3,megaflow_cache,place,-160.2,-7737.7,21.0,,,,19490,14.3,2026-12-23,37c80e3,top-place-repair-passes.rst,as 13 with seed 3
top-place-14,megaflow_cache,place,-157.6,-25222.8,23.2,5,,3489.8,21546,16.7,2026-12-23,9524949,top-place-repair-passes.rst,repair without threshold swaps; seed 1
top-place-14s2,megaflow_cache,place,-308.3,-38076.8,23.9,5,,3524.6,22093,16.1,2026-12-23,9524949,top-place-repair-passes.rst,as 14 with seed 2
top-place-14s3,megaflow_cache,place,-214.8,-8753.1,18.3,5,,3428.0,20332,5.5,2026-12-23,9524949,top-place-repair-passes.rst,as 14 with seed 3
te-place-04,tuple_engine,place,169.0,0.0,5.2,5,,1285.2,6191,7.6,2026-12-23,9524949,te-place.rst,clean rebuild from the committed RTL and constraints
top-place-15,megaflow_cache,place,-274.7,-46876.7,24.9,5,,3283.3,19606,5.0,2026-12-23,9524949,top-place-repair-passes.rst,clean rebuild from the committed RTL and constraints
te-cts-01,tuple_engine,cts,193.8,0.0,-24.2,,,1450.3,8039,,2026-12-23,5674f71,te-backend.rst,macro branch from the root buffer; hold repair stopped at its buffer limit
te-route-01,tuple_engine,final,91.0,0.0,10.1,5.1,0,1464.1,8198,4.1,2026-12-23,5674f71,te-backend.rst,macro branch from the clk port with five delay buffers; repair on extracted wires
te-route-02,tuple_engine,final,181.0,0.0,10.5,5.8,0,1556.5,8807,4.3,2026-12-23,5674f71,te-backend.rst,150 ps setup margin for the hash stage
te-route-03,tuple_engine,final,170.9,0.0,10.8,,0,1530.2,8774,1.7,2026-12-23,5674f71,te-backend.rst,leaf clusters of 40 um at most
te-route-04,tuple_engine,final,176.5,0.0,10.1,5.5,0,1442.6,7688,2.3,2026-12-23,5674f71,te-backend.rst,hold repair pads only ends that miss the margin
top-cts-01,megaflow_cache,cts,-117.4,-3656.9,-2.8,,,4112.5,23583,4.0,2026-12-23,5674f71,top-backend.rst,first top tree on the routed partition's views; hold repair stopped at its buffer limit
top-groute-01,megaflow_cache,groute,-393.5,-72353.6,-15.8,5.6,,4112.5,23583,4.0,2026-12-23,5674f71,top-backend.rst,global route overflows on 10272 gcell edges at the west channel
top-cts-02,megaflow_cache,cts,-135.6,-3461.3,-8.7,5.6,,4055.8,22630,8.6,2026-12-23,5674f71,top-backend.rst,own trunks to the partition pins; global route overflows on 4329 gcell edges
top-place-16,megaflow_cache,place,-242.9,-20348.3,8.6,,,4159.4,22132,6.0,2026-12-24,4e4fc6e,top-place-16.rst,planned BUFx12f repeaters at the partition pitch; nets between them left to repair
top-place-17,megaflow_cache,place,-36.2,-181.8,24.9,2,,3539.7,17393,7.1,2026-12-24,4e4fc6e,top-place-16.rst,nets between repeaters held; result_ready chain; every chain net on M6 and M7; trial route fails
top-place-18,megaflow_cache,place,-38.7,-291.3,23.3,3,,3563.2,17517,6.8,2026-12-24,4e4fc6e,top-place-16.rst,repeaters spread over their bands and kept 3 um from pin edges; trial route fails
top-route-trial-18,megaflow_cache,route-trial,-135.2,-7853.8,20.2,,0,,,,2026-12-24,4e4fc6e,top-place-16.rst,scratch detailed route of 18 with free layers; with the chains on M6 and M7 the router rests at 106475
top-place-19,megaflow_cache,place,-14.9,-57.4,24.9,3,,3570.7,17555,7.1,2026-12-24,4e4fc6e,top-place-16.rst,result bus alone on M6 and M7 with its chains from the column's edge; scan chain ends timed in func mode
top-place-20,megaflow_cache,place,-13.3,-40.0,24.3,3,,3584.8,17813,9.0,2026-12-24,4e4fc6e,top-place-16.rst,SLVT repeaters on the result bus
top-route-trial-20,megaflow_cache,route-trial,-52.5,-673.6,,,0,,,,2026-12-24,4e4fc6e,top-place-16.rst,scratch detailed route and extraction of 20 without timing repair
te-place-05,tuple_engine,place,169.0,0.0,5.2,5,,1285.2,6191,7.6,2026-12-24,4e4fc6e,top-place-16.rst,rebuild with the changed layout hooks; placed DEF unchanged
top-cts-03,megaflow_cache,cts,-130.0,-3379.5,-0.4,,,3949.2,19314,10.6,2026-12-24,d668bfe,top-route-01.rst,top chains stitched again leaf by leaf on the built tree; HB2 to HB4 delay cells for hold
top-groute-02,megaflow_cache,groute,-169.5,-6484.6,-14.6,5.6,,3949.2,19314,10.6,2026-12-24,d668bfe,top-route-01.rst,electrical repair on global routes buffers 9079 nets into or over the partitions; overflow on 1929 gcell edges
top-groute-03,megaflow_cache,groute,-137.9,-3822.8,2.2,3.6,,3993.1,19650,11.7,2026-12-24,d668bfe,top-route-01.rst,no electrical repair on global routes at the top; no overflow
top-route-01,megaflow_cache,final,-115.4,-3158.7,10.1,3.6,0,4207.6,22001,11.5,2026-12-24,d668bfe,top-route-01.rst,first routed top; 97 pins over the slew limit on held trunk nets; GDS merged
te-route-05,tuple_engine,final,53.9,0.0,10.1,,0,,7700,,2026-12-24,f8afc4d,te-backend.rst,crossing budgets split 700/241 ps; ports left out of the hash stage's margin
top-route-02,megaflow_cache,groute,-145.0,,,,14246,,,,2026-12-24,f8afc4d,top-route-11.rst,held slot and result nets bound to M4-M7 (not committed)
top-route-03,megaflow_cache,groute,-146.8,,9.6,,6748,,,,2026-12-24,f8afc4d,top-route-11.rst,M6 straps; abstract open only at each pin (not committed)
top-route-04,megaflow_cache,final,-116.5,-16101.1,10.1,,0,4138.3,22271,10.7,2026-12-24,c55fd64,top-route-11.rst,abstract with the partition's own wires in a 1 um strip; database kept the placed abstract
top-route-07,megaflow_cache,groute,-50.7,,,,,,,,2026-12-24,1956187,top-route-11.rst,routed views from the floorplan; setup repair on global routes inserted 11011 buffers and overflowed
top-route-09,megaflow_cache,groute,-84.7,,,,,,19829,,2026-12-24,0b9ab94,top-route-11.rst,the same repair with -few_cells and without its finish overflowed again
top-route-10,megaflow_cache,final,-134.2,-9962.0,10.0,,0,4112.3,22766,5.1,2026-12-24,c86171b,top-route-11.rst,no setup repair on global routes; held nets over 300 ps routed again on M4-M7
top-route-11,megaflow_cache,final,-69.8,-5332.3,9.7,,0,4092.9,22581,5.0,2026-12-24,55266b5,top-route-11.rst,scan restitch stops at a net shared with functional loads
te-route-06,tuple_engine,final,29.4,0.0,,,0,,7597,,2026-12-24,3a8203d,te-backend.rst,outline frozen one site wider (145.206 um core) so the channels come out equal; SIGNOFF PASS
top-route-12,megaflow_cache,route,-136.4,-9482.6,10.1,,7171,,,,2026-12-24,332a852,top-route-11.rst,on the frozen partition; reroute of 95 held nets left 7171 router markers
top-route-13,megaflow_cache,final,-136.4,-9472.4,10.1,,0,4063.8,21817,5.3,2026-12-24,2bc6c0b,top-route-11.rst,on the frozen partition; the held-net reroute left violations and was taken back
top-route-14,megaflow_cache,final,-46.2,-3139.9,7.2,,0,4754.1,25370,5.8,2026-12-24,d65416a,README.md,trunks split per pitch from a slew estimate; old result interface; flat timing SS -57.3 on the slot bus (weak buffers before the first column)
top-route-15,megaflow_cache,final,6.3,0.0,9.0,,0,5049.3,26400,5.0,2026-12-24,d65416a,README.md,result port stage at the east edge; slot bus from the column's edge; sign-off LVS 3 shorts between top trunk nets
top-route-16,megaflow_cache,final,1.7,0.0,10.7,,0,,,,2026-12-24,d65416a,README.md,top-route-15 with M7 straps on each partition's middle and M8/M9 at 10.8 um; not judged by sign-off
te-route-07,tuple_engine,final,29.4,0.0,10.0,,0,1428.1,7700,1.2,2026-12-24,8b4778e,top-route-17.rst,present flow scripts; same layout over four rebuilds from the clock tree; SIGNOFF PASS (28 checks)
top-route-17,megaflow_cache,final,26.2,0.0,11.7,,0,5083.7,26910,2.5,2026-12-24,c3aa47e,top-route-17.rst,open pin shapes as pin geometry; LVS and routing rules clean; port skew 48 to 60 ps on the stage
top-route-18,megaflow_cache,final,20.8,0.0,15.6,,0,5100.0,26960,23.4,2026-12-24,8013ccc,top-route-17.rst,SLVT bus repeaters; routed slew margin strung up buffers; flat setup -3.3 ps
top-route-19,megaflow_cache,final,26.1,0.0,10.8,,0,5070.7,26628,23.2,2026-12-24,8b4778e,top-route-17.rst,stage aimed 30 ps early; top pads its side of the crossings; fix stage; sign-off: hold -1.2 ps at FF open
eco-partition,tuple_engine_eco,final,9.3,0.0,8.4,,0,1614.9,9444,10.6,2026-12-24,b9314e5,eco-partition.rst,late change on te-route-07; routed again whole; SIGNOFF PASS (29 checks)
eco-assembly,megaflow_cache_eco,final,,,,,0,,,,2026-12-24,ab5c3e6,eco-assembly.rst,top-route-19 on the changed partition's views; no cell added
top-fix-fx1,megaflow_cache,fix,,,,,0,,,,2026-12-24,f610123,top-fix.rst,fix stage trial on top-route-19: series buffers out; budget extras 85/45/55; flat setup -3.3 ps (status_code)
top-fix-fx3,megaflow_cache,fix,,,,,0,,,,2026-12-24,f610123,top-fix.rst,extras from the partition's part by its mean; flat: partition part into u_tuple6 243.0 of 241 ps
top-fix-fx5,megaflow_cache,final,25.3,0.0,10.7,,0,5075.5,26660,23.2,2026-12-24,f610123,top-fix.rst,buffers beside slot pins over 140 ps; flat timing passes; sign-off slack hold +0.5 ps
top-fix-fx6,megaflow_cache,fix,,,,,0,,,,2026-12-24,168b084,top-fix.rst,12 ps more hold behind result_ready; flat setup -18.1 ps; taken back
release-te,tuple_engine,final,29.4,0.0,10.0,,0,1428.1,7700,1.2,2026-12-25,bce7f14,release-1.0.rst,clean checkout; same files as te-route-07 from synthesis on; SIGNOFF PASS under the release bars (29 checks)
release-top,megaflow_cache,final,25.3,0.0,10.7,,0,5075.5,26660,23.2,2026-12-25,bce7f14,release-1.0.rst,route as top-route-19 and fix as trial fx5 file for file; SIGNOFF PASS under the release bars (30 checks); flat timing passes
release-eco-te,tuple_engine_eco,final,9.3,0.0,8.4,,0,1614.3,9444,10.6,2026-12-25,bce7f14,release-1.0.rst,late change on the release partition; SIGNOFF PASS under the release bars (30 checks)
release-eco-top,megaflow_cache_eco,final,12.2,0.0,7.5,,0,5075.5,26660,23.2,2026-12-25,bce7f14,release-1.0.rst,release top on the changed views; 84 nets routed again; SIGNOFF FAIL: hold -0.36 ps at FF on result_ready
eco-top-hold,megaflow_cache_eco,final,,,,,0,,26661,,2026-12-25,0372e65,release-1.0.rst,one BUFx2 ahead of result_data[0]; sign-off slack and electrical pass (hold +8.2 ps); whole sign-off not run
release2-te,tuple_engine,final,29.4,0.0,10.0,,0,1428.1,7700,1.2,2026-12-25,4a2e01c,release-1.0.rst,second release run; same files as release-te; SIGNOFF PASS under the release bars (29 checks)
release2-top,megaflow_cache,final,25.3,0.0,10.7,,0,5075.5,26660,23.2,2026-12-25,4a2e01c,release-1.0.rst,same files as release-top; SIGNOFF PASS under the release bars (30 checks); flat timing passes
release2-eco-te,tuple_engine_eco,final,9.3,0.0,8.4,,0,1614.3,9444,10.6,2026-12-25,4a2e01c,release-1.0.rst,same files as release-eco-te; SIGNOFF PASS under the release bars (30 checks)
release2-eco-top,megaflow_cache_eco,final,7.9,0.0,7.5,,0,5075.5,26661,23.2,2026-12-25,4a2e01c,release-1.0.rst,one BUFx2 ahead of result_data[0]; sign-off hold +8.2 ps; SIGNOFF FAIL on the frozen netlist check only (30 checks pass)
release2-eco-top-signoff,megaflow_cache_eco,signoff,16.3,0.0,8.2,,0,5076.6,26661,23.2,2026-12-25,fc493e4,release-1.0.rst,whole sign-off of release2-eco-top's databases under the configuration of fc493e4 (frozen except for the hold buffer); SIGNOFF PASS under the release bars (31 checks)
release3-te,tuple_engine,final,29.4,0.0,10.0,,0,1428.1,7700,1.2,2026-12-25,fc493e4,release-1.0.rst,release 1.0 until the incremental route of the late change; same files as release-te; SIGNOFF PASS under the release bars (29 checks)
release3-top,megaflow_cache,final,25.3,0.0,10.7,,0,5075.5,26660,23.2,2026-12-25,fc493e4,release-1.0.rst,release 1.0 until the incremental route of the late change; same files as release-top; SIGNOFF PASS under the release bars (30 checks); flat timing passes
release3-eco-te,tuple_engine_eco,final,9.3,0.0,8.4,,0,1614.3,9444,10.6,2026-12-25,fc493e4,release-1.0.rst,release 1.0 until the incremental route of the late change; same files as release-eco-te; SIGNOFF PASS under the release bars (30 checks)
release3-eco-top,megaflow_cache_eco,final,7.9,0.0,7.5,,0,5075.5,26661,23.2,2026-12-25,fc493e4,release-1.0.rst,release 1.0 until the incremental route of the late change; same files as release2-eco-top; SIGNOFF PASS under the release bars (31 checks; sign-off setup +16.3 ps and hold +8.2 ps); flat timing passes
eco-trial-incremental,tuple_engine_eco,route,,,,,10479,,,,2026-12-25,54c9dbc,eco-partition.rst,route trial: only the nets of the change routed again; not timed
eco-trial-mouth,tuple_engine_eco,route,,,,,137,,,,2026-12-25,54c9dbc,eco-partition.rst,route trial: 2175 frozen nets at the channel mouth routed again too; not timed
eco-trial-mouth_cut,tuple_engine_eco,route,-67.9,,-11.5,,0,,1992,,2026-12-25,54c9dbc,eco-partition.rst,route trial: channel mouth and capacity cut over u_way1_low; routes clean but hash nets detour (hash stage -67.9 ps after repair)
eco-trial-wide_cut,tuple_engine_eco,route,11.6,,10.2,,0,,1940,,2026-12-25,54c9dbc,eco-partition.rst,route trial: 4582 frozen nets from 25 to 120 um routed again and capacity cut; hash stage +15.7 ps after repair
eco-trial-band,tuple_engine_eco,route,,,,,1586,,,,2026-12-25,54c9dbc,eco-partition.rst,route trial: whole band and channel mouth without the capacity cut; not timed
eco-te-07,tuple_engine_eco,final,17.5,0.0,10.1,,0,1613.5,9419,10.8,2026-12-25,54c9dbc,eco-partition.rst,incremental route: band and channel mouth routed again (4882 frozen nets) with capacity cut over u_way1_low; hash stage +29.3 ps; SIGNOFF PASS (29 checks; lock not compared; setup +22.2 ps hold +8.0 ps)
eco-top-07,megaflow_cache_eco,final,5.8,0.0,2.0,,0,5075.5,26661,23.2,2026-12-25,54c9dbc,eco-assembly.rst,release top on eco-te-07's views; 68 marker nets routed again and 1 hold buffer; SIGNOFF PASS (30 checks; lock not compared; setup +26.4 ps hold +1.6 ps); flat timing passes
release4-te,tuple_engine,final,29.4,0.0,10.0,,0,1428.1,7700,1.2,2026-12-25,628af82,release-1.0.rst,release 1.0; same files as release-te; SIGNOFF PASS under the release bars (29 checks)
release4-top,megaflow_cache,final,25.3,0.0,10.7,,0,5075.5,26660,23.2,2026-12-25,628af82,release-1.0.rst,release 1.0; same files as release-top; SIGNOFF PASS under the release bars (30 checks); floorplan check and flat timing pass
release4-eco-te,tuple_engine_eco,final,17.5,0.0,10.1,,0,1613.5,9419,10.8,2026-12-25,628af82,release-1.0.rst,release 1.0; late change routed incrementally; same files as eco-te-07; SIGNOFF PASS under the release bars (30 checks)
release4-eco-top,megaflow_cache_eco,final,5.8,0.0,2.0,,0,5075.5,26661,23.2,2026-12-25,628af82,release-1.0.rst,release 1.0; same files as eco-top-07; SIGNOFF PASS under the release bars (31 checks; sign-off setup +26.4 ps and hold +1.6 ps); flat timing passes
te-p1,tuple_engine,final,26.7,0.0,10.1,,0,1495.9,8413,2.2,2026-12-25,b0fca1a,power-recovery.rst,macro clock gates and gated key registers; 2010 hold cells; sign-off passes but record (setup +25.1 ps hold +8.8 ps; 37.66 mW)
te-p2,tuple_engine,final,28.3,0.0,10.1,,0,1428.7,7541,2.6,2026-12-25,bb489fd,power-recovery.rst,scan chains stitched again by leaf; 1176 hold cells; sign-off passes but record (setup +29.5 ps hold +7.0 ps; 37.53 mW)
eco-te-p2,tuple_engine_eco,final,13.1,0.0,10.1,,0,,,,2026-12-25,0ff6688,power-recovery.rst,late change on te-p2; two sites of padding and 30% of M2 and M4 cut below the channel mouth; first route 0 markers; hash stage +26.6 ps
top-p1,megaflow_cache,groute_repaired,-470.2,-7156.4,-1.0,,,4854.6,23724,27.4,2026-12-25,1bf77e1,power-recovery.rst,gated result port entries; 20 output inverters outside the stage took credit wires; fix stage 1155 markers
top-p2,megaflow_cache,groute_repaired,-93.5,-760.1,0.9,,,4840.8,24137,24.3,2026-12-25,40d3e53,power-recovery.rst,stage tree in one run with the gated nets; fix stage 2614 markers at the west column's edge
top-p3,megaflow_cache,final,26.0,0.0,-4.0,,0,4965.1,25217,24.4,2026-12-25,9b81642,power-recovery.rst,stage gates on the root; sign-off passes but levels and record (setup +7.8 ps hold +11.7 ps; 327.39 mW); flat setup -23.9 ps at status_code[2]
top-p4,megaflow_cache,final,26.2,0.0,-4.1,,0,4964.6,25211,24.4,2026-12-25,efa98b8,power-recovery.rst,command outputs take only the fix margin; fix stage 0 markers; flat timing passes; late change's assembly 0 markers; sign-off slew 326 ps at SS on a hold cell (limit 320)
top-p5,megaflow_cache,final,25.9,0.0,-5.5,,0,,,,2026-12-25,5f97d08,power-recovery.rst,fix stage slew step after hold repair (no net found on estimates); 0 markers after three router calls; flat timing passes; sign-off electrical passes
record11-te,tuple_engine,final,28.3,0.0,10.1,,0,1428.7,7541,2.6,2026-12-25,5f97d08,release-1.1.rst,record run of 1.1 from a clean checkout; same files as te-p2; SIGNOFF PASS (28 checks; record written); 37.53 mW
record11-top,megaflow_cache,final,25.9,0.0,-5.7,,0,4964.6,25211,24.4,2026-12-25,5f97d08,release-1.1.rst,record run of 1.1; same flow figures as top-p5; SIGNOFF PASS (29 checks; setup +7.9 ps hold +10.5 ps; 327.38 mW); own checks; flat timing and clock levels pass
record11-eco-te,tuple_engine_eco,final,13.1,0.0,10.1,,0,1617.0,,,2026-12-25,43ccab0,release-1.1.rst,late change on record11-te; first route 0 markers; SIGNOFF PASS (29 checks) after the frozen exceptions were rewritten; 38.30 mW
record11-eco-top,megaflow_cache_eco,final,25.9,0.0,-5.7,,0,4965.8,25212,24.4,2026-12-25,97aa20d,release-1.1.rst,late change's assembly on record11-top; one slew buffer; SIGNOFF PASS (30 checks; setup +7.4 ps hold +9.6 ps; 333.61 mW); flat timing misses the top's part of the ring input hold into u_tuple0 by 2.7 ps
eco11-top,megaflow_cache_eco,final,25.9,0.0,-5.7,,0,4965.3,25220,24.4,2026-12-25,0d987f4,eco-assembly.rst,late change's assembly measures the top's part of hold at partition inputs: eight buffers on six ring inputs of u_tuple0; flat timing passes (top's ring part +20.8 ps at FF); SIGNOFF PASS (30 checks; setup +7.4 ps hold +9.6 ps; 333.61 mW) recorded at 46e1af0
release11-te,tuple_engine,final,28.3,0.0,10.1,,0,1428.7,7541,2.6,2026-12-25,46e1af0,release-1.1.rst,release run of 1.1 from a clean checkout; same files as record11-te; SIGNOFF PASS with the release bars (29 checks; record compared); 37.53 mW
release11-top,megaflow_cache,final,25.9,0.0,-5.7,,0,4964.6,25211,24.4,2026-12-25,46e1af0,release-1.1.rst,release run of 1.1; same files as record11-top; SIGNOFF PASS (30 checks; setup +7.9 ps hold +10.5 ps; 327.38 mW); own checks; flat timing; clock levels and hold table pass
release11-eco-te,tuple_engine_eco,final,13.1,0.0,10.1,,0,1617.0,,,2026-12-25,46e1af0,release-1.1.rst,release run of 1.1; same files as record11-eco-te; SIGNOFF PASS (30 checks); 38.30 mW; outline check passes
release11-eco-top,megaflow_cache_eco,final,25.9,0.0,-5.7,,0,4965.3,25220,24.4,2026-12-25,46e1af0,release-1.1.rst,release run of 1.1; same files as eco11-top; SIGNOFF PASS (31 checks; setup +7.4 ps hold +9.6 ps; 333.61 mW); flat timing passes; make signoff status 0 in 88 minutes
eco12-1,tuple_engine_eco,final,-48.1,-56.8,10.0,,0,1612.7,9301,8.9,2026-12-26,e2da713,release-1.2.rst,late change with the mended seed matrix on the frozen partition; release 1.1's route settings; slot_key[128] port path -48.1 ps (its input buffer's wire 18 to 157 um)
eco12-2,tuple_engine_eco,final,20.8,0.0,10.1,,0,,,,2026-12-26,e2da713,release-1.2.rst,frozen wires of the budgeted port paths kept (1580 nets); hash stage +26.9 ps; sign-off slew 0.335 ns at u_ingress.kind[2] SE (scan enable net 110 to 202 um)
eco12-3,tuple_engine_eco,final,21.6,0.0,10.1,,0,1616.5,9344,8.9,2026-12-26,e2da713,release-1.2.rst,and the scan enable tree's wires (1666 kept); hash stage +22.8 ps; SIGNOFF PASS (29 checks) with --record (setup +24.6 ps hold +8.7 ps; 38.35 mW)
eco12-top,megaflow_cache_eco,final,25.9,0.0,-5.5,,0,4965.4,25222,24.4,2026-12-26,e2da713,release-1.2.rst,assembly on eco12-3's views; 11 buffers on seven ring inputs of u_tuple0; flat timing passes (setup +21.6 ps hold +7.7 ps; resets spread 730.8 ps on clk)
eco13-1,tuple_engine_eco,final,21.6,0.0,10.1,,0,1617.1,9352,8.9,2026-12-26,f2fa5d4,release-1.3.rst,late change with each ring and slot input's share of hold held to 15 and 5 ps; 8 BUFx2 before 7 ring node registers in one round; least ring input share 16.0 ps in the flow; SIGNOFF PASS (29 checks) with --record (setup +24.6 ps hold +8.7 ps; 38.35 mW)
eco13-top,megaflow_cache_eco,final,25.9,0.0,-5.5,,0,4965.4,25222,24.4,2026-12-26,f2fa5d4,release-1.3.rst,assembly on eco13-1's views; 11 buffers on ring inputs of u_tuple0; flat timing on every pin passes (least partition share of a ring input 13.3 ps at FF); SIGNOFF PASS (30 checks) with --record (setup +6.4 ps hold +10.6 ps; 333.98 mW)
