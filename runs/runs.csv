run,stage reached,clk_core setup wns (ps),clk_core setup tns (ps),worst hold (ps),overflow (placement or global route),drc count,area (um2),record
r01_first_synthesis,synthesis,+1 (estimate),0 (estimate),,,,16806.7 (cells and macros),r01_first_synthesis.rst
r02_stage_checks,global placement (checks failed),-529.9,-69169.0,+21.3,0.099,not routed,19043,r02_stage_checks.rst
r03_first_placement,detailed placement,+33.3,0.0,+23.4,0.099,not routed,19221,r03_first_placement.rst
r04_first_route,detailed route (markers left),+17.1 (global route),0 (global route),+12.8 (global route),109 gcells (global route),1419,19107,r04_first_route.rst
r05_pin_access,detailed route,+21.2 (global route),0 (global route),+8.8 (global route),65 gcells (global route),1509 then 0,19070,r05_pin_access.rst
r06_first_signoff_partial,partial sign-off,+67.8 (extracted),0 (extracted),-472.6 (sign-off shift SS),110 gcells (global route),0,19070,r06_first_signoff_partial.rst
r07_shift_clock,partial sign-off,+49.8 (sign-off),0 (sign-off),-91.8 (sign-off shift SS),74 gcells (global route),0,19035,r07_shift_clock.rst
r08_first_signoff,whole sign-off (fail),+40.1 (sign-off),0 (sign-off),-6.5 (sign-off shift FF),93 gcells (global route),0,19128,r08_first_signoff.rst
r09_forwarded_clock,partial sign-off,+55.5 (sign-off),0 (sign-off),-10.5 (sign-off shift FF),not kept,0,19139,r09_forwarded_clock.rst
r10_forwarded_clock,partial sign-off (slack passes),+44.5 (sign-off),0 (sign-off),+4.2 (sign-off),84 gcells (global route),0,19285,r09_forwarded_clock.rst
r11_rebuild_current_rtl,partial sign-off (slack and electrical fail),+12.9 (sign-off),0 (sign-off),-126.0 (sign-off shift SS),not read,0,19203,r11_rebuild_current_rtl.rst
r12_one_command_rebuild,partial sign-off (shift hold fails),+39.9 (sign-off),0 (sign-off),-15.6 (sign-off shift FF),not read,0,19182,r12_one_command_rebuild.rst
r13_clock_sources,detailed route (flow figures only),+10.5 (flow extracted),0 (flow extracted),-8.8 (flow clk_half_out window),not read,0,not read,r13_clock_sources_and_eco.rst
r14_routed_eco,partial sign-off (electrical fails),+46.2 (sign-off),0 (sign-off),+5.5 (sign-off shift FF),not read,0,not read,r13_clock_sources_and_eco.rst
r16_eco_margins,partial sign-off (electrical fails),+26.2 (sign-off),0 (sign-off),+4.0 (sign-off shift FF),not read,0,not read,r13_clock_sources_and_eco.rst
r17_scan_enable_slew,partial sign-off (3 slew pins),+39.0 (sign-off),0 (sign-off),+4.2 (sign-off),not read,0,not read,r13_clock_sources_and_eco.rst
r20_whole_signoff,whole sign-off (only two stale pending rows fail),+36.2 (sign-off),0 (sign-off),+15.1 (sign-off func FF),not read,0,14322.5,r13_clock_sources_and_eco.rst
r21_release_1_0,release sign-off (SIGNOFF PASS from a clean clone),+36.2 (sign-off),0 (sign-off),+15.1 (sign-off func FF),not read,0,14322.5,r21_release_1_0.rst
r22a_patch_mean_of_pins,functional ECO (flow extraction; cells at the mean of all their pins),-10.5 (flow after ECO rounds; -134.7 before the func round),not read,+15.0 (flow func FF),not read,0,not read,r22_release_1_1.rst
r22b_patch_isolated,functional ECO (flow extraction; isolation buffers and NOR merge),+8.3 (flow),0 (flow),+15.0 (flow func FF),not read,0,not read,r22_release_1_1.rst
r22_release_1_1_record,whole sign-off of the patched layout with --record (SIGNOFF PASS; frozen judged),+24.5 (sign-off),0 (sign-off),+15.1 (sign-off func FF),not read,0,14325.8,r22_release_1_1.rst
r23_release_1_1,release sign-off of the patched layout (SIGNOFF PASS from a clean clone; frozen judged),+24.5 (sign-off),0 (sign-off),+15.1 (sign-off func FF),not read,0,14325.8,r22_release_1_1.rst
r24_power_1_1,analysis of release 1.1 power (no layout),,,,,,,r24_power_1_1.rst
r25a_memory_gates,"routed layout, memory gates only (working copy)",+8.4 (flow),0 (flow),not read,not read,0,not read,r25_release_2_0.rst
r25e_density_050,"routed layout, all gates, density 0.50 (working copy)",+8.3 (flow),0 (flow),+15.3 (flow func FF),not read,0,not read,r25_release_2_0.rst
r25f_per_entry_registers,detailed route failed (working copy),not read,not read,not read,68842 tracks (first routes),509,not read,r25_release_2_0.rst
r25_release_2_0_record,whole sign-off of release 2.0 with --record (SIGNOFF PASS; power goal and frozen judged),+36.0 (sign-off),0 (sign-off),+14.8 (sign-off func FF),38463 tracks (first routes),0,13546.4,r25_release_2_0.rst
r26_release_2_0,"release sign-off of release 2.0 (SIGNOFF PASS from a clean clone of e5b078d; power goal, frozen and record judged)",+36.0 (sign-off),0 (sign-off),+14.8 (sign-off func FF),not read,0,13546.4,r25_release_2_0.rst
r27_grade_measure,"release 2.0's layout timed at 1.125 GHz (sign-off --only timing, working copy)",-75.1 (sign-off),-2139 (sign-off),+14.8 (sign-off func FF),not read,0,13546.4,r27_grade_measure.rst
r28a_new_period,"routed layout, release 2.0's RTL and flow at 1.125 GHz (working copy)",+12.7 (sign-off),0 (sign-off),+15.6 (sign-off),not read,0,14278.1 (flow),r28_release_3_0.rst
r28b_tree_compare,"routed layout, route table tree compare (working copy)",+78.9 (sign-off),0 (sign-off),+14.8 (sign-off func FF),not read,0,13908.3 (flow),r28_release_3_0.rst
r28c_design_slew_limit,"detailed route stopped, over 700 violations (working copy)",+0.1 (flow global route),not read,not read,15 tracks over at the north pins,715,not read,r28_release_3_0.rst
r28f_stitch_by_gate,"routed layout, stitch order by clock gate, split stitches, memory balance (working copy)",+50.0 (flow),0 (flow),+16.9 (flow func FF),not read,0,13010.9 (flow),r28_release_3_0.rst
r28g_domain_mean,"routed layout, f without the memory balance (working copy)",+44.8 (flow),0 (flow),+16.0 (flow func FF),not read,0,13004.2 (flow),r28_release_3_0.rst
r28h_receive_roots,"routed layout, receive root mux and synchroniser by their pins (working copy)",+77.0 (flow),0 (flow),+15.6 (flow func FF),not read,0,12964.8 (flow),r28_release_3_0.rst
r29_layout_f_record,"whole sign-off of run f with --record (SIGNOFF FAIL: power workload period; own clock check failed clk_rx1)",+59.6 (sign-off),0 (sign-off),+15.7 (sign-off func FF),not read,0,13034.1,r28_release_3_0.rst
r30_release_3_0_record,"whole sign-off of release 3.0 with --record (SIGNOFF PASS; period and power goals and frozen judged)",+76.8 (sign-off),0 (sign-off),+14.6 (sign-off func FF),not read,0,12988.0,r28_release_3_0.rst
r31_release_3_0,"release sign-off of release 3.0 (SIGNOFF PASS from a clean clone of ee6c979; period and power goals, frozen and record judged)",+76.8 (sign-off),0 (sign-off),+14.6 (sign-off func FF),not read,0,12988.0,r28_release_3_0.rst
r32a_floorplan_a,"global route, release 3.0's arrangement on the 4.0 outline",+17.3 (flow),0 (flow),,"107% tightest, 1.6% of die over",not routed,,r32_floorplan_4_0.rst
r32b_floorplan_b,"global route failed (GRT-0116), reorder buffer between the OST groups",,,,"144% tightest, 2.2% of die over",not routed,,r32_floorplan_4_0.rst
r32c_floorplan_c,"global route, elastic buffers over their pins, density target raised by the placer",+21.3 (flow),0 (flow),,"110% tightest, 1.5% of die over",not routed,,r32_floorplan_4_0.rst
r32d_floorplan_d,"routed layout, density 0.65, abutting reorder buffer pairs",+25.3 (flow at global route),0 (flow),+14.1 (flow func FF),"106% tightest, 0.3% of die over",3,12950.3 (flow),r32_floorplan_4_0.rst
r32e_floorplan_e,"routed layout of release 4.0's floorplan without spares; sign-off --only slack,electrical",+31.3 (sign-off),0 (sign-off),+14.9 (sign-off),"108% tightest, 0.8% of die over",0,12989.1 (flow),r32_floorplan_4_0.rst
r33_release_4_0_record,"whole sign-off of release 4.0 with --record (SIGNOFF PASS; die area, period and power goals and frozen judged; Liberty check failed at SS on lp_rsp_ready hold, 5.3 ps)",+41.6 (sign-off),0 (sign-off),+13.4 (sign-off shift FF),"108% tightest, 0.8% of die over (r32 E)",0,13102.1,r33_release_4_0.rst
r34_release_4_0,"release sign-off of release 4.0 (SIGNOFF PASS from a clean clone of 223d180; frozen, goals and record judged; Liberty check failed at SS on lp_rsp_ready as in r33)",+41.6 (sign-off),0 (sign-off),+13.4 (sign-off shift FF),,0,13102.1,r33_release_4_0.rst
r35a_spare_eco_trial,"first spare ECO on release 4.0's rebuilt layout (select without the read's load); frozen passed, equiv failed on u_config.result_q[0] and [6]",+68.2 (flow),0 (flow),+12.2 (flow shift FF),none (metal only),0,13102.1,r35_release_4_1.rst
r35b_spare_eco_load,"spare ECO with the load in the select; sign-off --only frozen,equiv,rtl passed",,,,none (metal only),0,13102.1,r35_release_4_1.rst
r36_release_4_1_record,"whole sign-off of release 4.1 with --record (SIGNOFF FAIL: gatesim, ring and reset_core at seed 2, latency budget never measured); own checks, Liberty and mask checks passed",+41.6 (sign-off),0 (sign-off),+13.8 (sign-off shift FF),none (metal only),0,13102.1,r35_release_4_1.rst
r37_release_4_1,"release sign-off of release 4.1 (SIGNOFF PASS from a clean clone of 086df26; frozen base layers, equiv, rtl, gatesim, goals and record judged; own checks, Liberty at SS/TT/FF and mask comparison passed)",+41.6 (sign-off),0 (sign-off),+13.8 (sign-off shift FF),none (metal only),0,13102.1,r35_release_4_1.rst
r38_floorplan_5_0,"eleven floorplans of release 5.0 at placement and global route (4 threads); trial C chosen: OST pairs at the ends of the PHY edge, no placement regions, 448 tracks over",+40.8 (global route),0 (global route),,448 tracks over after incremental global route,not routed,,r38_floorplan_5_0.rst
r39_release_5_0_record,"whole sign-off of release 5.0 with --record (SIGNOFF OPEN: power, ir and goals on tool: rows, the locked 128x64 memory entry); own checks, power and drop stand-ins, bank load, Liberty at SS/TT/FF passed",+28.7 (sign-off),0 (sign-off),+13.9 (sign-off shift FF),,0,12979.0,r39_release_5_0.rst
r40_release_5_0,"release sign-off of release 5.0 from a clean clone of 2e15dca (SIGNOFF FAIL on power, ir and goals only, the locked 128x64 memory entry; record judged, same DEF as r39); own checks, stand-ins, Liberty at SS/TT/FF passed",+28.7 (sign-off),0 (sign-off),+13.9 (sign-off shift FF),,0,12979.0,r39_release_5_0.rst
r41_power_ir_5_0,"sign-off --only power,ir,goals on release 5.0's layout with the corrected locked limits (power 6 of 6, 65.39 mW; ir 2 of 2, 8.70 and 8.41 mV; goals need a whole run)",,,,,,,r41_signoff_5_0.rst
r42_record_power_5_0,"sign-off --only power,ir --record on release 5.0's layout (power_mw 65.3912 added to signoff.csv)",,,,,,,r41_signoff_5_0.rst
r43_release_5_0_signoff,"release sign-off of release 5.0 from a clean clone of 0e9b338 (SIGNOFF PASS, 31 passed, pending empty; same DEF as r39); own checks, bank load with its rate check, correlation, Liberty at SS/TT/FF passed",+28.7 (sign-off),0 (sign-off),+13.9 (sign-off shift FF),,0,12979.0,r41_signoff_5_0.rst
r44_release_5_1_trial,"whole sign-off of the first release 5.1 layout (commit 7f2b82f, before the READ replay mend); every check reached passed but coverage (the bench's REVISION constant still 0x50); stopped",not read,not read,,,0,,r44_release_5_1.rst
r45_release_5_1_record,"whole sign-off of release 5.1 with --record, layout of commit 1943d1f (SIGNOFF PASS, 30 passed); own checks, ring reset write, scan shift, bank load, correlation, Liberty at SS/TT/FF passed",+78.9 (sign-off),0 (sign-off),+16.1 (sign-off func and shift FF),,0,12973.7,r44_release_5_1.rst
r46_release_5_1,"release sign-off of release 5.1 from a clean clone of 806ff73 (SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults; record 26 of 26; same DEF as r45); own checks, ring reset write, scan shift, bank load, correlation, Liberty at SS/TT/FF passed",+78.9 (sign-off),0 (sign-off),+16.1 (sign-off func and shift FF),,0,12973.7,r44_release_5_1.rst
r47_release_5_2_record,"whole sign-off of release 5.2 with --record, layout of commit 9cd5a3c (SIGNOFF PASS, 30 passed); own checks, chain rate, ring reset write, scan shift, bank load, correlation, Liberty at SS/TT/FF passed",+44.8 (sign-off),0 (sign-off),+15.2 (sign-off func and shift FF),792 tracks (global route),0,13170.8,r47_release_5_2.rst
r48_release_5_2,"release sign-off of release 5.2 from a clean clone of a1f8d12 (SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults; record 26 of 26; same DEF as r47); own checks, chain rate, ring reset write, scan shift, bank load, correlation, Liberty at SS/TT/FF passed",+44.8 (sign-off),0 (sign-off),+15.2 (sign-off func and shift FF),,0,13170.8,r47_release_5_2.rst
