run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_or_state,note
pfe_sector-01,partition,cts,+19.0,0,+16.4,,,,50a4d00 with trial tree,one hold margin of 20 ps: 5649 hold buffers
pfe_sector-01,partition,cts,+19.0,0,+5.0,,,,working tree,function and shift repaired apart: 1612 hold buffers
pfe_sector-02,partition,grt,+5.0,0,-97.9,0,,,working tree,SRAM clock pins on register leaves
pfe_sector-02,partition,grt,+3.5,0,-33.1,0,,,working tree,each SRAM on its own clock buffer
pfe_sector-02,partition,signoff,+39.8,0,-17.7,0,0,4643,working tree,first routed database: netlist name clash and clock slew
pfe_sector-03,partition,grt,+14.8,0,-8.7,0,,,working tree,rebuilt from global placement
pfe_sector-03,partition,signoff,+12.8,0,-11.8,0,0,4631,working tree,SIGNOFF FAIL: hold at FF on 8 endpoints; scan_out buffers; IR 1.36%; rtl
pfe_sector-00,partition,place,+67.3,0,-14.8,,,4471,50a4d00,first placement after the scan_en buffer tree and derate fixes
kilifi_pfe-01,top,place,+23.7,0,-5.9,,,5783,cd4f9cc,against the partition's placement-stage view
kilifi_pfe-02,top,cts,,,+5.0,,,,working tree,final partition views; placement parasitics; 2185+3043 hold buffers; stations within 10 ps of partition port registers at SS
kilifi_pfe-03,top,grt,-46.1,,,0,,,working tree,M2 to M7; flow slack line; no repair at this stage
kilifi_pfe-03,top,drt,,,,,448,,working tree,stopped at the start of pass 3 (6540/813/448 after passes 0 to 2)
kilifi_pfe-04,top,grt,+12.6,0,+4.7,0,,,5775a4d,first complete route; partition views from before partition run 04
kilifi_pfe-04,top,drt,,,,,0,,5775a4d,converged in 7 passes; 43 minutes to GDS on 8 threads
kilifi_pfe-04,top,flat,-19.4,,-3.1,,,,5775a4d,flat timing; boundary paths +170 ps setup and +37 ps hold or better; misses inside the top
pfe_sector-04,partition,grt,-19.7,-690.3,+9.9,0,,,600d6b3,registers keep RTL names; 2.7 um straps; hold repair at global route (525 buffers)
pfe_sector-04,partition,signoff,-25.0,,+3.3,0,0,4669,7531c1f,before ECO: setup 72 endpoints behind the word queue read pointer; 2 slew misses
pfe_sector-04,partition,signoff,+24.3,0,+5.3,0,0,4670,9938a14,SIGNOFF PASS after one ECO round (14 cells; 33 nets rerouted)
kilifi_pfe-05,top,grt,+29.8,0,+9.6,0,,,9938a14,against the signed-off partition's views; 2540+3487 hold buffers after the tree
kilifi_pfe-05,top,drt,,,,,0,,9938a14,5 passes; 56 minutes to GDS on 8 threads
kilifi_pfe-05,top,flat,-11.4,,-14.0,,,,9938a14,before the ECO rounds; hold misses on spine paths (doppler to parser; station to tap); setup from scan_in ports
kilifi_pfe-05,top,signoff,-29.7,,+2.7,0,0,6608,8189fde,after ECO round 1 (388 hold buffers); SIGNOFF FAIL: scan_out[51] setup and slew; abstract; IR 6.32%; equiv and rtl before [[inserted]]
kilifi_pfe-05,top,flat,-32.7,,+5.3,,,,8189fde,flat after ECO round 1; boundary +251.0 ps setup and +44.9 ps hold or better
pfe_sector-05,partition,signoff,+12.0,0,+10.0,0,0,4679,41f56ea,repair round again with the cell list applied (130 BUFx2 hold buffers, no HB cells); SIGNOFF PASS 29 checks
kilifi_pfe-06,top,route,+26.4,0,+8.2,0,0,,41f56ea,grid 1.6/5.4 on M8 and M9; hold buffers 2087+3963+1825; IR 2.13% VDD 2.27% VSS (sign-off ir alone on the routed base)
kilifi_pfe-07,top,route,+5.1,0,+8.3,0,0,,d6632e0,chains by clock net: hold buffers 2029+1155+1377; repair round stopped at DRT-1231; base sign-off: setup -6.6 ps and slew 44 pins at FF
kilifi_pfe-08,top,signoff,-1.9,,+4.0,0,,,19a163c,grid M7 5.4 M8 1.8/5.6 M9 4.0/10; repair round stopped at DRT-1231; base judged: IR passes; setup -1.9 ps npu_ready; clock slew 69.2 ps at TT on one pin
kilifi_pfe-08,top,flat,-6.7,,+4.0,,,,19a163c,base with partition run 05: every boundary met in func shift capture; skew into partitions 16.9 to 37.6 ps at FF
kilifi_pfe-08,top,repair,-10.1,,,0,,,05a231d,first repair round: DRT-1231 retry routed clean; ECO top sign-off on it: setup -10.1 ps npu_ready (round's SDC reference pin) and clock slew 67.2 ps
pfe_sector_eco-01,partition,signoff,+6.5,0,+10.0,0,0,4785,05a231d,ECO on partition run 05's database: 751 cells added 1 removed 1325 nets rerouted; 29 checks passed and record missing; SIGNOFF PASS in the end-to-end run
e2e,partition,signoff,+12.0,0,+10.0,0,0,4679,05a231d,make signoff from a clean checkout: partition rebuilt bit for bit as run 05; SIGNOFF PASS
e2e,top,signoff,+10.8,0,+4.8,0,0,6437,00fae02,two repair rounds (second by hand); SIGNOFF PASS; flat +7.3 ps setup +5.1 ps hold
release-01,partition,signoff,+12.0,0,+10.0,0,0,4679,2e6dc86,make signoff --release: SIGNOFF PASS with lock and record; ECO partition likewise (+6.5 ps setup)
release-01,top,repair_1,,,,,129,,2e6dc86,first round ended with 129 router markers that the round let pass; second round killed for lack of memory
release-02,partition,signoff,+12.0,0,+10.0,0,0,4679,849e61c,make signoff --release: SIGNOFF PASS with lock and record; every figure equal to run 01; ECO partition likewise
release-02,top,repair_1,,,,,129,,849e61c,same 129 router markers as run 01; three clean-up passes in the round's session left them (FLW-0792)
release-03,partition,signoff,+12.0,0,+10.0,0,0,4679,00b0ee1,make signoff --release: SIGNOFF PASS with lock and record; every figure equal to runs 01 and 02; ECO partition likewise (+6.5 ps setup)
release-03,top,signoff,+12.8,0,+4.8,0,0,6437,00b0ee1,release 1.0: SIGNOFF PASS with --release; clean-up step cleared the first round's 129 markers in one pass; flat +8.3 ps setup +5.0 ps hold; ECO top SIGNOFF PASS (+2.5 ps hold); 30 steps passed
spares-01,partition,place,+22.1,0,-14.3,,,4560,f0ddacf with working tree,spares at 15 x 15.12 um (75 clusters) after the spare stage ties CLK and connects supplies; floorplan, placement and scan checks pass
spares-02,partition,signoff,+7.1,0,+10.0,0,0,4799,b1df536 and working tree,75 spare clusters with CLK tied and supplies joined; repair margin 25 ps; every sign-off check passed but record (cell area +2.6% against the end-to-end record)
kilifi_pfe-09,top,rtl,,,,,,,d56a928,north spine stations 10 to 13 words: top bench rate run 1126 to 1009 cycles for 512 back-to-back detections of sectors 1 and 2 (limit 1022); station margin check passes; synthesis 41685 cells
e2e-02,partition,signoff,+7.1,0,+10.0,0,0,4799,d56a928,make signoff --record from a clean checkout: SIGNOFF PASS 28 checks with the spares; record written; 119 minutes to views (detailed route 49.5 minutes)
e2e-02,top,drt,+16.2,0,,0,0,,d56a928,station fix and spares: 41685 cells at synthesis; spine 36.72 um; global route setup +16.2 ps without overflow; route clean after 12153/1128/629/6/0 markers (66 minutes)
e2e-02,top,signoff,+43.7,0,+5.1,0,0,6778,d56a928,SIGNOFF PASS 29 checks (started by hand on run 02 top); IR 1.93%; flat +7.1/+5.1 ps with c2dcd37; scan ingress fourstate SLVT placement hold census pass
e2e-03,partition,signoff,+12.0,0,+10.0,0,0,4679,5875280,make signoff --record from a clean checkout without spares: SIGNOFF PASS 28 checks; figures equal release run 03; record written; 81 minutes to views (detailed route 33 minutes; CI beside it for 32)
e2e-03,partition_eco,signoff,+6.5,0,+10.0,0,0,4785,5875280,SIGNOFF PASS 29 checks; 751 added 1 removed 16 resized 5 moved 1325 nets rerouted; repair round 37 cells without DRT-1231
e2e-03,top,drt,+29.5,0,+9.1,0,0,,5875280,station fix without spares: global route without overflow; route clean after 11334/1191/644/10/0 markers (58 minutes); top built in 172 minutes with both rounds
e2e-03,top,signoff,-29.8,-510.1,+5.2,0,0,6726,5875280,SIGNOFF FAIL kilifi_pfe 28 passed failed slack: 25 endpoints npu_ready to u_merge.skid_data; flat timing FAIL -36.3 ps (ECO -39.9); each round's slew buffer on the path unseen by its setup repair (EST-0027): +10.8 -7.3 -29.8 ps; IR 1.93%; clock slew 59.2 ps TT; scan ingress fourstate pass
kilifi_pfe-10,top,signoff,+10.4,0,+5.2,0,0,6726,5744467 at a 10 ps round margin,end-to-end run 03's routed top base; rounds hold slew repair off 118 nets under 40 ps and repair setup by sizing and swaps: 31 and 1 cells; SIGNOFF PASS 29 checks; flat +3.7 ps but RCS-gate flat -0.04 ps passed as -0.0 (check now rounds slacks down and fails on it)
kilifi_pfe-11,top,signoff,+25.0,0,+5.2,0,0,6726,5744467,end-to-end run 03's routed top base; round margin 20 ps: 4 NAND2 to SLVT and one to x2 on npu_ready's skid gates; 36 and 1 cells; SIGNOFF PASS 29 checks; flat +12.0/+5.1 ps (RCS-gate +6.5/+5.1); IR 1.93%; clock slew 59.2 ps TT
e2e-04,partition,signoff,+12.0,0,+10.0,0,0,4679,99e1853,make signoff --record from a clean checkout (code of 5744467): SIGNOFF PASS 28 checks; figures equal release run 03; 77 minutes to views (route 9792/1133/773/6/1/1/0 markers)
e2e-04,partition_eco,signoff,+6.5,0,+10.0,0,0,4785,99e1853,SIGNOFF PASS 29 checks; 751 added 1 removed 16 resized 5 moved 1325 nets rerouted; 102 minutes on 4 threads
e2e-04,top,drt,+29.5,0,+9.1,0,0,,99e1853,global route without overflow (M3 35%); route clean after 11334/1191/644/10/0 markers (55 minutes); rounds: +10.8 -> 36 cells 75 nets (4 NAND2 to SLVT and one to x2) -> +24.5 -> 1 hold buffer; top built in 157 minutes
e2e-04,top,signoff,+25.0,0,+5.2,0,0,6726,99e1853,SIGNOFF PASS 29 checks; flat +12.0/+5.1 ps (RCS-gate +6.5/+5.1); IR 1.93%; port skew 21.9 ps; clock slew 59.2 ps TT; rate 1013/1009/1009/1013 cycles; scan ingress fourstate pass
e2e-04,top_eco,signoff,+25.0,0,+5.2,0,0,6726,99e1853,SIGNOFF PASS kilifi_pfe_eco 30 checks; [frozen] 0 changes against the frozen top; IR 1.94%; 355.1 mW; flat +6.5/+5.1 ps; run ended 11:09 with 30 steps passed in 5 h 34 min
e2e-05,partition,signoff,+12.0,0,+10.0,0,0,4679,e3a396c,make signoff --record from a clean checkout on a new machine (top constraints: boundary pins carry setup and hold uncertainty): SIGNOFF PASS 28 checks; repeated end-to-end run 04 marker for marker; 65 minutes to views
e2e-05,partition_eco,signoff,+6.5,0,+10.0,0,0,4785,e3a396c,SIGNOFF PASS 29 checks; 751 added 1 removed 16 resized 5 moved 1325 nets rerouted; 82 minutes on 4 threads
e2e-05,top,drt,+23.9,0,+9.2,0,0,,e3a396c,new layout (timing-driven placement moved with the constraints); route clean after 11422/1253/690/9/1/1/0 markers (46 minutes); rounds: +32.4 -> 36 cells 71 nets (clock buffers for u_egress_0/3.capture_valid) -> -51.7 at two egress clock-gate enables -> 10 Vt swaps 2 sizings 4 hold buffers; top built in 129 minutes
e2e-05,top,signoff,+30.5,0,+5.4,0,0,6751,e3a396c,SIGNOFF PASS 29 checks; 580 boundary pins with 30 ps setup and 50 ps hold uncertainty; flat +12.0/+5.3 ps (RCS-gate +6.5/+5.3); skew out of u_sector_0/3 40.7/40.8 ps beyond the 40 ps budget; IR 1.93%; port skew 27.7 ps; clock slew 57.9 ps TT
e2e-05,top_eco,signoff,+30.5,0,+4.2,0,0,6751,e3a396c,SIGNOFF PASS kilifi_pfe_eco 30 checks; [frozen] 0 changes against the frozen top; IR 1.94%; 355.1 mW; run ended 03:53:50 with 30 steps passed in 4 h 42 min
