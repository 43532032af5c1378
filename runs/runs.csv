run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
r01_synth_assertions,f2efd67 (working tree),floorplan failed,,,,,,718638
r02_first_placement,f2efd67 (working tree),global placement,-11.907,-12043.0,0.312,not routed,not routed,3512058
r03_placement_rerun,f2efd67,global placement,-10.555,-12362.2,0.312,not routed,not routed,3502664
r04_prefix_adders,76eb9d5,global placement,-6.356,-7587.4,0.320,not routed,not routed,3530461
r06_global_route_probe,76eb9d5,global route (probe),-8.70,,,30819,not routed,
r07_abc_target,8e1b1a4 (working tree),global placement,-3.391,-428.4,0.375,not routed,not routed,3286932
r08_placement_met,9cd55f7,global placement,0.091,0.0,0.422,not routed,not routed,3256802
r09_interp_second_pass,cfd1a02,global placement,-2.581,-12.4,0.434,not routed,not routed,3276030
r10_clock_tree,c989901 (flow b8aa65f),clock tree and global route,-0.393 (tree); -3.161 (global route),-2.2 (tree),0.080,818,not routed,3333736
r11_first_route,e1fcab3 (flow 2011ff4 to b50ecdd),detailed route (4 passes),-1.734 (global route),-42.6 (global route),0.078 (tree),4883,13739,3338395
r12_slots_with_rows,dc305ad (flow b9b1ead to 6e8b84f),detailed route (8 passes) and sign-off by group,-0.761 (sign-off),-6.93 (sign-off),-0.374 (sign-off),960,340,3462155
r14_fit_copies,cccfddb (flow cccfddb; route c409fe8),detailed route (8 passes; antenna repair; 8 passes) and sign-off by group,-0.124 (sign-off),-0.264 (sign-off),-0.517 (sign-off),453,491,3450493
r15_sram_clocks,cccfddb (flow 8af99b5 to 3b43b93),detailed route (8 passes; antenna repair; 8 passes) and sign-off by group of the router's database,-2.001 (sign-off),-119.1 (sign-off),-2.616 (sign-off),473,671,3418630
r16_west_gap,cccfddb (flow 0160ed0 to 5d4fe35),detailed route (8 passes; antenna repair; 8 passes) and sign-off by group of the router's database,-0.095 (sign-off),-0.204 (sign-off),0.028 (sign-off),326,72,3422045
r16_west_gap (repair stage),cccfddb (flow 0160ed0 to 5d4fe35),repair stage on the routed database (11 passes of the router) and sign-off by group of the final database,-0.027 (sign-off),-0.027 (sign-off),0.041 (sign-off),326,0,3434062
r17_frozen_outline,cccfddb (flow 0e87a53 to 6b9b06e),global route (detailed route ended by a machine replacement),-1.461 (global route),-60.6 (global route),0.027 (global route),331,not finished,
r18_frozen_outline_repeat,cccfddb (flow 0e87a53 to 6b9b06e),repair stage on the routed database (15 and 4 passes of the router) and sign-off by group of the final database,0.083 (sign-off),0.000 (sign-off),0.041 (sign-off),331,0,3424356
r19_repair_stage_edits,cccfddb (flow 5d79b8c),repair stage on the routed database of r18 (five attempts; the fifth to the final database) and sign-off by group of the final database,0.082 (sign-off),0.000 (sign-off),-0.048 (sign-off),331,0,3424527
r20_clean_make_signoff,cccfddb (flow 42155c9),make signoff from a clean checkout: flow to GDS and the whole sign-off run (recorded),0.081 (sign-off),0.000 (sign-off),0.042 (sign-off),331,0,3424396
r21_global_route_ties,c108847 (working tree before the commit),global route (no detailed route),-0.876 before repair / 0.000 after (global route),,0.100 (global route),0,not routed,
r22_clean_make_signoff_cut_off,c108847,make signoff from a clean checkout: cut off by a machine shutdown during the sign-off run; no verdict,0.000 (global route after repair),,0.100 (global route),0,none after the repair stage's reroute (log only),
r23_clean_make_signoff,c108847,make signoff from a clean checkout: flow to GDS and the whole sign-off run (recorded),0.118 (sign-off),0.000 (sign-off),0.054 (sign-off),0,0,3495227
r24_repair_stage_sizing,60d63a8 (r23's stages repeated to the first detailed route; route and repair stages run again),route and repair stages to GDS; views; project checks; sign-off (recorded),0.119 (sign-off),0.000 (sign-off),0.054 (sign-off),0,0,
r24_eco1_layouts,277c704 (third layout; first layout with 60d63a8),ECO 1 on r24's final database: first layout with sign-off (stopped after 28 checks: equiv/rtl/gatesim/electrical failed); third layout to GDS and own timing,0.119 (eco/timing.tcl),,0.054 (eco/timing.tcl),incremental,not run on the third layout,
r25_clean_make_signoff_stopped,487e94d,make signoff from a clean checkout; stopped in the first detailed route after 30 minutes for the changes of 9f95926; no figure,,,,,,
r26_clean_make_signoff,9f95926,make signoff from a clean checkout: flow to GDS; views; project checks; sign-off (recorded; the base's sign-off run again by hand after a stale pending row failed it),0.119 (sign-off),0.000 (sign-off),0.054 (sign-off),0,0,
r26_eco1,9f95926,ECO 1 on r26's final database inside make signoff: layout; views; checks; sign-off (recorded),0.119 (sign-off),,0.054 (sign-off),incremental,0,
r26_eco2,9f95926 (checks and views by hand at b301be8 after make stopped on the cell count),ECO 2 on r26 eco1's final database: layout to GDS; cell count 482 against 400; views; checks; sign-off (recorded),-7.600 (sign-off),-118.3 (sign-off),0.054 (sign-off),incremental,0,
r27_trial_eco1,working tree before 8298394,ECO 1 on r26's base database with the new ECO scripts: layout to timing (eco/timing.tcl),0.119 (extracted),,0.054 (extracted),incremental,,
r27_trial_eco2,working tree before 8298394,ECO 2 on r26's eco1 database: three trials (nets-only repair; no delay-cell taps with cells held; with repair_timing); the last to timing,0.119 (extracted),,0.054 (extracted),incremental,,
r27_make_signoff,fcc378f,make signoff in a fresh clone with r26's base folder copied (every base stage up to date): base checks and sign-off (recorded),0.119 (sign-off),0.000 (sign-off),0.054 (sign-off),0,0,
r27_eco1,fcc378f,ECO 1 on the base's final database inside make signoff: layout; views; checks; sign-off (recorded),0.119 (sign-off),0.000 (sign-off),0.054 (sign-off),incremental,0,
r27_eco2,fcc378f (sign-off run again by hand after the out-of-memory kill),ECO 2 on r27 eco1's final database inside make signoff: layout; views; checks; sign-off (recorded),0.119 (sign-off),0.000 (sign-off),0.054 (sign-off),incremental,0,
r28_groute_stop,b0dd866,make signoff from a clean checkout of the reset entry RTL: synthesis to the tree; global route stopped on ODB-0269 (relative congestion report path),0.000 (tree),,0.097 (tree),0,,
r28_clean_make_signoff,2f1dfee (stages up to the tree from b0dd866; same RTL),make signoff continued in the same clone: global route to GDS; views; base checks and sign-off (recorded); antenna stand-in did not run (OpenROAD Python binding),0.213 (sign-off),0.000 (sign-off),0.059 (sign-off),0,0,
r28_eco1,2f1dfee,ECO 1 on r28's final database inside make signoff: layout to GDS (67 cells added and moved); views; own timing; sign-off still running when the session's work landed,0.211 (eco/timing.tcl),,0.062 (eco/timing.tcl),incremental,,
r29_pin_diodes,9168122 (stages up to the repair stage from r28's folder; 84de0ef from 04:08),make signoff on a copy of r28's build folder: pin diode stage (4 to 2 antenna nets); final; GDS; views; base checks; sign-off stopped in mutants on Text file busy (SIGNOFF FAIL),0.213 (sign-off),0.000 (sign-off),0.060 (sign-off),0,0,
r29_base_signoff,84de0ef,make signoff-base again in the same clone: base checks; sign-off (recorded) SIGNOFF OPEN on the two tie nets; antenna stand-in pass,0.213 (sign-off),0.000 (sign-off),0.060 (sign-off),0,0,
r29_eco1_first,84de0ef,ECO 1 inside make signoff: layout (70 cells); sign-off failed electrical (5 slew pins at ss; 0.947 ns on net26863); stopped at 06:08,0.213 (eco/timing.tcl),,0.062 (eco/timing.tcl),incremental,,
r29_eco1,c64e4c9,ECO 1 again with sizing on the legal placement (ECO_THREADS=8): layout (69 cells); views; checks; sign-off (recorded) SIGNOFF OPEN on the tie nets,0.213 (sign-off),0.000 (sign-off),0.063 (sign-off),incremental,0,
r29_eco2,c64e4c9,ECO 2 on r29's eco1 (ECO_THREADS=8): layout (358 cells); views; checks; sign-off (recorded) SIGNOFF OPEN on the tie nets,0.214 (sign-off),0.000 (sign-off),0.066 (sign-off),incremental,0,
r30_supply_pins,aee2d31 to 278288e,make signoff with the cut fix and new supply pins in the grid stage: route stage stopped on DRT-1231 three times (with and without jumpers and diode LEF copy),0.000 (global routes),0.000 (global routes),0.100 (global routes),0,route stage failed,
r31_r29_rebuilt,15d7854,make gds at r29's commit to measure its layout: kit deck 249 via3 markers; 26 nets over the antenna rule at real gates,0.213 (r29 sign-off),0.000 (r29 sign-off),0.060 (r29 sign-off),0,0,
r31_base,4040526 (d3af885 from 16:10),make signoff from the pin diode stage on the rebuilt r29 folder: gate diodes (230); supply cuts (128); GDS; views; layout checks pass; sign-off (recorded) SIGNOFF OPEN on the tie nets,0.236 (sign-off),0.000 (sign-off),0.059 (sign-off),0,0,
r31_eco1,4040526 (d3af885 from 16:10),ECO 1 on r31's base (ECO_THREADS=8): layout (67 cells; no gate diode needed); views; checks; sign-off (recorded) SIGNOFF OPEN on the tie nets; layout checks by hand pass,0.238 (sign-off),0.000 (sign-off),0.061 (sign-off),incremental,0,
r31_eco2,4040526 (d3af885 from 16:10; checks from 2d86a99),ECO 2 on r31's eco1 (ECO_THREADS=8): layout (353 cells); then make eco2-checks eco2-views in a fresh clone of 2d86a99: views; checks; sign-off (recorded) SIGNOFF OPEN on the tie nets; layout checks pass,0.207 (sign-off),0.000 (sign-off),0.062 (sign-off),incremental,0,
r32_base,5cc1db0,make THREADS=12 gds from an empty build folder: final DEF equal to r31's line for line; GDS differs only in date stamps,0.236 (r31 sign-off; same layout),0.000 (r31 sign-off),0.059 (r31 sign-off),0,0,
r32_eco1,5cc1db0,make ECO_THREADS=8 eco2-layout (ECO 1 first) on r32's base: final database equal to r31's byte for byte,0.238 (r31 sign-off; same layout),0.000 (r31 sign-off),0.061 (r31 sign-off),incremental,0,
r32_eco2,5cc1db0,ECO 2 on r32's eco1: not equal to r31's (driver sizing order follows odb handles); 358 cells; layout checks pass; sign-off SIGNOFF FAIL on the record (92 resized against 90) with the tie nets open,0.156 (sign-off),0.000 (sign-off),0.061 (sign-off),incremental,,
