run,banks,stage,setup_worst_ps,setup_tns_ps,hold_worst_ps,routing_overflow_tracks,drc,cells,utilization_pct,slvt_pct,record,commit,started
place-6x6-1,6/6,place,22.3,0,-,1,-,67257,53.1,3.2,runs/place_first.rst,,
place-6x6-2,6/6,place,27.0,0,6.3,7,-,67293,53.2,3.3,runs/place_first.rst,,
place-5x5-1,5/5,place,24.4,0,7.4,2,-,61233,47.6,3.1,runs/place_first.rst,,
place-5x5-2,5/5,place,24.7,0,6.6,0,-,61137,47.6,2.6,runs/place_first.rst,,
place-5x5-3,5/5,place,21.8,0,6.7,5,-,61138,47.5,3.0,runs/place_first.rst,,
ir-5x5-1,5/5,final,9.0,0,0.8,1,-,70965,50.4,2.3,runs/power_grid.rst,,
ir-5x5-2,5/5,final,9.3,0,0.6,1,21,70965,50.4,2.3,runs/power_grid.rst,,
ir-5x5-3,5/5,final,4.9,0,8.0,1,0,71438,50.6,2.1,runs/power_grid.rst,,
signoff_full1,5/5,signoff,26.5,0,7.0,-,0,71683,50.5,1.7,runs/signoff_full1.rst,58c95a8,
signoff_final,5/5,signoff,12.5,0,7.5,-,0,72042,50.6,2.0,runs/signoff_final.rst,d1cc8de,
margin-25,5/5,signoff-slack,60.1,0,5.9,1,0,72026,50.7,2.0,runs/closure.rst,,
band,5/5,signoff-slack-ir,48.7,0,8.1,1,-,71232,50.5,2.9,runs/closure.rst,,
margin-25-hold-15,5/5,signoff-slack-ir,64.2,0,12.1,1,-,78687,52.3,2.9,runs/closure.rst,,
band-margin-25-hold-15,5/5,signoff-slack-ir,59.8,0,11.5,1,-,78329,52.3,1.6,runs/closure.rst,,
macro-m6-margin-25-hold-15,5/5,signoff-slack-ir,68.6,0,11.2,1,0,78817,52.4,3.1,runs/closure.rst,,
signoff_record,5/5,signoff,48.6,0,5.8,1,0,72513,50.7,1.9,runs/release.rst,d16fb1e,
release_1_0,5/5,signoff-release,48.6,0,5.8,1,0,72513,50.7,1.9,runs/release.rst,d16fb1e,
eco-hold-10,5/5,final,25.6,0,11.5,1,0,73233,51.0,1.9,runs/closure.rst,,
eco_record,5/5,signoff,48.6,0,5.8,-,0,72864,50.9,1.9,runs/eco_1_1.rst,b10e04d,
release_1_1_base,5/5,signoff-release,48.6,0,5.8,1,0,72513,50.7,1.9,runs/reproducible_build.rst,dfec6f7,
release_1_1,5/5,signoff-release,48.6,0,5.8,-,0,72864,50.9,1.9,runs/eco_1_1.rst,dfec6f7,
impl12_a,5/5,signoff-error,86.1,0,5.0,-,0,66376,-,4.5,runs/recovery_1_2.rst,,
impl12_b,5/5,signoff-fail,62.9,0,3.8,-,0,65919,49.2,4.3,runs/recovery_1_2.rst,,
impl12_c,5/5,signoff-stopped,45.5,0,4.6,-,0,64067,-,-,runs/recovery_1_2.rst,,
impl12_d,5/5,signoff,65.4,0,1.3,-,0,65190,49.0,-,runs/recovery_1_2.rst,,
impl12_e,5/5,signoff,65.4,0,8.5,2,0,65840,49.2,5.1,runs/recovery_1_2.rst,423b477,
release_1_2,5/5,signoff-release,65.4,0,8.5,2,0,65840,49.2,5.1,runs/reproducible_build.rst,37442c0,
sta_1_2,5/5,timing-query,-,-,-,-,-,65840,49.2,-,runs/eco_1_3.rst,6e90f0f,2026-12-21T06:47Z
eco13_probe,5/5,route-trial,57.4,0,9.0,-,0,65840,49.2,5.2,runs/eco_1_3.rst,6e90f0f,2026-12-21T06:49Z
eco13_a,5/5,signoff-partial,-,-,-,-,0,65840,49.2,-,runs/eco_1_3.rst,d718218,2026-12-21T06:57:46Z
eco13_b,5/5,signoff-partial,65.4,0,8.5,-,0,65840,49.2,5.1,runs/eco_1_3.rst,d718218,2026-12-21T07:05:48Z
eco13_c,5/5,route-trial,57.4,0,9.0,-,0,65840,49.2,5.2,runs/eco_1_3.rst,617b50f,2026-12-21T07:35Z
eco13_d,5/5,signoff-open,65.4,0,8.5,-,0,65840,49.2,5.1,runs/eco_1_3.rst,6d3688f,2026-12-21T07:35:45Z
eco13_e,5/5,signoff-open,65.4,0,8.5,-,0,65840,49.2,5.1,runs/eco_1_3.rst,f55c82c,2026-12-21T07:58:14Z
release_1_3,5/5,signoff-open-release-fail,65.4,0,8.5,-,0,65840,49.2,5.1,runs/reproducible_build.rst,150a621,2026-12-21T08:21:46Z
probe14_spares,5/5,place-trial,-,-,-,-,-,63182,-,-,runs/respin_1_4.rst,e10411e,2026-12-21T10:41:00Z
probe14_hold_a,5/5,global-route-trial,43.1,-,5.3,-,-,-,-,-,runs/respin_1_4.rst,e10411e,2026-12-21T10:50:30Z
probe14_hold_b,5/5,global-route-trial,117.7,-,7.1,-,-,-,-,-,runs/respin_1_4.rst,e10411e,2026-12-21T10:50:30Z
impl14_a,5/5,signoff-pass,81.2,0,5.3,2,0,66486,49.3,3.6,runs/respin_1_4.rst,23f0815,2026-12-21T11:02:14Z
equiv_1_4_whole,5/5,equivalence-no-answer,-,-,-,-,-,56478,-,-,runs/equiv_1_4.rst,7994d62,2026-12-21T10:36:25Z
equiv_1_4,5/5,equivalence,-,-,-,-,-,56478,-,-,runs/equiv_1_4.rst,15be828,2026-12-21T12:02:10Z
equiv_1_4_bad,5/5,equivalence-bad-input,-,-,-,-,-,-,-,-,runs/equiv_1_4.rst,15be828,2026-12-21T12:03:19Z
equiv_1_4_banks,5-7,equivalence,-,-,-,-,-,-,-,-,runs/equiv_1_4.rst,1f9f003,2026-12-21T12:08:30Z
ranges_1_4,5/5,formal-ranges,-,-,-,-,-,-,-,-,runs/ranges_1_4.rst,285c479,2026-12-21T12:37:05Z
impl14_a_record,5/5,signoff-pass-record,81.2,0,5.3,2,0,66486,49.3,3.6,runs/respin_1_4.rst,db87fed,2026-12-21T12:45:46Z
citest14,5/5,ci-test-pass,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,db87fed,2026-12-21T12:46:00Z
release_1_4,5/5,signoff-release,81.2,0,5.3,2,0,66486,49.3,3.6,runs/reproducible_build.rst,f9f614d,2026-12-21T13:10:14Z
citest14b,5/5,ci-test-pass,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,906a1a9,2026-12-21T14:05:30Z
probe15_floorplan,6/6,floorplan-trial,-,-,-,-,-,-,-,-,runs/derivative_1_5.rst,32914d8 with uncommitted files,2026-12-21T14:47:00Z
probe15_m9,6/6,floorplan-trial,-,-,-,-,-,-,-,-,runs/derivative_1_5.rst,acf644c with uncommitted files,2026-12-21T15:02:00Z
impl15_a,6/6,route-final,80.6,0,7.0,-,-,72138,49.6,3.7,runs/derivative_1_5.rst,3b680de,2026-12-21T15:09:27Z
impl15_b,6/6,route-final,84.3,0,6.2,-,-,72188,49.5,2.9,runs/derivative_1_5.rst,1cfb850,2026-12-21T15:17:32Z
signoff15_a,6/6,signoff-stopped,-,-,-,-,-,-,-,-,runs/derivative_1_5.rst,3b680de,2026-12-21T15:13:19Z
signoff15_b,6/6,signoff,90.3,0,5.7,-,0,73180,49.5,2.9,runs/derivative_1_5.rst,1cfb850,2026-12-21T15:20:35Z
equiv15_f6p6,6/6,equiv-1.3,-,-,-,-,-,-,-,-,runs/derivative_1_5.rst,55583de,2026-12-21T15:43:00Z
citest15,both,ci-test-pass,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,23ce5ee,2026-12-21T15:45:35Z
record15_f6p6,6/6,signoff-record,90.3,0,5.7,-,0,73180,49.5,2.9,runs/derivative_1_5.rst,55583de,2026-12-21T15:42:38Z
record15_sgu,5/5,signoff-record,81.2,0,5.3,-,0,66486,49.3,3.6,runs/reproducible_build.rst,af007c1,2026-12-21T16:10:07Z
release_1_5,both,signoff-release,90.3,0,5.7,-,0,73180,49.5,2.9,runs/reproducible_build.rst,1e4f841,2026-12-21T16:34:18Z
citest15b,both,ci-test-pass,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,59b2a56,2026-12-21T18:01:30Z
rebuild14_r20,5/5,release rebuild,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,f9f614d (worktree; rule uncommitted on 2f83d37),2026-12-21T18:28:04Z
rebuild15_r20,6/6,release rebuild,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,1e4f841 (worktree; rule uncommitted on 2f83d37),2026-12-21T18:28:05Z
census20_routed,5/5,census at 1.0 GHz on 1.4 routed,-46.8,-806.5,-,-,-,-,-,-,runs/census_1_4.rst,088b03c,2026-12-21T18:39:47Z
census20_placed,5/5,census at 1.0 GHz on 1.4 placed,-71.2,-8492.0,-,-,-,-,-,-,runs/census_1_4.rst,088b03c,2026-12-21T18:39:47Z
bench20_four_stages,5/5,bench,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T18:47:11Z
place20_four_stages,5/5,place,35.1,0,6.4,8,-,66594,49.9,4.8,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T18:47:35Z
probe20_skid,5/5,route-final,98.6,0,4.2,0,-,65993,49.5,5.3,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T18:50:00Z
probe20_sticky_fault,5/5,route-final,48.6,0,8.9,1,-,66925,49.6,3.5,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T18:51:45Z
equiv20_a,5/5,equivalence with 1.3,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T18:54:48Z
bench20_a,5/5,bench,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T18:54:48Z
probe20,5/5,route-final,55.4,0,8.7,0,-,67710,49.7,3.6,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T18:54:52Z
probe20h,5/5,route-final,54.5,0,3.8,0,-,65944,49.5,3.7,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T19:02:53Z
probe20f6,6/6,route-final,61.9,0,4.0,0,-,71212,49.4,2.6,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T19:07:14Z
function20_a,5/5 and 6/6,bench coverage mutants,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T19:18:06Z
probe20p,5/5,route-final,63.7,0,3.8,1,-,65156,49.3,4.4,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T19:33:27Z
powergrid20_base,5/5,power and drop at 1.0 GHz on 1.4,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,2f83d37 with uncommitted files (worktree),2026-12-21T18:28:40Z
holdtrace20,5/5,route-stage replays of 1.4,64.2,0,5.8,-,-,-,-,-,runs/speed_2_0.rst,f9f614d (snapshot) and 4c6699c with uncommitted files,2026-12-21T18:32:37Z
porthold20,5/5,route-stage replays of probe20,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T18:58:22Z
powergrid20_v1,5/5,power and drop at 1.0 GHz,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,2f83d37 with uncommitted files (worktree),2026-12-21T19:28:01Z
powergrid20_v2,5/5,power and drop at 1.0 GHz,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,2f83d37 with uncommitted files (worktree),2026-12-21T19:55:06Z
probe20g,5/5,route-final,66.0,0,4.0,0,-,65141,49.3,4.4,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T20:04:01Z
so20_g_ir,5/5,power grid and drop at 1.0 GHz,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T20:07:02Z
so20_g_frozen,5/5,frozen check against 1.4,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T20:07:51Z
so20_g_slack,5/5,sign-off slack at 1.0 GHz,-,-,1.0,-,-,-,-,-,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T20:09:17Z
probe20m,5/5,route-final,66.0,0,7.0,0,-,65482,49.4,4.4,runs/speed_2_0.rst,088b03c with uncommitted files,2026-12-21T20:16:30Z
equiv20_b,5/5,equivalence with 1.3 and the adder with 1.4,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,4a100df,2026-12-21T20:17:03Z
impl20_a,5/5,route-final,66.0,0,7.0,0,-,65482,49.4,4.4,runs/speed_2_0.rst,4a100df,2026-12-21T20:19:23Z
signoff20_a,5/5,signoff at 1.0 GHz,74.1,0,4.6,-,0,66334,49.4,4.4,runs/speed_2_0.rst,4a100df,2026-12-21T20:21:48Z
impl20_f6,6/6,route-final,144.6,0,6.7,0,-,71043,49.4,5.5,runs/speed_2_0.rst,4a100df,2026-12-21T20:21:50Z
so20_power900,5/5,power at 900 MHz on impl20_a,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,4a100df,2026-12-21T20:28:04Z
probe20r,5/5,route-final,65.5,0,7.0,0,-,65371,49.4,4.2,runs/speed_2_0.rst,4a100df with uncommitted files,2026-12-21T20:35:23Z
so20_r_power900,5/5,power at 900 MHz on probe20r,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,4a100df with uncommitted files,2026-12-21T20:37:55Z
probe20s,5/5,route-final,65.5,0,7.0,0,-,65371,49.4,4.2,runs/speed_2_0.rst,4a100df with uncommitted files,2026-12-21T20:45:01Z
probe20t,5/5,route-final,37.3,0,6.5,1,-,65362,49.4,1.6,runs/speed_2_0.rst,4a100df with uncommitted files,2026-12-21T20:47:15Z
impl20_f6b,6/6,route-final,61.9,0,7.1,0,-,70996,49.4,1.1,runs/speed_2_0.rst,4a100df with uncommitted files,2026-12-21T20:47:15Z
impl20_b,5/5,route-final,37.3,0,6.5,1,-,65362,49.3,1.6,runs/speed_2_0.rst,203280d,2026-12-21T20:54:58Z
census20_after,5/5,census at 1.0 GHz on impl20_d,37.3,0,-,-,-,-,-,-,runs/speed_2_0.rst,914b7b6 with uncommitted files,2026-12-21T21:34:34Z
citest20,both,ci-test-pass,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,914b7b6,2026-12-21T21:22:31Z
impl20_f6c,6/6,route-final,42.7,0,7.1,0,-,70988,49.3,0.8,runs/speed_2_0.rst,203280d with uncommitted files,2026-12-21T20:58:10Z
impl20_f6d,6/6,route-final,68.4,0,7.1,1,-,70989,49.3,1.3,runs/speed_2_0.rst,203280d with uncommitted files,2026-12-21T21:01:36Z
impl20_c,5/5,route-final,-,-,-,-,-,-,-,-,runs/speed_2_0.rst,203280d with uncommitted files,2026-12-21T21:08:30Z
impl20_d,5/5,route-final,37.3,0,6.5,1,-,65362,49.3,1.6,runs/speed_2_0.rst,203280d with uncommitted files (the layout inputs of 914b7b6),2026-12-21T21:12:59Z
record20_sgu_1ghz,5/5,signoff at 1.0 GHz,49.8,0,5.6,-,0,66214,49.3,1.6,runs/speed_2_0.rst,914b7b6,2026-12-21T21:15:16Z
record20_sgu,5/5,signoff at 900 MHz,160.8,0,5.6,-,0,66214,49.3,1.6,runs/speed_2_0.rst,914b7b6,2026-12-21T21:33:51Z
record20_sgu_f6p6,6/6,signoff at 900 MHz,87.2,0,4.2,-,0,71981,49.3,1.3,runs/speed_2_0.rst,914b7b6,2026-12-21T21:51:40Z
release_2_0,5/5 and 6/6,release make signoff with the release bars,49.8,0,5.6,-,0,66214,49.3,1.6,runs/reproducible_build.rst,bac4ec8,2026-12-21T22:16:42Z
release_2_0_r15,6/6,release 1.5 rebuild in the release clone,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,1e4f841 (worktree of bac4ec8),2026-12-21T22:18:20Z
citest20b,both,ci-test-pass,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,a66e799,2026-12-21T23:38:03Z
rebuild20_r21,5/5,release 2.0 rebuild in a worktree (make release-2.0-views),-,-,-,-,-,-,-,-,runs/power_2_1.rst,bac4ec8 (worktree of c5c55f7 with uncommitted flow/releases.mk),2026-12-22T00:09:29Z
worst20_skid,5/5,make worst-paths on the 2.0 layout with sign-off's SS extraction,64.3,-,-,-,-,-,-,-,runs/speed_2_0.rst,532aea7 with uncommitted flow/worst_paths.tcl,2026-12-22T00:13:30Z
equivmut21,5/5,make equiv-mutants and unit-adder-cancel on the 2.0 RTL,-,-,-,-,-,-,-,-,runs/power_2_1.rst,0798673 with uncommitted tests,2026-12-22T00:16:40Z
unitsram21,5/5 and 6/6,make unit-sram-gate unit-fill-after-reset and their bad inputs on the 2.0 RTL,-,-,-,-,-,-,-,-,runs/power_2_1.rst,eccf53d with the tests uncommitted,2026-12-22T00:25:30Z
tree21,5/5,make tree-compare of 1.4 against 2.0 and clock tree replays of both releases,-,-,-,-,-,-,-,-,runs/power_2_1.rst,7b7f876 with uncommitted flow/tree_compare.tcl,2026-12-22T00:20:00Z
macroslack21,5/5,make worst-paths on the 2.0 layout: setup into the SRAM enables,246.9,-,-,-,-,-,-,-,runs/power_2_1.rst,64a178b with uncommitted flow/worst_paths.tcl,2026-12-22T01:05:00Z
census21,5/5,make power-census-record on the 2.0 layout with the sign-off folders of record20_sgu_1ghz and record20_sgu,-,-,-,-,-,66214,-,-,runs/power_census_2_0.rst,64a178b with uncommitted scripts,2026-12-22T01:03:00Z
macroclock20,5/5,make macro-clocks on the 2.0 layout with sign-off's SS and FF extraction,191.8,-,3.4,-,-,-,-,-,runs/power_2_1.rst,61fcee9 with uncommitted flow/macro_clocks.tcl,2026-12-22T01:34:30Z
function21,5/5,signoff --only lock design bench coverage mutants on the gated RTL,-,-,-,-,-,-,-,-,runs/power_2_1.rst,61fcee9 with uncommitted rtl/sgu_feature_ram.sv and rtl/sgu_psum_ram.sv,2026-12-22T01:29:37Z
impl21_a,5/5,route-final,25.5,0,7.1,-,-,67332,-,1.6,runs/power_2_1.rst,8165093,2026-12-22T01:36:34Z
impl21_f6_a,6/6,route-final,69.6,0,7.0,-,-,73480,-,4.6,runs/power_2_1.rst,8165093,2026-12-22T01:37:19Z
impl21_b,5/5,route-final,34.1,0,7.1,-,-,65641,49.32,1.8,runs/power_2_1.rst,8165093 with uncommitted flow/cts.tcl (dd70215),2026-12-22T01:43:18Z
so21_b,5/5,signoff at 1.0 GHz of impl21_b (SIGNOFF FAIL on the record check only; 90.25 mW),44.2,0,5.0,-,0,65641,49.32,1.8,runs/power_2_1.rst,8165093 with uncommitted flow/cts.tcl (dd70215),2026-12-22T01:52:58Z
probe21_c,5/5,route-final with HOLD_SLACK_MARGIN=0 in a build folder of its own,37.4,0,7.1,-,-,65379,49.25,1.8,runs/power_2_1.rst,8165093 with uncommitted flow/cts.tcl (dd70215),2026-12-22T01:53:20Z
impl21_f6_b,6/6,route-final with HOLD_SLACK_MARGIN=0,67.5,0,7.1,-,-,71920,-,1.1,runs/power_2_1.rst,8165093 with uncommitted flow/cts.tcl (dd70215),2026-12-22T02:03:49Z
hc21_b,5/5,make hold-compare on impl21_b against so21_b (largest flow less sign-off 3.78 ps),-,-,-,-,-,-,-,-,runs/power_2_1.rst,dd70215 with uncommitted scripts/hold_compare.tcl,2026-12-22T02:08:00Z
impl21_c,5/5,route-final,37.4,0,5.1,-,-,65274,49.23,1.8,runs/power_2_1.rst,dd70215 with uncommitted flow/settings.mk (4cb5a6c),2026-12-22T02:11:57Z
impl21_f6_c,6/6,route-final,67.5,0,5.0,-,-,71786,49.41,1.1,runs/power_2_1.rst,dd70215 with uncommitted flow/settings.mk (4cb5a6c),2026-12-22T02:12:37Z
probe21_d,5/5,route-final with the tree built without timing (rejected: 1875 hold buffers),30.3,0,4.8,-,-,65563,49.34,1.8,runs/power_2_1.rst,4cb5a6c,2026-12-22T02:14:05Z
so21_c,5/5,signoff at 1.0 GHz of impl21_c (SIGNOFF FAIL on the record check only; 90.21 mW),47.2,0,3.4,-,0,66126,49.23,1.75,runs/power_2_1.rst,4cb5a6c,2026-12-22T02:14:37Z
hc21_c,5/5,make hold-compare on impl21_c against so21_c (largest flow less sign-off 3.50 ps),-,-,-,-,-,-,-,-,runs/power_2_1.rst,4cb5a6c,2026-12-22T02:35:00Z
macroclock21,5/5,make macro-clocks on impl21_c with record21_sgu_1ghz's SS and FF extraction,174.4,-,2.6,-,-,-,-,-,runs/power_2_1.rst,285200a,2026-12-22T02:55:00Z
record21_sgu_1ghz,5/5,signoff at 1.0 GHz --record (SIGNOFF PASS),47.2,0,3.4,-,0,66126,49.23,1.75,runs/power_2_1.rst,4cb5a6c,2026-12-22T02:34:29Z
record21_sgu,5/5,signoff at 900 MHz --record (SIGNOFF PASS),158.2,0,3.4,-,0,66126,49.23,1.75,runs/power_2_1.rst,285200a,2026-12-22T02:55:03Z
census21_after,5/5,make power-census-record on impl21_c,-,-,-,-,-,66126,-,-,runs/power_census_2_1.rst,285200a,2026-12-22T03:13:06Z
tree21_after,5/5,make tree-compare of 1.4 and of 2.0 against impl21_c at 900 MHz,-,-,-,-,-,-,-,-,runs/power_2_1.rst,285200a with uncommitted flow/tree_compare.tcl,2026-12-22T03:17:00Z
record21_sgu_f6p6,6/6,signoff at 900 MHz --record (SIGNOFF PASS),77.0,0,3.5,-,0,72778,49.41,1.11,runs/power_2_1.rst,285200a (layout impl21_f6_c),2026-12-22T03:13:00Z
rebuild20_r21b,5/5,release 2.0 rebuilt in its worktree of the release clone,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,bac4ec8 (worktree of dcb547a),2026-12-22T03:41:30Z
lock21,-,signoff lock and --only lock in the working checkout,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,dcb547a,2026-12-22T04:03:00Z
release_2_1,5/5 and 6/6,release make signoff with the release bars,47.2,0,3.4,-,0,66126,49.23,1.75,runs/reproducible_build.rst,dcb547a,2026-12-22T03:39:59Z
release_2_1_releases,all,make releases in the release clone (1.0 to 1.5 rebuilt; 2.0 by make signoff),-,-,-,-,-,-,-,-,runs/reproducible_build.rst,dcb547a,2026-12-22T03:46:02Z
citest21,both,ci-test-pass,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,dcb547a,2026-12-22T04:13:21Z
plan22_sta,5/5 and 6/6,timing of the 2.1 layouts on the paths that the 2.2 patch changes,-,-,-,-,-,-,-,-,runs/eco_2_2.rst,a215453,2026-12-22T05:26:00Z
idle21_cases,5/5 and 6/6,idle cases on the 2.1 netlists (test files uncommitted then),-,-,-,-,-,-,-,-,runs/eco_2_2.rst,a215453 with uncommitted files,2026-12-22T05:28:00Z
dryrun22_a,5/5 and 6/6,bind dry run of the first gate list: no database written (list uncommitted then),37.4,0,5.1,-,-,-,-,-,runs/eco_2_2.rst,a215453 with uncommitted files,2026-12-22T05:38:00Z
eco22_synth_a,5/5 and 6/6,synthesis of the patched RTL,-,-,-,-,-,56678,-,-,runs/eco_2_2.rst,a215453,2026-12-22T05:42:00Z
rebuild20_f6p6,6/6,release 2.0's derivative built in its worktree for the skid trace,-,-,-,-,-,-,-,-,runs/eco_2_2.rst,bac4ec8,2026-12-22T05:40:00Z
skid21_trace,5/5 and 6/6,skid hold trace on the 2.1 and 2.0 layouts (scripts uncommitted then),-,-,-,-,-,-,-,-,runs/eco_2_2.rst,a215453 with uncommitted files,2026-12-22T05:48:00Z
eco22_synth_b,5/5 and 6/6,synthesis of the patched RTL with the hclk register,-,-,-,-,-,56589,-,-,runs/eco_2_2.rst,b43d4af,2026-12-22T05:49:00Z
dryrun22_b,5/5 and 6/6,bind dry run of the planned gate list: no database written (list uncommitted then),37.4,0,5.1,-,-,-,-,-,runs/eco_2_2.rst,b43d4af with uncommitted files,2026-12-22T05:50:00Z
review22,-,fresh review of the plan section,-,-,-,-,-,-,-,-,doc/design_review.rst,f402616,2026-12-22T05:53:00Z
eco22_a,5/5,ECO bind route splice final gds on the 2.1 final database,37.4,0,5.1,-,0,65274,-,1.8,runs/eco_2_2.rst,f4afb6d,2026-12-22T06:01:11Z
eco22_f6_a,6/6,ECO bind route splice final gds on the 2.1 final database,67.5,0,5.1,-,0,71786,-,1.1,runs/eco_2_2.rst,f4afb6d,2026-12-22T06:01:11Z
so22_first,5/5 and 6/6,signoff --only equiv rtl crossings on the first ECO layouts (bench patches uncommitted then and not read),-,-,-,-,-,-,-,-,runs/eco_2_2.rst,f4afb6d with uncommitted files,2026-12-22T06:02:20Z
eco22_views,5/5 and 6/6,views of both ECO layouts and eco-port-diff against 2.1,-,-,-,-,-,-,-,-,runs/eco_2_2.rst,f4afb6d with uncommitted files,2026-12-22T06:06:55Z
so22_layout,5/5,signoff --only the layout and timing checks at 1.0 GHz on eco22_a,47.2,0,3.4,-,0,66126,49.23,1.75,runs/eco_2_2.rst,f4afb6d with uncommitted files,2026-12-22T06:11:10Z
eco22_checks,5/5 and 6/6,project checks on both ECO layouts (reset check repeated with the spare flops probed),-,-,-,-,-,-,-,-,runs/eco_2_2.rst,9a63e30 and 9642029,2026-12-22T06:20:00Z
record22_sgu_1ghz,5/5,whole sign-off at 1.0 GHz on eco22_a with --record,47.2,0,3.4,-,0,66126,49.23,1.75,runs/eco_2_2.rst,9a63e30,2026-12-22T06:27:25Z
record22_sgu,5/5,whole sign-off at 900 MHz on eco22_a with --record,158.2,0,3.4,-,0,66126,49.23,1.75,runs/eco_2_2.rst,9a63e30,2026-12-22T06:48:05Z
record22_sgu_f6p6,6/6,whole sign-off at 900 MHz on eco22_f6_a with --record,77.0,0,3.5,-,0,72778,49.41,1.11,runs/eco_2_2.rst,9a63e30,2026-12-22T07:12:53Z
idle22,5/5 and 6/6,idle cases on both ECO netlists with their sign-off extraction,-,-,-,-,-,-,-,-,runs/eco_2_2.rst,9a63e30,2026-12-22T07:12:00Z
release_2_2,5/5 and 6/6,release make signoff with the release bars (2.1 layouts rebuilt and held to the released DEFs then the ECO),47.2,0,3.4,-,0,66126,49.23,1.75,runs/reproducible_build.rst,558a0d7,2026-12-22T15:11:08Z
citest22,both,ci-test-pass,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,558a0d7,2026-12-22T15:11:16Z
release_2_2_releases,all,make releases in the release clone (1.0 to 2.0 rebuilt beside the sign-off; 2.1 by make signoff),-,-,-,-,-,-,-,-,runs/reproducible_build.rst,558a0d7,2026-12-22T16:42:23Z
citest22b,both,ci-test-pass,-,-,-,-,-,-,-,-,runs/reproducible_build.rst,bea72b7,2026-12-22T17:41:33Z
impl23_a,5/5,route-final (first restart; not kept),26.9,0,4.8,-,-,65719,-,-,runs/reset_2_3.rst,342830c (RTL of 61b8282) with uncommitted Makefile and checks,2026-12-23T02:42:41Z
impl23_f6_a,6/6,route-final (first restart; not kept),68.5,0,5.1,-,-,70530,-,-,runs/reset_2_3.rst,342830c (RTL of 61b8282) with uncommitted Makefile and checks,2026-12-23T02:42:41Z
checks23_a,5/5 and 6/6,project checks on impl23_a and impl23_f6_a (layout floorplan scan reset-x),-,-,-,-,-,-,-,-,runs/reset_2_3.rst,342830c with uncommitted files,2026-12-23T02:51:00Z
rebuild20_r23,5/5,release 2.0 rebuilt in a worktree (make release-2.0-views; the released DEF),-,-,-,-,-,-,-,-,runs/reset_2_3.rst,bac4ec8 (worktree of 342830c),2026-12-23T02:51:00Z
so23_pre_1ghz,5/5,signoff --only logic and timing at 1.0 GHz on impl23_a (stopped after the RTL check for the new RTL),-,-,-,-,-,-,-,-,runs/reset_2_3.rst,342830c with uncommitted files,2026-12-23T03:10:40Z
review23,-,review of the plan's Release 2.3 section (R23-1 to R23-6),-,-,-,-,-,-,-,-,doc/design_review.rst,342830c,2026-12-23T03:15:00Z
unit23_cdc,-,make unit-cdc-reset on the first restart and on the aged restart,-,-,-,-,-,-,-,-,runs/reset_2_3.rst,20a0273 and 11f58d2,2026-12-23T03:24:00Z
impl23_b,5/5,route-final,40.8,0,5.1,-,-,65501,-,-,runs/reset_2_3.rst,11f58d2,2026-12-23T03:27:16Z
impl23_f6_b,6/6,route-final,57.4,0,5.1,-,-,70132,-,-,runs/reset_2_3.rst,11f58d2,2026-12-23T03:27:16Z
so23_b_1ghz,5/5,signoff --only logic layout and timing at 1.0 GHz on impl23_b (20 passed),49.6,0,2.5,-,0,66353,49.26,1.63,runs/reset_2_3.rst,ff6e964 with uncommitted files,2026-12-23T03:35:30Z
bench23,5/5 and 6/6,make bench-runs and bench-bad at both periods (84 runs),-,-,-,-,-,-,-,-,runs/reset_2_3.rst,11f58d2 with the uncommitted bench patch,2026-12-23T03:50:00Z
record23_sgu_1ghz,5/5,whole sign-off at 1.0 GHz on impl23_b with --record (SIGNOFF PASS),49.6,0,2.5,-,0,66353,49.26,1.63,runs/reset_2_3.rst,9a3aa7f,2026-12-23T04:19:12Z
record23_sgu,5/5,whole sign-off at 900 MHz on impl23_b with --record (SIGNOFF PASS),160.6,0,2.5,-,0,66353,49.26,1.63,runs/reset_2_3.rst,9a3aa7f,2026-12-23T05:06:03Z
citest23,both,ci-test-fail (equiv-mutants: the survivor's proof refused an x in the candidate),-,-,-,-,-,-,-,-,runs/reset_2_3.rst,9a3aa7f,2026-12-23T04:19:04Z
citest23b,both,ci-test-pass (46 minutes on four cores),-,-,-,-,-,-,-,-,runs/reset_2_3.rst,b329aa0,2026-12-23T05:10:56Z
record23_sgu_f6p6_b,6/6,whole sign-off at 900 MHz on impl23_f6_b within record23 (stopped after the electrical check failed on rst_core_n's missing port buffer),-,-,-,-,-,70132,-,-,runs/reset_2_3.rst,9a3aa7f,2026-12-23T06:30:00Z
impl23_f6_c,6/6,final stage again with flow/port_buffers.tcl (rst_core_n and test_mode buffered),57.4,0,5.1,-,-,70134,-,-,runs/reset_2_3.rst,9eea062 with uncommitted flow/port_buffers.tcl and settings (80c6cb3),2026-12-23T06:49:30Z
record23_f6,6/6,whole sign-off at 900 MHz on impl23_f6_c with --record (SIGNOFF PASS) and the derivative's project checks,78.1,0,3.2,-,0,71126,49.10,1.15,runs/reset_2_3.rst,80c6cb3,2026-12-23T06:54:26Z
