run,record,stage,cells,flops,std_cell_area_um2,core_um,utilisation_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,placement_overflow,route_overflow,drc,notes
first_full_place,first_full_place.rst,placement,148024,28010,21681,297.3 x 228.7,53.0,-116.8,-15018.5,-10.3,0.0996,not run,not run,SS placed with ideal clocks; 85% of TNS from the core reset synchroniser
reduced_queues_place,reduced_queues_place.rst,placement,119931,20649,17335,277.7 x 213.8,53.4,-211.5,-99805.6,-11.0,0.0995,not run,not run,SS placed with ideal clocks; 576 endpoints from the west combiner carrier through the history write guard
merged_reset_place,merged_reset_place.rst,placement,128684,21226,,279.7 x 215.2,53.0,-125.2,-21727.0,-10.4,0.0998,not run,not run,SS placed with ideal clocks; reset copies merged by synthesis; guard on the history SRAM request path
guard_registered_place,guard_registered_place.rst,placement,129821,21606,,280.7 x 216.0,53.0,-80.9,-8136.6,-10.9,0.0998,not run,not run,SS placed with ideal clocks; func view with scan_en at 0 is also -80.9; receive FIFO flush into the unpack word register
fifo_valid_place,fifo_valid_place.rst,placement,129610,21606,,280.6 x 216.0,53.0,-59.3,-1648.5,-11.1,0.0999,not run,not run,SS placed with ideal clocks; func view the same; receive FIFO flush into the far unpack word enables
trial_place,trial_place.rst,placement,129539,21606,17638,280.6 x 216.0,52.8,-26.6,-268.9,-12.0,0.0992,not run,not run,SS placed with ideal clocks in a clean-clone CI run of caef6a9; SLVT 4.9%
first_full_pass,first_full_pass.rst,signoff,143151,21606,19422,280.6 x 216.0,56.1,-14.4,-114.3,-6.0,,0,3461,make signoff SIGNOFF FAIL; detailed route stopped after 2 iterations; core latency 362.1/268.7 ps and skew 64.0/60.7 ps at SS/FF; IR 2.70%; 118.0 mW
hier_synth,hier_synth.rst,synthesis,143213,21717,17095,,,,,,,,,hierarchical synthesis of caef6a9 for the size by unit; totals 10.6% above flat
closure_pass,closure_pass.rst,signoff,135596,21742,,280.6 x 216.0,53.4,3.25,0.0,1.75,,0,,"RTL cb24be3 and flow 3acdc2b; slack columns from the ECO extraction, sign-off slack passes in both modes; router converged; ECO 65 SLVT swaps; core latency 366.9/251.7 ps and skew 85.0/53.0 ps at SS/FF; 7318 hold buffers; DRC and LVS clean after the ECO fix; rtl fails; routing check unfinished"
release_run,release_run.rst,signoff,137032,21747,18965,280.6 x 216.0,55.4,3.0,0.0,3.9,,0,0,make signoff from a clean clone of 80d5395 then at 593e6ac from the ECO stage; SIGNOFF OPEN (electrical slew 87 pins at FF; reg_clk clock slew 100.55 ps at TT); core latency 329.0/237.2 ps and skew 46.3/43.2 ps at SS/FF; 7728 hold buffers; 112.6 mW; IR 2.43%
release_run2,release_run2.rst,signoff,138421,21747,19142,280.6 x 216.0,55.7,3.0,0.0,-0.055,,0,0,make signoff from a clean clone of c8bde22; SIGNOFF FAIL (hold -0.055 ps at FF on dfe_data[107]; clock slew 126.18 ps at TT on u_hist2.rdata[90]); data slew met (worst 0.3187 ns); core latency 354.2/259.1 ps and skew 77.0/67.1 ps at SS/FF; 8253 hold buffers; 112.8 mW; IR 2.34%
closing_run,closing_run.rst,signoff,138182,21747,19121,280.6 x 216.0,55.6,3.4,0.0,2.6,,0,0,make signoff at 60f5d1d from the clock tree stage on the placement of release_run2 (stamps unchanged); SIGNOFF PASS (27 passed); clock slew 51.35 ps; worst data slew 0.3008 ns; core latency 338.0/245.5 ps and skew 51.8/50.7 ps at SS/FF; 8035 hold buffers; 112.8 mW; IR 2.22%
release_1_0,release_1_0.rst,signoff,138182,21747,19121,280.6 x 216.0,55.6,3.4,0.0,2.6,,0,0,make signoff from a clean clone of 2a8f687 (v1.0) with an empty build folder in 161 min; SIGNOFF PASS (27 passed); clock slew 51.35 ps; worst data slew 0.3008 ns; core latency 338.0/245.5 ps and skew 51.8/50.7 ps at SS/FF; 8035 hold buffers; 112.8 mW; IR 2.22%
release_1_1_first,release_1_1.rst,signoff,136236,21747,18959,280.6 x 216.0,55.4,3.8,0.0,-4.3,,0,0,make signoff from a clean clone of 7fb2b96 (RTL and bench of 1.1) in 176 min; SIGNOFF FAIL (27 passed; hold -4.311 ps at FF at u_comb_w.remote_fifo[7][6]/SI after the ECO's hold passes slowed 45 clock buffers); 7038 hold buffers; 112.4 mW; IR 2.44%
release_1_1_probe,release_1_1.rst,signoff,136236,21747,18959,280.6 x 216.0,55.4,4.0,0.0,5.1,,0,0,ECO and final stages of 3bd5ce1 on a copy of the routed database of release_1_1_first; SIGNOFF PASS (29 passed); core latency 358.2/252.4 ps at SS/FF (west_side over 350 ps at SS) and skew 58.6/51.4 ps; 112.4 mW; IR 2.44%
release_1_1_a94,release_1_1.rst,signoff,136354,21747,18968,280.6 x 216.0,,8.3,0.0,5.6,,0,0,make signoff from a clean clone of a94cb15 (rel11f) in 149 min; SIGNOFF FAIL (27 passed; routing: one M4 spacing marker between _123336_ and VDD); core latency 344.9/249.6 ps and skew 53.6/55.8 ps at SS/FF; 7157 hold buffers; 112.4 mW; a second clean clone (rel11g) gave the same final database
release_1_1_candidate,release_1_1.rst,signoff,136354,21747,18968,280.6 x 216.0,,7.7,0.0,5.3,,0,0,rel11g: clean clone of a94cb15 through detailed routing then make signoff at 98c9c19 from the ECO stage on (72 min; two nets routed again); SIGNOFF PASS (28 passed); clock slew 56.5 ps; worst data slew 0.2896 ns; core latency 345.1/250.1 ps and skew 53.9/56.4 ps at SS/FF; 7157 hold buffers; 112.4 mW; IR 2.41%; release bars not recorded
release_1_1,release_1_1.rst,signoff,136354,21747,18968,280.6 x 216.0,55.4,7.7,0.0,5.3,,0,0,rel11h: make signoff from a clean clone of 71fa01f with an empty build folder (209 min; detailed route 60.7 min at 47.05 GB; ECO router 42.4 min at 47.8 GB); SIGNOFF PASS (28 passed); every figure and final database (MD5 315bfffd) equal to rel11g's; core latency 345.1/250.1 ps and skew 53.9/56.4 ps at SS/FF; 7157 hold buffers; 112.4 mW; IR 2.41%; nine hand-off checksums equal to rel11g's at 71fa01f; release bars in release_1_1.rst
base11,router_memory.rst,route,136354,,,,,,,,,0,not run,1.1 flow rebuilt through detailed route at 8f6ad5b (stage inputs of 71fa01f); detailed route 61.7 min at 45.9 GB peak (46.96 GB for the step); the M4 marker of 1.1 at (153.903 123.402) reproduced; probes gc2 dropv1 both on copies of its global-routed database
cand12a,release_1_2.rst,signoff,136301,,,,,4.8,0.0,5.0,,0,0,make signoff from a clean clone of d95306d (grid pads on tracks; V1 cut pitch 0.54 um; ECO swaps only); detailed route 58.1 min at 33.28 GB; ECO 5 min without routing; 117 swaps; SIGNOFF FAIL on electrical (17 pins of net18202 at 0.3399 ns against 0.32 ns at SS); routing check passed; core latency 344.4/259.4 ps and skew 50.3/65.1 ps at SS/FF; 7217 hold buffers
rel12a,release_1_2.rst,signoff,136303,21747,18954,280.6 x 216.0,55.4,8.6,0.0,5.6,,0,0,release 1.2: make signoff from a clean clone of b91a7dc with an empty build folder (3:22:37; peak 34.38 GB); detailed route 69.1 min at 33.58 GB with 0 violations; ECO 138 swaps and no router; SIGNOFF PASS (29 passed with the lock); core latency 344.2/259.4 ps and skew 50.6/65.3 ps at SS/FF; IR 2.54%/2.82%; 7217 hold buffers
slew12,release_1_2.rst,route,,,,,,,,,,,,probes on copies of cand12a databases: net18202 had 15 loads after placement and 36 after the global-route stage removed place18202 (351.8 ps at 29 pins with global-route parasitics; 372.8 ps routed); repair_design on that database put 2 buffers on it and left no pin over 288 ps; the global-route stage with flow/grt_repair.tcl from the tree database did the same (12:48 min; 4.28 GB); the ECO stop failed the stage on the routed database (17 pins)
rel12b,release_1_2.rst,signoff,136303,21747,18954,280.6 x 216.0,55.4,8.6,0.0,5.6,,0,0,release 1.2 second build: make signoff from another clean clone of b91a7dc with an empty build folder; run beside rel12a (05:00 to 08:13 UTC; 3:13:14; peak 32.58 GB); detailed route 73.9 min at 31.82 GB; every stage database and the final database (MD5 4143ef6b) and all nine hand-off checksums equal to rel12a's; SIGNOFF PASS (29 passed)
rel12a_release,release_1_2.rst,signoff,,,,,,,,,,,,signoff run --release on rel12a's results (07:18:51 to 07:58:31 UTC): SIGNOFF PASS (30 passed; lock 2 of 2; record 18 of 18)
spares_trial,release_1_3.rst,placement,136898,,18285,,,,,,,,,spares put on a copy of rel12a's global placement by flow/spares.tcl: 83 groups (39 on a 30 um grid; 44 on control flops) with 1743 gates and 224 flops; 260.8 um2 or 1.43% of standard-cell area; every control flop within 24.4 um of each kind and of a spare flop of its clock; a first spread with groups at unit medians left 53.7 um
ir_grid,ir_grid_1_3.rst,signoff,,,,,,,,,,,,grids rebuilt on copies of rel12a's final database and solved by the sign-off's IR scripts: 1.1 grid 2.41%/2.54%; 1.1 with 1.2's V1 pitch 2.54%/2.82%; 1.1 with on-track pads 2.34%/2.54%; 1.2 2.54%/2.82% (equal to sign-off); M5 every 7.2 um 1.69%/1.81% (run m5p72); M5 every 5.4 um the same (run m5p54)
eco_route_trial,eco_route_trial.rst,route,,,,,,,,,,0,,eco/eco_route.sh on a copy of rel12a's final database with 20 nets changed: 7 min 03 s at a peak of 8.46 GB; router 71 then 0 violations; 138412 other nets unchanged; a copy with one other net's wire deleted failed the check
backlog_case,backlog_repeat.rst,bench,,,,,,,,,,,,bench case on copies: break run fails on the released RTL (block carrier 0 ts 00050300 sent again); passes with eco/replay_unsent_load.patch; fails with the planted fault; two variants (live request at D+18; combiner held off) fail with the fix and are kept in eco/misses
rel13a,release_1_3.rst,placement,,,,,,,,,,,,make signoff from a clean clone of c6f3bb7 (14:19 UTC); stopped by hand in detailed placement after CI on the same commit stopped there on 4142 unconnected supply pins of the dont_touch spares; fixed in a2093fc
rel13b,release_1_3.rst,cts,137855,21972,,280.6 x 216.0,,-69.8,-2062.1,-10.6,,,,make signoff from a clean clone of a2093fc (14:41 UTC); 84 spare groups with 1764 gates and 235 flops; placement figures estimated (rel12a -70.2/-3684.4/-10.4); tree stage 25:07 min with 6547 hold buffers and 118 at scan repair; in global routing when work stopped; not signed off
rel13c,release_1_3.rst,eco,137855,,,280.6 x 216.0,,+4.8,0.0,+5.5,,,0,make signoff from a clean clone of 708a309 (16:28 UTC); databases to global route equal to rel13b's; router 66.9 min with 0 violations and its step at 34.69 GB (1.2: 34.38 GB); the flow's ECO stage swapped 97 cells and stopped on 9 loads of net18773 at 321 to 327 ps at SS (limit 320); slacks are the ECO stage's own after its swaps; not signed off
eco_map_trial,eco_map_trial.rst,route,,,,,,-37.7,-477,,,,,eight ways of mapping the backlog fix onto spares on copies of rel13b's global-route database (equal to rel13c's); worst estimated setup slack from -564.2 to -37.7 ps against the base's -32.4 ps; the last one built by eco/eco_map.py (58 spares); equiv with the patched RTL's synthesis passed on its layout
eco_routed_trial,release_1_4.rst,route,,,,,,,,,,,3,eco/eco_layout.sh on rel13c's routed database before its ECO stage: mapping and edit as in eco_map_trial (215 pins and 127 nets); the route of the 127 nets left 3 M2 shorts at three spares' pins after 2025.5 s at 12.35 GB beside two other runs; the second round without those spares (129 nets) routed with 0 violations in 1013.7 s at 11.08 GB and passed the check that no other net changed
rel14c,release_1_3.rst,signoff,138887,,19256.9,280.6 x 216.0,55.9,+3.4,0.0,+4.9,,,0,clean clone of bb82805 moved to 0efab11 during detailed routing and rerun from global routing in its folder; router 61.5 min at 33.63 GB and the step 34.43 GB (1.2: 34.38); 97 swaps; SIGNOFF PASS with 29 checks; IR 1.69%/1.81%; clock report SS 339.9 ps/59.2 ps and FF 256.9 ps/71.0 ps; 1999 spares with 4.28 uW of leakage at TT; its ECO step stopped by hand
eco14,release_1_4.rst,route,,,,,,,,,,,2,make eco-layout at 330649e on a copy of rel14c's final database with three spares avoided: mapping and edit passed (58 spares and 129 nets); route held 2 violations from pass 6 to 37 and was stopped by hand at 21:37 UTC for the release run of 1.3
rel15a,repaired_layout.rst,final,142534,21853,19640.4,280.6 x 216.0,56.5,+5.7,0.0,+1.0,,0,0,make signoff from a clean clone of 8536979 (repaired RTL and shift constraints with scan_en free) with an empty build folder; final database at 13:19 UTC after 2:29; router 64.5 min at 35.19 GB; ECO stage 65 swaps; its own sign-off stopped by hand because the commit's planted fault of the backlog fix no longer failed the bench
rel15s,repaired_layout.rst,signoff,142534,21853,19640.4,280.6 x 216.0,56.5,+5.7,0.0,-41.8,,0,0,make signoff from a clean clone of 3f3e601 on rel15a's build folder (every stage up to date); SIGNOFF FAIL with 27 passed: shift hold -41.8 ps at SS on scan_en into SE pins and the shift mode's reset crossings unlisted; func hold +28.3/+11.9/+1.0 ps at SS/TT/FF; IR 1.82%; clock report within 350 ps and 80 ps at SS and FF; scan shift and hand-off passed
rel15t,repaired_layout.rst,signoff,142534,21853,19640.4,280.6 x 216.0,56.5,,,,,,,signoff run --only crossings slack sdc constrained exceptions from a clean clone of d71aa2b on rel15a's databases: crossings 13 of 13, slack 42 of 42, exceptions 3 of 3, constrained 19 of 19 and sdc 24 of 24 with the scan flops' SE pins held at 1 and the shift reset crossings listed
rel16a,layout_4b8b120.rst,placement,134859,,,280.6 x 216.0,,-42.8,-1324.7,-8.7,,not run,not run,make signoff from a clean clone of 394d622 with an empty build folder; SS placed with ideal clocks; worst paths from the aligners' wait search ahead of the 16-way slot lookups into e1_*; stopped during clock-tree synthesis
rel17a,layout_4b8b120.rst,cts,138392,,,280.6 x 216.0,,-65.5,-6114.6,-8.7,,not run,not run,make signoff from a clean clone of bae71a1 (slot lookups in parallel) with an empty build folder; placed -65.5 ps from u_align_w.run_index into cmd_ts and u_comb_e.rem_count into the history banks; clock-tree stage's repair from -93.7 ps to +0.057 ps; stopped during hold repair for the build of 4b8b120
rel18a,layout_4b8b120.rst,route,138626,,,280.6 x 216.0,,+0.107,0.0,,,0,0,make signoff from a clean clone of 4b8b120 with an empty build folder (16:30 UTC); placed -39.4 ps; clock-tree repair -86.1 to +0.036 ps; global route 0 overflow +0.107 ps; router 59.0 min 0 violations peak 36.15 GB; stopped in the ECO stage on two west_rx_clk leaf inputs at 321.34 ps against 320 ps at SS
rel18s,layout_4b8b120.rst,signoff,147253,22077,20183.8,280.6 x 216.0,57.4,+7.4,0.0,+1.2,,0,0,make signoff from a clean clone of c508f90 on rel18a's build folder (ECO stage swaps west_rx_clk's 46 leaf buffers to LVT); SIGNOFF FAIL with 28 passed: clock slew 62.2 ps at TT against 60 ps on 12 sinks of clknet_leaf_11_ring_tx_clk; setup +7.4/+140.6/+177.9 ps and hold +15.2/+9.4/+1.2 ps at SS/TT/FF; IR 1.81%; power 113.7 mW; clock report within 350/80 ps at SS (337.5/75.4) and FF (247.2/65.0)
rel19a,layout_dc37f59.rst,signoff,147316,22077,20190.0,280.6 x 216.0,57.4,+5.5,0.0,+1.6,,0,0,make signoff from a clean clone of 3234144 (RTL of 4b8b120; clock leaves wider than 70 um split) with an empty build folder (22:03 UTC); SIGNOFF PASS with 29 checks; clock slew 46.3 ps at TT; setup +5.5/+137.0/+176.4 ps and hold +21.9/+9.9/+1.6 ps at SS/TT/FF; IR 1.81%; 113.8 mW; clock report 339.0/74.6 ps at SS and 248.6/65.3 ps at FF; router 58.8 min 36.4 GB
rel19b,layout_dc37f59.rst,signoff,149862,22457,20526.5,280.6 x 216.0,58.0,+3.2,0.0,+4.3,,0,0,make signoff from a clean clone of dc37f59 (head final scheduling and cross-port MERGE finals) with an empty build folder (23:25 UTC); SIGNOFF PASS with 29 checks in 2 h 57 min; placed -56.6 ps; clock-tree repair to +0.130 ps with 6715 hold buffers; global route +0.190 ps; router 61.9 min 0 violations 36.7 GB; ECO -15.9 to +3.2 ps with 159 swaps; setup +3.2/+136.1/+174.0 ps and hold +13.2/+13.6/+4.3 ps at SS/TT/FF; clock slew 43.3 ps; IR 1.82%; 114.4 mW; clock report 341.8/66.0 ps at SS and 249.8/59.2 ps at FF
rel20b,release_1_6.rst,signoff,150175,22457,20562.8,280.6 x 216.0,58.0,+3.4,0.0,+6.1,,0,0,make signoff from a clean clone of b90795b (head mends 64caeda and 679b8a3) with an empty build folder (04:10 UTC); SIGNOFF PASS with 29 checks in 2 h 58 min; placed -55.3 ps; global route +0.072 ps; router 64.9 min 0 violations 36.6 GB; ECO -16.0 to +3.4 ps with 189 swaps; setup +3.4/+131.6/+176.1 ps and hold +17.9/+11.1/+6.1 ps at SS/TT/FF; clock slew 51.9 ps; IR 1.82%; 114.6 mW; clock report 336.7/76.8 ps at SS and 244.6/64.0 ps at FF; spare reach up to 29.2 um
rel20c,release_1_6.rst,clock report,,,,280.6 x 216.0,,+3.8,0.0,+5.4,,0,0,make scan-repair then make signoff from a clean clone of 7dbb8ec (spares placed to 21 um) with an empty build folder (05:16 UTC); router 71.3 min 0 violations 36.0 GB; ECO -27.3 to +3.8 ps with 196 swaps; clock report FAIL at SS on 80.5 ps of core skew (FF passed); spare reach up to 23.5 um; stopped before its sign-off ended; the 21 um reach reverted in b8fd02e
two_slot_base_place,two_slot_place.rst,placement,156496,,,,59,-229.1,-244920.8,,,not run,not run,SS placed with ideal clocks; RTL of 7aab1d6; combiner read request through the history bank grant into wd_in and the write-back store enables
two_slot_place,two_slot_place.rst,placement,156417,,,,59,-64.3,-6706.7,,,not run,not run,SS placed with ideal clocks; RTL of d8f947e; 430 endpoints; aligner release_remote into the issue priority and the history ingress head into wd_in remain
rel21c,layout_edc9ed9.rst,eco,156496,,,280.6 x 216.0,59.0,-75.5,-3260.2,+1.3,,0,,make signoff from a clean clone of edc9ed9 (early send of burst finals and two-slot combiners) with an empty build folder (11:09 UTC); placed -229.1 ps; tree repair -71.9 ps (1675 endpoints); global route -72.2 ps (791); router 75.3 min 0 violations 39.4 GB; ECO -93.0 to -75.5 ps with 878 swaps; setup missed at SS; clock report FAIL at SS on 90.5 ps of core skew; sign-off stopped when the disk filled after equiv crossings coverage lvs and gatesim passed
rel22a,layout_0f4e98b.rst,signoff,156407,23877,22597.9,280.6 x 216.0,61.4,+3.6,0.0,+5.3,,0,0,make signoff from a clean clone of a0fe722 with an empty build folder (16:44 UTC) moved to 0f4e98b (ECO script) during global routing; placed -64.3 ps; tree repair +0.11 ps; router 80.8 min 0 violations 39.1 GB; ECO -16.2 to +3.6 ps with 109 swaps; clock report PASS at SS 329.8/70.9 ps and FF 244.7/67.9 ps; SIGNOFF FAIL with 26 passed: rtl (5370 registers unproved) and clocks (TT clock slew 64.7 ps on one west-side leaf)
rel23a,layout_75a2300.rst,signoff,155884,23868,22617.5,280.6 x 216.0,61.4,+5.2,0.0,+2.9,,0,0,make signoff from a clean clone of 75a2300 (synthesis with -nordff; leaf split bound 45 um) with an empty build folder (23:24 UTC); placed -120.6 ps; tree repair +0.11 ps; global route repair -2.5 ps with a 10 ps margin; router 103.7 min 0 violations 40.5 GB; ECO -14.1 to +5.2 ps with 239 swaps (40 for the core skew 84.6 to 73.5 ps); clock report PASS at SS 334.4/73.5 ps and FF 243.8/74.8 ps; SIGNOFF FAIL with 27 passed (rtl passes): clocks (TT clock slew 125.3 ps on spare_41_flop_ring_tx_clk hung from a branch net)
rel24a,layout_222be94.rst,signoff,157697,24014,22727.6,280.6 x 216.0,61.6,+6.4,0.0,+5.0,,0,0,make signoff from a clean clone of 222be94 (RTL of d2b390a; leaf buffer for flops on any clock net above the leaves) with an empty build folder (06:16 UTC); placed -135.4 ps; tree repair -7.1 ps; router 110.3 min 0 violations 40.2 GB; ECO -9.0 to +6.4 ps with 112 swaps (3 for the core skew 74.1 to 71.4 ps); clock report PASS at SS 344.8/71.4 ps and FF 251.3/65.0 ps; SIGNOFF FAIL with 28 passed: clocks (TT clock slew 101.5 ps at u_history.g_wb[0].head_data[97] on a leaf part; 7 pins over)
