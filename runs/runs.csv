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
