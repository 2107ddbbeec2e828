run,date,design,outline_um,stage,cells,wns_core_clk_ps,wns_lnk_clk_ps,wns_hclk_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,record
standin_place,2026-12-19,stand-in,310x194,global placement,27929,69.8,-259.3,1579.6,-1273.0,19.7,0.099,not run,4443.9,40.8,8.2,
first_synthesis,2026-12-19,RTL,,synthesis,168858,2 (estimate),,,,,,,23191,,,first_synthesis.rst
base_floorplan,2026-12-19,RTL,310x194,floorplan,168858,,,,,,,,23506,72.5 (before scan),,outline_grown.rst
placed_400x250,2026-12-20,RTL,400x250,global placement,179675,-55.8,2235.2,1621.2,-2165.9,-5.3,0.0995,not run,27158.2,47.3,4.5,first_placement.rst
placed_400x250_b,2026-12-20,RTL (later),400x250,global placement,164345,-129.7,2109.4,1691.2,-4577.3,-5.3,,not run,24650.1,44.8,2.9,first_placement.rst
clock_gating,2026-12-20,RTL,,synthesis,132659,-30 (estimate),,,,,,,39120.5,,,clock_gating.rst
gated_global,2026-12-20,RTL,400x250,global placement,139583,-140.0,2138.9,1661.6,-920.8,-5.3,0.0998,not run,22120.0,42.25,4.49,placement_repair.rst
gated_repaired,2026-12-20,RTL,400x250,detailed placement,139231,6.5,2143.2,1651.6,0.0,-5.3,,not run,22097.1,42.22,4.73,placement_repair.rst
clock_gating_b,2026-12-20,RTL (later),,synthesis,133036,-31 (estimate),,,,,,,39166.5,,,clock_gating.rst
gated_global_b,2026-12-20,RTL (later),400x250,global placement,140000,-120.7,2073.0,1578.7,-223.7,-5.2,0.0990,not run,22159.5,42.29,4.60,placement_repair.rst
gated_repaired_b,2026-12-20,RTL (later),400x250,detailed placement,139478,-29.8,2040.9,1616.0,-70.1,-5.2,,not run,22093.2,42.22,4.15,placement_repair.rst
tree_first,2026-12-20,RTL (later),400x250,clock tree,161708,-34.8,2106.1,1605.1,-301362.5,2.1,,not run,24307.6,44.44,5.39,clock_tree.rst
clock_tree,2026-12-20,RTL (later),400x250,clock tree,156722,33.6,2038.0,1606.9,0.0,9.7,,not run,23754.3,43.88,5.15,clock_tree.rst
groute_first,2026-12-20,RTL (later),400x250,global route,160113,27.1,2029.1,1616.3,0.0,10.1,1 track,not run,,44.17,5.04,global_route.rst
global_route,2026-12-20,RTL (later),400x250,global route,160106,27.9,2029.4,1616.3,0.0,10.0,0,not run,24044.4,44.17,5.04,global_route.rst
route_first,2026-12-20,RTL (later),400x250,detailed route,160106,29.3,2053.8,1627.4,0.0,6.4,,13065,24044.4,44.17,5.04,detailed_route.rst
detailed_route,2026-12-20,RTL (later),400x250,detailed route,160106,29.3,2053.8,1627.4,0.0,6.4,,637,24044.4,44.17,5.04,detailed_route.rst
fifo_pins_m5,2026-12-20,RTL (later),400x250,detailed route,160106,,,,,,,4,24044.4,44.17,5.04,fifo_pins.rst
fifo_pins_v4,2026-12-20,RTL (later),400x250,detailed route,160106,29.8,2053.1,1626.9,0.0,6.4,,0,24044.4,44.17,5.04,fifo_pins.rst
final_fill,2026-12-20,RTL (later),400x250,fill,160106,,,,,,,0,24044.4,44.17,5.04,fill_and_gds.rst
placed_final,2026-12-20,RTL 6a957f4,400x250,detailed placement,139304,-12.0,2055.8,1567.9,-12.0,-5.3,,not run,22183.4,42.31,4.51,placement_repair.rst
full_pass,2026-12-20,RTL d620d20,400x250,GDS,160064,41.8,2030.9,1595.5,0.0,-1.6,0,0,24149.9,44.28,5.49,full_pass.rst
signoff_timing,2026-12-20,RTL d620d20,400x250,sign-off timing,160064,57.6,,,,-6.4,,,,,,signoff_timing.rst
scenes_400x250,2026-12-20,RTL d620d20,400x250,GDS,160627,18.5,2095.5,1600.3,0.0,4.6,0,0,24037.2,44.16,4.14,base_outline.rst
base_376x235,2026-12-20,RTL d620d20,376x235,GDS,161956,39.3,2023.0,1598.1,0.0,9.2,0,0,24116.2,50.09,6.99,base_outline.rst
final_pass,2026-12-20,RTL f645e2e (commit 0fa8422),376x235,whole sign-off (killed for memory after 3 h 15 min; drc unfinished),161223,17.2,2131.1,1633.6,0.0,8.1,0,0 (router),24116.2,50.09,5.96,final_pass.rst
port_buffers_kept,2026-12-20,RTL f645e2e (commit fee51af),376x235,GDS,160420,14.7,2031.6,1595.0,0.0,7.8,0,0,24075.9,50.05,4.39,final_pass.rst
m8_holes,2026-12-20,RTL f645e2e (grid variant not kept),376x235,detailed route,160420,14.7,2031.5,1595.0,0.0,7.8,0,972,24075.9,50.05,4.39,ir_drop.rst
m8_ribbons,2026-12-20,RTL f645e2e (commit af0e475),376x235,GDS and sign-off ir and lvs,160417,16.1,2032.3,1593.3,0.0,7.2,0,0,24077.1,50.05,4.49,ir_drop.rst
reset_port_buffers,2026-12-20,RTL f645e2e (port buffers on the reset pins),376x235,GDS,159326,15.6,2126.2,1655.7,0.0,6.9,0,0,23996.7,49.96,6.09,final_pass.rst
whole_signoff_1,2026-12-20,RTL f645e2e (commit a8c4869),376x235,whole sign-off (SIGNOFF FAIL: a stale pending row and no record; VSS drop 3.43% open),159326,15.6,2126.2,1655.7,0.0,6.9,0,0,23996.7,49.96,6.09,whole_signoff.rst
wide_straps,2026-12-20,RTL f645e2e (commit d425587),376x235,whole sign-off (SIGNOFF PASS),159471,8.5,2125.0,1656.4,0.0,8.4,0,0,23990.3,49.95,5.22,whole_signoff.rst
short_trial,2026-12-20,RTL f645e2e (flow of 9a319dd; CORE_HEIGHT 209.52; 6 threads; pins not kept),376x209.5,GDS,162559,28.6,2058.8,1653.9,0.0,7.6,0,0,24239.2,56.32,4.81,short_outline_trial.rst
short_build_1,2026-12-20,RTL f645e2e (commit 055edb3; base pins and scan order kept),376x209.52,GDS (frozen logic FAIL: 23314 registers behind rebuilt cones),162011,30.8,2058.2,1662.8,0.0,7.9,0,0,24162.4,56.22,5.24,short_revision.rst
short_build_2,2026-12-20,RTL f645e2e (commit cb617d6; repairs keep the logic),376x209.52,GDS (sign-off frozen and timing pass),161576,16.6,2159.0,1655.5,0.0,1.8,0,0,24071.9,56.11,5.68,short_revision.rst
make_signoff_short,2026-12-20,RTL f645e2e (commit 4098991; make signoff on a clean clone),376x209.52,whole sign-off (SIGNOFF PASS),161576,16.6,2159.0,1655.5,0.0,1.8,0,0,24071.9,56.11,5.68,make_signoff.rst
make_signoff_base,2026-12-20,RTL f645e2e (commit 4098991; make signoff on a clean clone),376x235,whole sign-off (SIGNOFF PASS),159471,8.5,2125.0,1656.4,0.0,8.4,0,0,23990.3,49.95,5.22,make_signoff.rst
release_short,2026-12-21,RTL f645e2e (release 1.0 at commit 83e200a; make signoff --release on a clean clone),376x209.52,whole sign-off with the release bars (SIGNOFF PASS),161576,16.6,2159.0,1655.5,0.0,1.8,0,0,24071.9,56.11,5.68,release.rst
release_base,2026-12-21,RTL f645e2e (release 1.0 at commit 83e200a; make signoff --release on a clean clone),376x235,whole sign-off with the release bars (SIGNOFF PASS),159471,8.5,2125.0,1656.4,0.0,8.4,0,0,23990.3,49.95,5.22,release.rst
eco1_build1,2026-12-21,RTL f645e2e (ECO 1 build 1 on release 1.0's routed shortened revision; commit f992baf),376x209.52,ECO: 371 hold buffers routed and filled (flow timing),161947,16.5,2158.1,1655.0,0.0,11.3,0,0,24099.0,56.14,5.67,eco1.rst
feedthrough_release_short,2026-12-21,release 1.0 shortened layout (commit 83e200a) with a wire on every reserved M7 track,376x209.52,sign-off timing with feedthroughs (setup at SS; hold worst of SS TT FF),161576,21.6,2194.9,1669.7,0.0,8.2,-,not run,24071.9,56.11,5.68,feedthrough_timing.rst
feedthrough_eco1_build1,2026-12-21,ECO 1 build 1 layout (commit f992baf) with a wire on every reserved M7 track,376x209.52,sign-off timing with feedthroughs (hold 9.6 ps in shift at FF: below the ECO's goal),161947,21.6,2194.9,1669.7,0.0,9.6,-,not run,24099.0,56.14,5.67,feedthrough_timing.rst
eco1_whole_build1,2026-12-21,ECO 1 build 1 layout (commit f992baf),376x209.52,whole sign-off stopped by the out-of-memory killer after 61 min (17 checks passed),161947,-,-,-,-,-,-,-,24099.0,56.14,5.67,eco1.rst
eco1_build2,2026-12-21,RTL f645e2e (ECO 1 build 2; commit 4b1ffb2),376x209.52,ECO: 412 hold buffers routed and filled (flow timing),161988,16.5,2158.1,1655.0,0.0,11.3,0,0,24102.0,56.14,5.67,eco1.rst
eco1_whole_build2,2026-12-21,ECO 1 build 2 layout (commit 4b1ffb2),376x209.52,whole sign-off (SIGNOFF PASS; 29 checks),161988,30.1,2205.1,1666.7,0.0,12.0,0,0,23834.0,56.14,5.67,eco1.rst
feedthrough_eco1_build2,2026-12-21,ECO 1 build 2 layout (commit 4b1ffb2) with a wire on every reserved M7 track,376x209.52,sign-off timing with feedthroughs (slack 36 of 36 passed),161988,21.6,2194.9,1669.7,0.0,12.0,-,not run,24102.0,56.14,5.67,feedthrough_timing.rst
release11_eco1,2026-12-21,RTL f645e2e (release 1.1 at commit 28072a2; make signoff --release on a clean clone; layout after ECO 1),376x209.52,whole sign-off with the release bars (SIGNOFF PASS; 30 checks),161988,30.1,2205.1,1666.7,0.0,12.0,0,0,23834.0,56.14,5.67,release_1_1.rst
release11_base,2026-12-21,RTL f645e2e (release 1.1 at commit 28072a2; make signoff --release on a clean clone),376x235,whole sign-off with the release bars (SIGNOFF PASS; 29 checks),159471,8.5,2125.0,1656.4,0.0,8.4,0,0,23990.3,49.95,5.22,release_1_1.rst
eco1_drc_seed1,2026-12-21,layout after ECO 1 (release 1.1 at commit 28072a2),376x209.52,drc check only with --seed 1 (172 of 858 windows; pass),161988,-,-,-,-,-,-,0 beyond stock rules,23834.0,56.14,5.67,eco1.rst
eco1_drc_seed2,2026-12-21,layout after ECO 1 (release 1.1 at commit 28072a2),376x209.52,drc check only with --seed 2 (172 of 858 windows; pass),161988,-,-,-,-,-,-,0 beyond stock rules,23834.0,56.14,5.67,eco1.rst
hold_margin16_base,2026-12-22,RTL f645e2e (released; flow trial with HOLD_SLACK_MARGIN 16),376x235,detailed route (flow timing),164124,37.8,-,-,0.0,10.7,0,0,24402.6,50.42,-,second_freeze.rst
hold_margin16_short,2026-12-22,RTL f645e2e (released; flow trial with HOLD_SLACK_MARGIN 16),376x209.52,detailed route (flow timing),165901,15.1,-,-,0.0,4.0,0,0,-,56.55,-,second_freeze.rst
routed_hold_base,2026-12-22,RTL f645e2e (released; flow of 6aeda2b with the routed hold stage),376x235,5_3_hold: 597 hold buffers (flow timing),160068,8.5,-,-,0.0,13.0,0,0,-,50.00,-,second_freeze.rst
routed_hold_short,2026-12-22,RTL f645e2e (released; flow of 6aeda2b with the routed hold stage),376x209.52,5_3_hold: 553 hold buffers (flow timing),162129,16.6,-,-,0.0,12.9,0,0,-,56.16,-,second_freeze.rst
second_freeze_base,2026-12-22,RTL c316ec9 (make signoff on commit b583954),376x235,GDS (flow timing after 5_3_hold; 631 hold buffers),171560,15.2,2260.0,1623.1,0.0,13.0,0,0,25555.3,51.72,4.23,second_freeze.rst
second_freeze_short,2026-12-22,RTL c316ec9 (make signoff on commit b583954),376x209.52,GDS (flow timing after 5_3_hold; 684 hold buffers),171693,41.1,2189.5,1646.2,0.0,12.8,0,0,25499.0,57.92,6.24,second_freeze.rst
signoff_second_short,2026-12-22,RTL c316ec9 (make signoff on commit b583954),376x209.52,whole sign-off (SIGNOFF FAIL: goals hold_slack_ns 0.0060 under 0.010; sign-off timing),171693,55.7,-,-,0.0,6.0,0,0,25231.1,57.92,6.24,second_freeze.rst
signoff_second_base,2026-12-22,RTL c316ec9 (make signoff on commit b583954),376x235,whole sign-off (SIGNOFF PASS; 28 checks; sign-off timing),171560,28.1,-,-,0.0,11.1,0,0,25261.4,51.72,4.23,second_freeze.rst
hold_extraction_base,2026-12-22,RTL c316ec9 (make signoff on commit 035f2c7),376x235,GDS (5_3_hold timed on sign-off's extraction; 908 hold buffers),171837,22.4,2293.9,1630.0,0.0,12.8,0,0,25575.5,51.75,4.22,hold_extraction.rst
hold_extraction_short,2026-12-22,RTL c316ec9 (make signoff on commit 035f2c7),376x209.52,GDS (5_3_hold timed on sign-off's extraction; 1022 hold buffers),172031,50.7,2227.9,1658.6,0.0,12.9,0,0,25523.7,57.95,6.23,hold_extraction.rst
signoff_third_short,2026-12-22,RTL c316ec9 (make signoff on commit 035f2c7),376x209.52,whole sign-off (SIGNOFF PASS; 29 checks; sign-off timing),172031,55.7,-,-,0.0,11.4,0,0,25255.8,57.95,6.23,hold_extraction.rst
signoff_third_base,2026-12-22,RTL c316ec9 (make signoff on commit 035f2c7),376x235,whole sign-off (SIGNOFF PASS; 28 checks; sign-off timing),171837,28.1,-,-,0.0,12.5,0,0,25281.6,51.75,4.22,hold_extraction.rst
third_freeze_base,2026-12-22,RTL 78dff29 (make gds on commit 48a5e08),376x235,GDS (5_3_hold on sign-off's extraction; 770 hold buffers),170732,50.1,2323.9,1612.7,0.0,13.0,1,0,25473.9,51.63,4.90,third_freeze.rst
third_freeze_short,2026-12-22,RTL 78dff29 (make gds on commit 48a5e08),376x209.52,GDS (5_3_hold on sign-off's extraction; 952 hold buffers),172590,36.2,2277.1,1620.1,0.0,13.0,4,0,25603.9,58.05,5.08,third_freeze.rst
signoff_fourth_short,2026-12-22,RTL 78dff29 (make signoff on commit c3a1271),376x209.52,whole sign-off (SIGNOFF PASS; 29 checks; sign-off timing),172590,43.2,-,-,0.0,13.0,4,0,25336.0,58.05,5.08,third_freeze.rst
signoff_fourth_base,2026-12-22,RTL 78dff29 (make signoff on commit c3a1271),376x235,whole sign-off (SIGNOFF PASS; 28 checks; sign-off timing),170732,53.6,-,-,0.0,8.5,1,0,25179.9,51.63,4.90,third_freeze.rst
fourth_freeze_base,2026-12-23,RTL 769953b (make gds on commit 769953b),376x235,GDS (5_3_hold on sign-off's extraction; 734 hold buffers),171532,39.0,2166.2,1668.4,0.0,13.0,1,0,25554.2,51.72,4.35,fourth_freeze.rst
fourth_freeze_short,2026-12-23,RTL 769953b (make gds on commit 769953b),376x209.52,GDS (5_3_hold on sign-off's extraction; 1183 hold buffers),172810,25.5,2173.9,1665.1,0.0,12.9,2,0,25562.5,58.00,4.79,fourth_freeze.rst
signoff_fifth_short,2026-12-23,RTL 769953b (make signoff --release on commit ca2c782),376x209.52,whole sign-off (SIGNOFF PASS; 30 checks; sign-off timing),172810,26.3,-,-,0.0,10.4,2,0,25294.6,58.00,4.79,fourth_freeze.rst
signoff_fifth_base,2026-12-23,RTL 769953b (make signoff --release on commit ca2c782),376x235,whole sign-off (SIGNOFF PASS; 29 checks; sign-off timing),171532,39.2,-,-,0.0,12.1,1,0,25260.2,51.72,4.35,fourth_freeze.rst
