run,stage,memory_depth,rtl_commit,synth_cells,logic_cells,registers,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,notes
synth_depth3_a,synthesis,3,373b0df,76550,76271,10723,12522.8,-103.8,-18194.9,,,,,first synthesis of the full top
synth_depth2_a,synthesis,2,373b0df,70162,69873,9697,11389.0,-137.3,-37413.2,,,,,
synth_depth4_a,synthesis,4,373b0df,76344,75933,11193,12804.9,-127.9,-41037.4,,,,,
synth_depth2_b,synthesis,2,b759052,59606,59445,8819,9998.7,-94.5,-12991.2,,,,17.7,depth comparison at one RTL revision
synth_depth3_b,synthesis,3,b759052,65763,65497,9854,11042.3,-82.1,-12949.4,,,,17.1,depth comparison at one RTL revision
synth_depth4_b,synthesis,4,b759052,71138,70855,10887,12075.1,-100.6,-10117.1,,,,18.4,depth comparison at one RTL revision
synth_depth2_c,synthesis,2,475af81,59615,59454,8819,9998.7,-94.5,-12991.2,,,,,trainer after two area rounds; nearest 50000
synth_depth3_c,synthesis,3,475af81,65774,65508,9854,11042.3,-82.1,-12949.4,,,,,trainer after two area rounds
place_depth2_a,detailed placement,2,ec186dd,,,8819,11096,25.7,0,13.0,,,,first placement at two taps; 52.81% at the start; 183.2 x 115.3 um die
layout_depth2_a,GDS,2,f18e0b2,59534,,8818,,30.3,0,7.5,0,0,19.4,first clean route after the stack gap and M7 straps off pin edges; RTL with a trainer edit then in progress; no ECO round; hold buffers 3.67% by the flow's count
layout_depth2_b,GDS,2,1bb1cc4,61290,,8819,9853.1,26.9,0,6.5,0,0,15.9,final files; SRAM clock buffers by leaf depth; one ECO round with slew repair; hold buffers 3.88% by the own check; own checks pass
signoff_whole_a,sign-off,2,1bb1cc4,61281,,8819,9853.3,33.9,0,4.0,0,0,15.9,first whole sign-off run: FAIL on lockup latches, scan_out drivers, reset synchronizer into a lockup, clock-pin slew at TT; other failures were stale pending rows
signoff_whole_b,sign-off,2,1bb1cc4,61281,,8819,9848.3,33.7,0,-0.4,0,0,,second whole run (--record): FAIL on one hold endpoint at FF by 0.4 ps; clock-pin slew at TT open; 26 checks pass
signoff_whole_c,sign-off,2,1bb1cc4,61281,,8819,9860.4,35.4,0,4.4,0,0,,third whole run (--record): every check passes; only the stale clock-slew pending row failed; pending emptied after it
layout_d,GDS,2,1bb1cc4,61290,,8819,,29.9,0,3.2,0,0,16.4,hold repair pads only ends under the margin; sign-off slack check setup +34.8 hold +2.2; hold buffers 2.39% by the own check; clk_dp insertion 358.6 ps at SS (SRAM clock pins)
layout_e,GDS,2,1bb1cc4,61290,,8819,,23.5,0,2.5,0,0,13.6,and BUFx12 on SRAM clock pins; one ECO round; sign-off slack check setup +31.3 hold +0.4; hold buffers 2.25%; insertion 338.9 ps
signoff_verdict,sign-off,2,1bb1cc4,61281,,8819,9689.3,31.3,0,1.9,0,0,13.6,whole run --record from a clean clone at 35b93c6: SIGNOFF PASS; own checks 7 of 7; four-state reset check and view check pass; hold buffers 2.25%
signoff_release,sign-off,2,1bb1cc4,61281,,8819,9689.3,31.3,0,1.9,0,0,13.6,signoff run --release on the verdict layout at 513a8c3: SIGNOFF PASS, 29 passed, record within 2%; mutants 29 of 30 and 17 of 20 by the main bench
synth_m3_a,synthesis,3,1bb1cc4,65691,65483,9854,11060.3,,,,,,,spurwing_dpd_m3 first synthesis; logic cells by scripts/cells_by_unit.py; equivalent to its RTL
layout_m3_a,GDS,3,1bb1cc4,73564,,9854,,31.4,0,3.5,0,0,18.4,spurwing_dpd_m3 first layout; 0 overflow at global route; flow report at finish
signoff_m3_trial_a,sign-off,3,1bb1cc4,65680,,9854,10643,35.1,0,3.5,0,0,,whole run on layout_m3_a (flow scripts in progress): 28 passed, only record failed (no row yet); own checks 7 of 7; hold buffers 2.39%; insertion 331.9 ps; skew 25.1 ps
signoff_m3_verdict,sign-off,3,1bb1cc4,65680,,9854,10643.3,35.1,0,4.6,0,0,20.4,make signoff LEVEL=spurwing_dpd_m3 from a clean clone at 763584f: SIGNOFF PASS 28 passed; own checks 7 of 7; xcheck and view check pass; hold buffers 2.39%; IR 2.75%
signoff_verdict_b,sign-off,2,1bb1cc4,61281,,8819,9685.9,30.8,0,4.8,0,0,13.6,make signoff from a clean clone at 763584f with the per-corner port reference and ECO margin 6/5: SIGNOFF PASS 28 passed; own checks 7 of 7; hold buffers 2.21%; IR 2.61%
signoff_m3_release,sign-off,3,1bb1cc4,65680,,9854,10643.3,35.1,0,4.6,0,0,20.4,signoff run --release on the m3 verdict layout: SIGNOFF PASS 29 passed
signoff_release_b,sign-off,2,1bb1cc4,61281,,8819,9685.9,30.8,0,4.8,0,0,13.6,signoff run --release on the verdict layout: SIGNOFF PASS 29 passed
signoff_verdict_1_2,sign-off,2,5499bac,60841,,8819,9735.9,36.1,0,9.7,0,0,15.0,first verdict run: make signoff at 30fe5c8 in a working checkout with macro clock gates and spare cells (loopback write clocks later found at 355 ps): SIGNOFF PASS 28 passed; own checks 7 of 7; power 58.21 mW; hold buffers 2.14%
signoff_m3_verdict_1_2,sign-off,3,5499bac,65442,,9854,10710.1,36.4,0,7.1,0,0,14.2,first verdict run: make signoff at 30fe5c8 in a working checkout with macro clock gates and spare cells: SIGNOFF PASS 28 passed; own checks 7 of 7; power 68.18 mW; hold buffers 2.23%
signoff_verdict_1_2_clean,sign-off,2,5499bac,60841,,8819,9740.9,33.8,0,6.9,0,0,15.2,make signoff from a clean clone at acd348c (loopback write gate on the tree; clock check with every macro clock pin): SIGNOFF PASS 28 passed; own checks 7 of 7; power 57.98 mW; hold buffers 2.23%
signoff_m3_verdict_1_2_clean,sign-off,3,5499bac,65442,,9854,10716.8,33.6,0,7.5,0,0,16.6,make signoff LEVEL=spurwing_dpd_m3 from a clean clone at acd348c: SIGNOFF PASS 28 passed; own checks 7 of 7; power 68.54 mW; hold buffers 2.24%
signoff_release_1_2,sign-off,2,5499bac,60841,,8819,9740.9,33.8,0,6.9,0,0,15.2,signoff run --release on the clean-clone verdict layout of acd348c: SIGNOFF PASS 29 passed
signoff_m3_release_1_3,sign-off,3,5499bac,65442,,9854,10716.8,33.6,0,7.5,0,0,16.6,signoff run --release of spurwing_dpd_m3 at ed7470c on its layout rebuilt from a clean clone of f18acb7 (digest equal to the verdict layout of acd348c): SIGNOFF PASS 29 passed
signoff_eco1_verdict_1_3_clean,sign-off,2,9f2f0e1,60949,,8820,9740.9,33.8,0,6.9,0,0,15.2,make signoff LEVEL=spurwing_dpd_eco1 from a clean clone at 9f2f0e1 (release 1.2's layout rebuilt and held to its digest; 11 spare cells and 23 nets changed): SIGNOFF PASS 30 passed; frozen 0 cells added/removed/moved/resized and 23 nets rerouted; own checks 7 of 7; power 57.98 mW
signoff_eco1_release_1_3,sign-off,2,9f2f0e1,60949,,8820,9740.9,33.8,0,6.9,0,0,15.2,signoff run --release of spurwing_dpd_eco1 on the verdict layout of the clean clone at 9f2f0e1: SIGNOFF PASS 31 passed; record 19 of 19
speed_grade_first,detail_route,2,9f8a98c,62400,,8820,10297.9,20.3,0,6.6,13,8,31.4,the released depth-two engine with the mute at 0.833 ns on the released outline: placed +25.1 ps with ideal clocks; tree before repair +0.4 ps at SS; after repair +20.4 ps with 31.4% SLVT; detailed route stopped on 8 V6 cut-spacing faults of the power grid (run record "Speed grade at 1.2 GHz: the released paths at 0.833 ns")
speed_grade_second,finish,2,0ea9f1a,65286,,9756,10957.2,40.0,0,10.2,5,0,5.3,recoded carry-save products and the level's outline (core 189.216 x 118.260 um; 53.11% at the floorplan): tree repair +37.9 ps with 5.2% SLVT; route clean; ECO +40.0 ps setup at SS and +10.2 ps hold at FF on the flow's extraction in one round; mean insertion clk_dp 309.4 / 230.2 / 185.4 ps and clk_lb 307.2 / 229.4 / 184.8 ps at SS / TT / FF (working tree)
speed_grade_verdict_first,sign-off,2,cf957b2,65277,,9756,10909.3,47.6,0,4.3,0,0,5.3,make signoff LEVEL=spurwing_dpd_1g2 from a clean clone: SIGNOFF FAIL 25 passed; electrical failed (0.44 ns slew at six scan enable buffer inputs at SS); coverage and mutants open; hold report means within 3.7 ps of release 1.2
speed_grade_verdict_second,sign-off,2,9644390,65277,,9756,10906.6,26.7,0,8.1,0,0,4.5,make signoff LEVEL=spurwing_dpd_1g2 from a clean clone: SIGNOFF OPEN 26 passed; coverage and mutants open; timing models stopped on the sourced constraints; scan_clk mean -5.8 ps at SS against release 1.2
speed_grade_verdict_1_4,sign-off,2,827f187,65277,,9756,10909.3,23.4,0,9.5,0,0,4.4,make signoff LEVEL=spurwing_dpd_1g2 from a clean clone: SIGNOFF OPEN 26 passed; coverage and mutants open; own checks 7 of 7; views PASS at f6a2cf5; power 68.55 mW; clk_lb -5.2/-5.9 ps at TT/FF and scan_clk -5.9 ps at SS against release 1.2's means; hold loss 4.89 ps under the 9 ps floor
speed_grade_release_1_4,sign-off,2,827f187,65277,,9756,10909.3,23.4,0,9.5,0,0,4.4,signoff run --release on the verdict layout (clone at f6a2cf5): SIGNOFF FAIL 27 passed; coverage 98.92/97.43% and mutants 29 of 30 and 17 of 20 meet their bars with the design's own bench alone and fail only on their pending rows; record 19 of 19
eco1_release_1_4_commit,sign-off,2,cd11621,60949,,8820,9740.9,33.8,0,6.9,0,0,15.2,make signoff LEVEL=spurwing_dpd_eco1 from a clean clone of the release 1.4 commit: SIGNOFF PASS 30 passed; own checks 7 of 7; views PASS; netlist bench 8 of 8; final layout equal to the release 1.3 digest and the rebuilt spurwing_dpd to the release 1.2 digest
speed_grade_release_commit_cd11621,sign-off,2,cd11621,65277,,9756,10909.3,23.4,0,9.5,0,0,4.4,make signoff LEVEL=spurwing_dpd_1g2 from a clean clone of the first release 1.4 commit: SIGNOFF OPEN 26 passed as the verdict run; final DEF byte-identical to 827f187's; views PASS; the same three clock means over 5 ps
speed_grade_verdict_trim,sign-off,2,2950ab5,65277,,9756,10909.3,23.4,0,9.5,0,0,4.4,make signoff LEVEL=spurwing_dpd_1g2 from a clean clone with the ECO's clock trim: SIGNOFF OPEN 26 passed; coverage and mutants open; own checks 7 of 7; views PASS; hold report met with every clock mean within 3.1 ps of release 1.2's; power 68.56 mW; hold loss 4.89 ps under the 9 ps floor
speed_grade_release_trim,sign-off,2,2950ab5,65277,,9756,10909.3,23.4,0,9.5,0,0,4.4,signoff run --release on the verdict layout with the clock trim: SIGNOFF FAIL 27 passed; coverage 98.92/97.43% and mutants 29 of 30 and 17 of 20 meet their bars with the design's own bench alone and fail only on their pending rows; record 19 of 19
speed_grade_release_commit,sign-off,2,bd2d46a,65277,,9756,10909.3,23.4,0,9.5,0,0,4.4,make signoff LEVEL=spurwing_dpd_1g2 from a clean clone of the release 1.4 commit: SIGNOFF OPEN 26 passed as the verdict run at 2950ab5; final DEF byte-identical; hold report identical with every clock mean within 3.1 ps; own checks 7 of 7; views PASS
eco1_release_1_4_final_commit,sign-off,2,bd2d46a,60949,,8820,9740.9,33.8,0,6.9,0,0,15.2,make signoff LEVEL=spurwing_dpd_eco1 from a clean clone of the release 1.4 commit bd2d46a: SIGNOFF PASS 30 passed; own checks 7 of 7; views PASS; netlist bench 8 of 8; final layout equal to the release 1.3 digest and the rebuilt spurwing_dpd to the release 1.2 digest
m3_mended_first,sign-off,3,c82156b,,,,,,,,0,0,,make signoff LEVEL=spurwing_dpd_m3 on the first layout of the mended RTL (working checkout): electrical failed (slew 0.384 ns at SS on eight pins of a scan enable net against 0.32); the flow's ECO saw no slew with scan_en constant; run stopped and the ECO stage mended
m3_mended_second,sign-off,3,c82156b,,,,,,,,0,0,20.6,make signoff LEVEL=spurwing_dpd_m3 after the scan enable slew repair: SIGNOFF PASS 28 passed; own clock tree check failed with clk_dp insertion 358.6 ps at SS against 350 ps (skew 62.1 ps); the ECO stage gained the insertion trim
dpd_mended,sign-off,2,c82156b,60152,60016,8825,9699.7,35.2,0,6.8,0,0,14.3,make signoff LEVEL=spurwing_dpd from an empty build/ in the working checkout: SIGNOFF PASS 28 passed; own checks 7 of 7; four-state reset check and views PASS; hold report +7.5 ps; seed 12
eco1_mended,sign-off,2,c82156b,61744,61628,8826,9831.4,33.8,0,6.1,0,0,14.5,make signoff LEVEL=spurwing_dpd_eco1 laid out as a whole from the patched sources: SIGNOFF PASS 28 passed; own checks 7 of 7; four-state reset check and views PASS; hold report +6.9 ps; locked bench on the final netlist 8 of 8; seed 1
speed_grade_mended,sign-off,2,c82156b,65337,65176,9762,10876.7,30.5,0,8.4,0,0,2.2,make signoff LEVEL=spurwing_dpd_1g2: SIGNOFF PASS 28 passed with coverage and mutants; own checks 7 of 7; four-state reset check and views PASS; the hold report stopped on sign-off's parasitics older than an identical rebuild and met on a parasitics run of the same layout (+9.1 ps; every clock mean within 4.0 ps of release 1.2's); hold loss 5.84 ps under the 9 ps floor
speed_grade_mended_second,sign-off,2,c82156b,65337,65176,9762,10876.7,30.5,0,8.4,0,0,2.2,make signoff LEVEL=spurwing_dpd_1g2 again on the same layout at 68c554c: SIGNOFF PASS 28 passed; own checks 7 of 7; four-state reset check and views PASS; hold report +9.1 ps with every clock mean within 4.0 ps of release 1.2's; exit 0 in 1711 s
speed_grade_mended_release,sign-off,2,c82156b,65337,65176,9762,10876.7,30.5,0,8.4,0,0,2.2,signoff run --release on the speed grade's layout of the mended RTL: SIGNOFF PASS 29 passed; record 19 of 19; 1662 s
dpd_mended_release,sign-off,2,c82156b,60152,60016,8825,9699.7,35.2,0,6.8,0,0,14.3,signoff run --release on spurwing_dpd's layout of the mended RTL: SIGNOFF PASS 29 passed; record 19 of 19; 1036 s
eco1_mended_release,sign-off,2,c82156b,61744,61628,8826,9831.4,33.8,0,6.1,0,0,14.5,signoff run --release on spurwing_dpd_eco1's layout of the mended RTL: SIGNOFF PASS 29 passed; record 19 of 19; 1130 s
