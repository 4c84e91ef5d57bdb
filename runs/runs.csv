run,date,commit,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
engine_place_3,2026-12-23,7870ffd+,sqrd_engine,placed,-0.071,-0.117,-0.011,,,5331.8,runs/engine_place_first.rst
engine_route_A,2026-12-23,60c589e+,sqrd_engine,detailed route,-0.097,-0.186,-0.027,0,2,5306.4,runs/engine_route_first.rst
engine_route_F,2026-12-23,7870ffd+,sqrd_engine,final,-0.097,-0.171,-0.021,0,0,5615.6,runs/engine_route_first.rst
engine_place_4,2026-12-23,a58d40e,sqrd_engine,placed,-0.057,-0.107,-0.011,,,5158.9,runs/engine_place_first.rst
engine_route_G,2026-12-23,a58d40e,sqrd_engine,final,-0.087,-0.166,-0.018,0,0,5398.3,runs/engine_route_first.rst
engine_route_H,2026-12-23,a58d40e,sqrd_engine,final,-0.109,-0.211,0.000,0,0,5471.8,runs/engine_route_first.rst
engine_place_5,2026-12-23,66857bc+,sqrd_engine,placed,0.000,0.000,-0.003,,,5401.2,runs/engine_place_first.rst
engine_route_I,2026-12-23,66857bc+,sqrd_engine,final,0.000,0.000,0.014,0,0,5612.3,runs/engine_route_first.rst
top_route_1,2026-12-23,66857bc,sqrd_top,final,0.000,0.000,0.005,0,0,,runs/top_route_first.rst
engine_signoff_1,2026-12-23,66857bc+,sqrd_engine,sign-off FAIL (slack; electrical; record),-0.059,-0.112,0.003,0,0,5398.3,runs/signoff_engine.rst
engine_signoff_2,2026-12-23,48719ee,sqrd_engine,SIGNOFF PASS,0.026,0.000,0.013,0,0,5568.7,runs/signoff_engine.rst
top_signoff_1,2026-12-23,48719ee,sqrd_top,sign-off FAIL (structure; crossings; electrical; slack; ir),0.000,0.000,-0.001,0,,,runs/signoff_top.rst
top_signoff_2,2026-12-23,050a4df,sqrd_top,ir; electrical; slack only (pass),0.068,0.000,0.011,0,,,runs/top_signoff_first.rst
engine_signoff_3,2026-12-23,faace76,sqrd_engine,SIGNOFF PASS,0.026,0.000,0.013,0,0,5568.7,runs/signoff_engine.rst
make_signoff_1 engine,2026-12-23,050a4df,sqrd_engine,SIGNOFF PASS (clean checkout),0.026,0.000,0.013,0,0,5568.7,runs/signoff_make.rst
make_signoff_1 top,2026-12-23,050a4df,sqrd_top,SIGNOFF PASS (clean checkout),0.068,0.000,0.011,0,0,3486.3,runs/signoff_make.rst
top_signoff_3 (top2),2026-12-23,050a4df,sqrd_top,SIGNOFF PASS (lock and record judged),0.068,0.000,0.011,0,0,3486.3,runs/signoff_make.rst
flat_views_old,2026-12-23,b7a3f88,hierarchy,flat timing and view comparison FAIL (old views differ by up to 246 ps),0.0196,0.000,0.0010,,,,runs/partition_views.rst
flat_views_new,2026-12-23,b7a3f88,hierarchy,flat timing PASS; views within 3 ps; top through views hold -0.0004,0.0196,0.000,0.0010,,,,runs/partition_views.rst
top_route_views,2026-12-23,b7a3f88,sqrd_top,final (flow report),0.0426,0.000,0.0128,0,,,runs/partition_views.rst
flat_views_rebuilt,2026-12-23,b7a3f88,hierarchy,flat timing PASS; views within 3 ps,0.0068,0.000,0.0088,,,,runs/partition_views.rst
top_signoff_top3,2026-12-23,c2149be+,sqrd_top,sign-off FAIL (levels; record: partition report older than its GDS),0.0557,0.000,0.0085,0,0,3471.8,runs/partition_views.rst
engine_signoff_4,2026-12-23,c5510f9+,sqrd_engine,SIGNOFF PASS (lock; goals; record judged),0.0255,0.000,0.0127,0,0,5568.7,runs/partition_views.rst
top_signoff_top4,2026-12-23,5d459b8,sqrd_top,SIGNOFF PASS (lock; goals; record judged),0.0557,0.000,0.0085,0,0,3471.8,runs/partition_views.rst
views_readback_1,2026-12-23,6429248,both levels,views read back; 7 of 12 figures within 2 ps,,,,,,,runs/views_readback.rst
release_1 engine,2026-12-23,6429248,sqrd_engine,SIGNOFF PASS --release (clean checkout; lock; goals; record judged),0.0255,0.000,0.0127,0,0,5568.7,runs/release_1_0.rst
release_1 top,2026-12-23,6429248,sqrd_top,SIGNOFF PASS --release (clean checkout; lock; goals; record judged),0.0557,0.000,0.0085,0,0,3471.8,runs/release_1_0.rst
survivor_proofs_1,2026-12-23,76baaae,sqrd_engine,1 of 7 survivors proved (register match); 6 unproved,,,,,,,runs/survivor_proofs.rst
accuracy_variants_1,2026-12-23,b514df3+,model,5 norm variants measured; only exact meets both targets,,,,,,,runs/accuracy_variants.rst
eco_engine_1,2026-12-23,c481e75,sqrd_engine_eco,SIGNOFF FAIL (rtl register names; constant sts_norm_clamp; no record row),0.0212,0.000,0.0133,0,0,6375.8,runs/release_1_1.rst
eco_engine_2,2026-12-23,a2fdcb5,sqrd_engine_eco,SIGNOFF PASS (record written; 4 mutant survivors),0.0212,0.000,0.0133,0,0,6375.8,runs/release_1_1.rst
eco_engine_3,2026-12-23,c7d0ddc,sqrd_engine_eco,SIGNOFF PASS (record written; frozen kept ports pins outline),0.0199,0.000,0.0138,0,0,6295.8,runs/release_1_1.rst
rec_top_eco,2026-12-23,c7d0ddc,sqrd_top_eco,checks that give figures passed; record written,0.0557,0.000,0.0085,0,,3471.8,runs/release_1_1.rst
equiv_registers_eco,2026-12-23,c7d0ddc,sqrd_engine_eco,register proof INCONCLUSIVE: 312 of 6573 undecided after 2400 s,,,,,,,runs/release_1_1.rst
flat_signoff_1,2026-12-23,b514df3+,both levels,flat on sign-off's extraction: 1.0 setup +10.1 ps; views differ 10.6 ps,,,,,,,runs/flat_signoff_parasitics.rst
release_1_1 engine,2026-12-23,caf08d9,sqrd_engine_eco,SIGNOFF PASS --release (clean checkout; lock; goal; record judged),0.0199,0.000,0.0138,0,0,6295.8,runs/release_1_1.rst
release_1_1 top,2026-12-23,6b75619,sqrd_top_eco,SIGNOFF PASS --release (clean checkout; lock; goals; record; levels; frozen judged),0.0557,0.000,0.0085,0,0,3471.8,runs/release_1_1.rst
release_1_1 flat,2026-12-23,6b75619,both levels,check-flat-eco FAIL: views 10.1 ps from flat at in_ready (tolerance 10); flat +11.1/+9.1 ps,,,,,,,runs/release_1_1.rst
release_1_0_again engine,2026-12-24,843aa19,sqrd_engine,SIGNOFF PASS --release (clean checkout on a new machine; lock; goal; record judged),0.0255,0.000,0.0127,0,0,5568.7,runs/release_1_2.rst
release_1_0_again top,2026-12-24,843aa19,sqrd_top,SIGNOFF PASS --release (clean checkout; own checks of 1.0 passed; run stopped before release 1.1),0.0557,0.000,0.0085,0,0,3471.8,runs/release_1_2.rst
busy_strict,2026-12-24,b2c1771,sqrd_engine_1_2,strict sts_busy benches: 1.1 fails 7 of 12 partition and 2 of 3 top runs; 1.2 passes; 11 mutants caught,,,,,,,runs/busy_strict.rst
sqrd_engine_1_2,2026-12-24,4082115,sqrd_engine_1_2,sign-off FAIL on record alone (no row yet); 29 passed; frozen 55 added 5 removed 0 moved,0.0199,0.000,0.0138,0,0,6300.2,runs/eco_1_2_engine.rst
sqrd_top_1_2,2026-12-24,713ec82,sqrd_top_1_2,sign-off --record FAIL on levels alone (partition run's record); 29 passed,0.0557,0.000,0.0085,0,0,3471.8,runs/release_1_2.rst
equiv_registers_final_1_2,2026-12-24,4082115,sqrd_engine_1_2,register proof PASS on the final netlist: 6574 of 6574 (cut copy of the pair sum),,,,,,,runs/equiv_registers_1_2.rst
equiv_registers_1_2,2026-12-24,4082115,sqrd_engine_1_2,register proof of the synthesized netlist: 356 points open after 2400 s,,,,,,,runs/equiv_registers_1_2.rst
flat_1_2,2026-12-24,713ec82,both levels,check-flat-1_2 PASS: flat +10.8/+9.1 ps; views within 2.72 ps,,,,,,,runs/views_signoff_parasitics.rst
release_1_2 engine,2026-12-24,1f959ec,sqrd_engine_1_2,SIGNOFF PASS --release (clean checkout; lock; goals; record; frozen judged),0.0199,0.000,0.0138,0,0,6300.2,runs/release_1_2.rst
release_1_2 top,2026-12-24,1f959ec,sqrd_top_1_2,SIGNOFF PASS --release (clean checkout; lock; goals; record; levels; frozen judged),0.0557,0.000,0.0085,0,0,3471.8,runs/release_1_2.rst
signoff_all_1_2 engine 1.0,2026-12-24,f0c4f9b,sqrd_engine,SIGNOFF PASS --release in make signoff (clean checkout; all three releases in one run),0.0255,0.000,0.0127,0,0,5568.7,runs/signoff_all_1_2.rst
signoff_all_1_2 top 1.0,2026-12-24,f0c4f9b,sqrd_top,SIGNOFF PASS --release in make signoff,0.0557,0.000,0.0085,0,0,3471.8,runs/signoff_all_1_2.rst
signoff_all_1_2 engine 1.1,2026-12-24,f0c4f9b,sqrd_engine_eco,SIGNOFF PASS --release in make signoff,0.0199,0.000,0.0138,0,0,6300.2,runs/signoff_all_1_2.rst
signoff_all_1_2 top 1.1,2026-12-24,f0c4f9b,sqrd_top_eco,SIGNOFF PASS --release in make signoff,0.0557,0.000,0.0085,0,0,3471.8,runs/signoff_all_1_2.rst
signoff_all_1_2 engine 1.2,2026-12-24,f0c4f9b,sqrd_engine_1_2,SIGNOFF PASS --release in make signoff; frozen 55 added 5 removed 0 moved,0.0199,0.000,0.0138,0,0,6300.2,runs/signoff_all_1_2.rst
signoff_all_1_2 top 1.2,2026-12-24,f0c4f9b,sqrd_top_1_2,SIGNOFF PASS --release in make signoff,0.0557,0.000,0.0085,0,0,3471.8,runs/signoff_all_1_2.rst
signoff_all_1_2 verdict,2026-12-24,f0c4f9b,all levels,make signoff exit 2: own-check verdict FAIL (29 passed; 3 open rows under --release; check-equiv-registers-eco passed with its row present),,,,,,,runs/signoff_all_1_2.rst
ci_local,2026-12-24,d4c8082,both levels,make ci PASS 12 of 12 in 1452 s beside a whole sign-off,,,,,,,runs/signoff_all_1_2.rst
equiv_registers_eco_cut,2026-12-24,d4c8082,sqrd_engine_eco,register proofs with the proved cut PASS: final 374 s; synthesized 611 s (6573 of 6573),,,,,,,runs/equiv_registers_1_2.rst
views_1_2_whole,2026-12-24,f0c4f9b,both levels,views-1_2 PASS; check-views-1_2 FAIL on 3 shift figures (3.7; 7.2; 4.7 ps); 9 of 12 within 2 ps,,,,,,,runs/views_signoff_parasitics.rst
eco_views_1_1,2026-12-24,d61e497,sqrd_top_eco,1.1 top through views from sign-off parasitics: check-flat-eco PASS (2.72 ps; 1.49 ps); check-top-frozen PASS; slack only,0.0557,,0.0085,,,,runs/views_signoff_parasitics.rst
signoff_all_1_2b,2026-12-24,37352bf,all levels,make signoff --release: six SIGNOFF PASS; own checks 30 passed; check-equiv-registers-eco FAIL (43 points open); check-equiv-registers-1_2 FAIL (356 open); exit 2,,,,,,,runs/signoff_all_1_2b.rst
equiv_split_run2,2026-12-24,a5df9ae,sqrd_engine_1_2,synthesized 1.2 register proof in two jobs PASS: 6574 of 6574 in 447 s,,,,,,,runs/equiv_registers_1_2.rst
equiv_eco_split_run1,2026-12-24,6f5f9a9,sqrd_engine_eco,synthesized 1.1 register proof in two jobs PASS: 6573 of 6573 in 376 s,,,,,,,runs/equiv_registers_1_2.rst
signoff_all_1_2c,2026-12-24,2fa9d3b,all levels,make signoff --release: six SIGNOFF PASS; own checks 32 passed 0 open 0 failed; exit 0; 218 min,,,,,,,runs/signoff_all_1_2c.rst
views_1_2_c,2026-12-24,2fa9d3b,both levels,views-1_2 PASS; check-views-1_2 FAIL on 3 shift figures (3.7; 7.2; 4.7 ps); 9 of 12 within 2 ps,,,,,,,runs/signoff_all_1_2c.rst
ci_local_c,2026-12-24,5e83332,CI,.ci/run with empty HOME: 12 passed 0 failed in 1609 s (register proof of the patch 589 s),,,,,,,runs/signoff_all_1_2c.rst
ci_local_d,2026-12-24,a6f7735,CI,.ci/run with empty HOME in three lanes: 13 passed 0 failed in 857 s (14.4 min with packages; register proof of the patch 405 s),,,,,,,runs/ci_lanes.rst
busy_top_rise,2026-12-24,dea6222,sqrd_top_1_2,top bench sts_busy rise bound: 10 core_clk edges in 576 of 576 idle-block beat 0 (18 runs); 18 runs PASS on 1.2; 1.1 fails 2 of 3; 2 late-rise mutants caught,,,,,,,runs/busy_strict.rst
signoff_all_1_2d,2026-12-25,dea6222,all levels,make signoff --release: six SIGNOFF PASS; own checks 32 passed 0 open 0 failed; exit 0; 218.7 min,,,,,,,runs/signoff_all_1_2d.rst
views_1_2_d,2026-12-25,dea6222,both levels,views-1_2 PASS; check-views-1_2 FAIL on 3 shift figures (3.7; 7.2; 4.7 ps); 9 of 12 within 2 ps,,,,,,,runs/signoff_all_1_2d.rst
ci_local_e,2026-12-25,3613618,CI,.ci/run with empty HOME in three lanes: 13 passed 0 failed in 760 s (12.8 min with packages; register proof of the patch 381 s),,,,,,,runs/ci_lanes.rst
area_breakdown_1,2026-12-25,3914293,sqrd_engine,routed cell area of 1.0; 1.1 and 1.2 by unit and class: +731.5 um2 from 1.0 to 1.2; hold multiplexers 350.3 um2; hold buffers 2513,,,,,,6300.2,runs/area_breakdown.rst
base,2026-12-25,3914293,sqrd_engine,global route (1.2 netlist in the 1.0 outline; 56.83%),0.000,0.000,0.015,,,6335.8,runs/area_recovery_1_3.rst
hold5,2026-12-25,3914293,sqrd_engine,final (1.2 netlist; hold margin 5 ps; 56.23%),0.000,0.000,0.007,,,6238.9,runs/area_recovery_1_3.rst
rp,2026-12-25,3914293,sqrd_engine,global route (as hold5 with power recovery; no cell changed),0.000,0.000,0.010,,,6238.9,runs/area_recovery_1_3.rst
synth_area,2026-12-25,3914293,sqrd_engine,synthesis of the 1.2 RTL with goal area: 5397.7 against 5371.9 um2,,,,,,5397.7,runs/area_recovery_1_3.rst
r13_a,2026-12-25,b5de809,sqrd_engine,final (first 1.3 patch; hold margin 5 ps; 54.12%),0.000,0.000,0.007,,,5897.2,runs/area_recovery_1_3.rst
cl30,2026-12-25,b5de809+,sqrd_engine,global route (as r13_a; 30 sinks a leaf; 54.27%),0.000,0.000,0.008,,,5921.7,runs/area_recovery_1_3.rst
hb,2026-12-25,b5de809+,sqrd_engine,global route (as r13_a; xp cells but HAxp5 allowed; 53.04%),0.000,0.000,0.008,,,5722.5,runs/area_recovery_1_3.rst
hbhm,2026-12-25,b5de809+,sqrd_engine,final (as hb; no hold padding; 52.56%),0.000,0.000,0.003,,,5646.0,runs/area_recovery_1_3.rst
hbhm0,2026-12-25,b5de809+,sqrd_engine,global route (as hbhm; hold margin 3 ps; 52.58%),0.000,0.000,0.004,,,5648.3,runs/area_recovery_1_3.rst
sqrd_engine_1_3_a,2026-12-25,35d47fa,sqrd_engine_1_3,sign-off stopped after its RTL check failed to read the RTL (multi-clock memories),,,,,,5646.0,runs/area_recovery_1_3.rst
r13_c,2026-12-25,7e48a6c,sqrd_engine,final (second patch; 52.94%),0.000,0.000,0.003,,,5706.9,runs/area_recovery_1_3.rst
sqrd_engine_1_3_b,2026-12-25,7e48a6c,sqrd_engine_1_3,whole sign-off: FAIL on record alone; 29 passed; [frozen] passed,0.030,0.000,0.003,,0,5706.9,runs/area_recovery_1_3.rst
sqrd_top_1_3_a,2026-12-25,4ef3a19,sqrd_top_1_3,whole sign-off with --record through the r13_c views: FAIL on levels alone (partition record); 29 passed,0.056,0.000,0.008,,0,3471.8,runs/area_recovery_1_3.rst
r13_d,2026-12-25,5b38b76,sqrd_engine,final (release netlist; 52.83%),0.000,0.000,0.004,,,5689.0,runs/area_recovery_1_3.rst
hbonly,2026-12-25,5b38b76+,sqrd_engine,final (as r13_d with HB buffers alone freed; 54.07%),0.000,0.000,0.003,,,5889.2,runs/area_recovery_1_3.rst
sqrd_engine_1_3_rec,2026-12-25,5b38b76,sqrd_engine_1_3,sign-off --record on the figure checks (bench; size; placement; routing; power; slack; exceptions; constrained): 8 passed,0.027,0.000,0.003,,,5689.0,runs/area_recovery_1_3.rst
two_tone_1,2026-12-25,3914293,model,schedule search for two contexts (exact norms): none at column norm 6 and 5; 4 stopped after 10 min,,,,,,,runs/area_recovery_1_3.rst
views_1_2_gates,2026-12-25,4ef3a19,both levels,views-1_2 and check-views-1_2 with the SE pins of the clock gates left at X in the shift views: 12 of 12 within 2 ps (worst partition shift setup 1.6 ps); probe make check-views-gate fails before and passes after,,,,,,,runs/views_shift_gates.rst
release_1_3,2026-12-25,ade2209,both levels,make signoff-1_3 --release from a clean checkout: SIGNOFF PASS sqrd_engine_1_3 (30) and sqrd_top_1_3 (31); own checks 14 passed 1 failed (check-views-1_3 flat setup 3.1 ps); exit 2; 133.4 min,0.027,0.000,0.003,0,0,5689.0,runs/release_1_3.rst
ci_local_f,2026-12-25,a1a6aa6,CI,.ci/run with empty HOME in three lanes on release 1.3: 15 passed 0 failed in 879 s (14 min 44 s with packages; register proof of the placed partition 331 s),,,,,,,runs/ci_lanes.rst
area_breakdown_3,2026-12-25,5b38b76,sqrd_engine,routed cell area of 1.0; 1.2 and 1.3 (r13_d) by class: 5568.7; 6300.2; 5689.0 um2; hold multiplexers 2874 to 185,,,,,,5689.0,runs/area_recovery_1_3.rst
survivors_1_4_a,2026-12-25,9876e34+,sqrd_engine,mutant proofs of the four 1.3 survivors against the 1.3 synthesized netlist (900 s and 4 threads each): lane_bound equal; store_enable differs at the bank 1 macro pins; held_valid_reset norm_valid upper_step select_column undecided (also upper_step and held_valid_reset at 1800 s in survivors_1_4_h); 1.4 benches pass; sign-off draw 93.3% and 90.0% with the same four survivors (survivors_1_4_f; 224 s),,,,,,,runs/survivors_1_4.rst
top_scan_1_4,2026-12-25,285276f+,sqrd_top,ECO stages 5_1 to 6_shift on the routed 1.0 top: 36 chains; 40 cells added and 8 removed; router func setup +43.7 ps and hold +12.8 ps at FF,0.044,0.000,0.013,0,0,,runs/top_scan_eco_1_4.rst
top_1_4_a,2026-12-25,285276f+,sqrd_top,sign-off of top_scan_1_4 stopped after ir: electrical failed (port_buffers: 12 north and south scan inputs meet a partition pin with no buffer); every other check reached passed,,,,,,,runs/top_scan_eco_1_4.rst
r14b,2026-12-25,285276f+,sqrd_top,stages 5_3 to 6_shift again with a buffer at every new scan input (20) at a hold margin of 40 ps: scan_in[35] hold -0.50 ps at FF in the router's extraction against +42.3 ps estimated,0.044,0.000,-0.001,0,0,,runs/top_scan_eco_1_4.rst
r14c,2026-12-25,722a24e,sqrd_top,as r14b at a hold margin of 60 ps: 61 cells added; 133 nets routed again; router func setup +43.8 ps and hold +11.1 ps at FF,0.044,0.000,0.011,0,0,,runs/top_scan_eco_1_4.rst
top_1_4_b,2026-12-25,722a24e+,sqrd_top,signoff run sqrd_top_1_4 on r14c: 29 passed; levels failed (the partition run it read was --only slack); power counted the partitions as zero,0.057,0.000,0.009,0,0,170400,runs/release_1_4.rst
engine_1_4_a,2026-12-25,9876e34+,sqrd_engine,make signoff-engine-1_4 --record: SIGNOFF PASS sqrd_engine_1_4 (29 passed); mutants 93.3% and 90% with the four 1.3 survivors; 21.9 min,0.027,0.000,0.003,0,0,16848,runs/release_1_4.rst
top_1_4_c,2026-12-25,f6e9ba8+,sqrd_top,signoff run sqrd_top_1_4 --record after engine_1_4_a: SIGNOFF PASS (30 passed); 340.8 mW; 32.8 min,0.057,0.000,0.009,0,0,170400,runs/release_1_4.rst
flat_1_3_a,2026-12-25,9876e34+,both levels,check-flat-1_3 with every session in OpenSTA: failed on 232 port differences over 10 ps (views written in the router's timer); flat func setup +27.0 ps; 27 min,0.027,0.000,0.003,,,,runs/flat_opensta.rst
flat_1_3_b,2026-12-25,9876e34+,both levels,check-flat-1_3 in both timers: router port comparison 0 differences; stopped on an extra OpenSTA port comparison; flat shift hold +6.5 ps (gated registers untimed in OpenSTA),0.027,0.000,0.003,,,,runs/flat_opensta.rst
flat_1_3_c,2026-12-25,6dc0b8b,both levels,check-flat-1_3 as committed: PASS; OpenSTA flat func setup +27.0 ps and hold +2.8 ps; ports within 3.27 ps; 17 min,0.027,0.000,0.003,,,,runs/flat_opensta.rst
check_views_1_3_d,2026-12-25,6dc0b8b,both levels,check-views-1_3 on flat_1_3_c: PASS; every figure within 2.0 ps (largest 1.4 ps),0.027,0.000,0.003,,,,runs/flat_opensta.rst
ci_local_g,2026-12-25,007a3e2,CI,.ci/run with empty HOME in three lanes on release 1.4: 17 passed 0 failed in 644 s (10 min 48 s; beside the partition sign-off of release_1_4),,,,,,,runs/ci_lanes.rst
release_1_4,2026-12-25,007a3e2,both levels,make signoff --release from a clean checkout: SIGNOFF PASS sqrd_engine_1_4 (30) and sqrd_top_1_4 (31); own checks 17 passed 0 failed; signoff/pending empty; exit 0; 73.3 min,0.027,0.000,0.003,0,0,5689.0,runs/release_1_4.rst
flat_1_4_a,2026-12-25,6dc0b8b+,both levels,check-flat-1_4 on engine_1_4_a and top_1_4_b: PASS; OpenSTA flat func setup +27.0 ps and hold +2.8 ps; 0 port differences over 10 ps; 17 min,0.027,0.000,0.003,,,,runs/release_1_4.rst
check_views_1_4_a,2026-12-25,6dc0b8b+,both levels,check-views-1_4 on flat_1_4_a: PASS; every figure within 2.0 ps (largest 1.4 ps),0.027,0.000,0.003,,,,runs/release_1_4.rst
flat_1_0_a,2026-12-25,3cd1745,both levels,make check-flat (release 1.0; the router's netlists and SPEF) with the flat reference in OpenSTA: PASS; OpenSTA flat func setup +6.8 ps and hold +9.4 ps; router +6.8 and +8.8 ps; 0 port differences over 10 ps,0.007,0.000,0.009,,,,runs/flat_opensta.rst
bench_latency_1_4,2026-12-25,89f357d,sqrd_top (RTL bench),make check-top-bench-1_4 with the workload block8 and backpressure runs: PASS; back to back 133 to 230 cycles (block8 most 230; workload 141 to 220); backpressure 138 to 675,,,,,,,runs/bench_latency_1_4.rst
chains_1_4_b,2026-12-25,6e1e715,sqrd_top,make check-chains-1_4 with the corrected first-stage pattern on the release 1.4 final netlists rebuilt from committed files: PASS; 36 chains as in release_1_4; 14 synchronizer first stages (11 before); no chain ends on one,,,,,,,runs/release_1_4_b.rst
chains_1_4_bad,2026-12-25,6e1e715,sqrd_top,bad input for check-chains-1_4: chain 32 rewired in a copy of the final netlist to end on u_reset.u_flush_to_est.stage[0]: FAIL with the corrected pattern (chain 32 ends on the synchronizer stage); the old pattern passed it,,,,,,,runs/release_1_4_b.rst
release_1_4_b,2026-12-25,6e1e715,both levels,make signoff --release from a clean checkout: SIGNOFF PASS sqrd_engine_1_4 (30) and sqrd_top_1_4 (31); own checks 17 passed 0 failed (check-chains-1_4 with 14 synchronizer first stages); signoff/pending empty; exit 0; 75.4 min; figures as release_1_4,0.027,0.000,0.003,0,0,5689.0,runs/release_1_4_b.rst
ci_local_h,2026-12-25,43183c5,CI,.ci/run with empty HOME in three lanes on release 1.4: 17 passed 0 failed in 419 s (7 min 2 s; machine otherwise idle),,,,,,,runs/ci_lanes.rst
