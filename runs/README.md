# Runs

Each row is one run of the flow or of the sign-off command that decided something. The record named in the
last column gives the tool's lines, the diagnosis and the fix. Times are UTC on 2026-12-20, or on the day that the row names. Slack is at SS
(0.63 V, 100 C) with ideal clocks unless the stage is after the clock tree; "n/r" means the stage was not
reached by that run.

| run | commit | level | stage reached | WNS clk_f / clk_h / clk_q (ps) | TNS (ps) | hold (ps) | overflow | DRC | cell area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|---|
| synth-32 (04:45) | work tree before 1115efd | dfe_channel | synthesis | n/r | n/r | n/r | n/r | n/r | 5,708 (43,171 cells) | [first_synthesis](first_synthesis.rst) |
| synth-top (04:47) | work tree before 4bdde63 | alabaster_dfe | synthesis | n/r | n/r | n/r | n/r | n/r | 18,861 cells with 8 partitions and 9 SRAMs as macros | [first_synthesis](first_synthesis.rst) |
| place-1 (04:46) | work tree before c52caaa | dfe_channel | global placement, flow check failed | +33.9 / +717 / +644 | 0 | n/r | n/r | n/r | about 5,700 | [placement](placement.rst) |
| place-ci (06:08) | 0c456bb, clean clone | dfe_channel | detailed placement | +23.3 / +721.8 / +657.1 | 0 | n/r | n/r | n/r | 5,887.5 (40,626 cells, 57.1%) | [placement](placement.rst) |
| place-top (05:16) | work tree before c52caaa | alabaster_dfe | detailed placement | +171.9 / - / +675.8 | 0 | n/r | n/r | n/r | 4,050 top cells, 90,391 macros (71.9%) | [placement](placement.rst) |
| fourstate (05:13) | 4bdde63 | alabaster_dfe | four-state RTL simulation | n/r | n/r | n/r | n/r | n/r | n/r | [reset_release](reset_release.rst) |
| mutants-top (05:35, 06:13) | 21ece0c | alabaster_dfe | sign-off mutants | n/r | n/r | n/r | n/r | n/r | n/r | [mutants](mutants.rst) |
| place (07:05) | c4df15a flow | dfe_channel | placement, chains stitched | +16.1 / +252.1 / +277.9 | 0 | n/r | n/r | n/r | 5,888.6 | [partition_routing](partition_routing.rst) |
| cts (06:29) | c4df15a flow | dfe_channel | tree and repair | +10.3 / +216.0 / +33.4 | 0 | +9.9 (clk_q, FF) | n/r | n/r | 6,092.5 | [partition_routing](partition_routing.rst) |
| route (06:34) | c4df15a flow | dfe_channel | global route | +10.3 / +211.3 / +29.9 | 0 | +10.0 | 0 | n/r | 6,096.0 | [partition_routing](partition_routing.rst) |
| final (07:28) | c4df15a flow | dfe_channel | detailed route, GDS | +33.2 / +233.4 / +39.8 | 0 | +7.2 (clk_q, FF) | 0 | 0 router markers | 6,096.0 (59.1%) | [partition_routing](partition_routing.rst) |
| sign-off (07:50) | 4bdde63 RTL, c4df15a flow | dfe_channel | full sign-off, FAIL on slack and record | +33.2 | 0 | -5.2 (shift, FF) | 0 | drc pass | 6,056.7 | [partition_routing](partition_routing.rst) |
| place (07:17) | c4df15a flow | alabaster_dfe | placement, chains stitched | +68.4 / - / +43.1 | 0 | n/r | n/r | n/r | 4,068.4 and 90,391 of macros | [top_routing](top_routing.rst) |
| cts (07:42) | c4df15a flow | alabaster_dfe | tree, repair one corner a session | -34.9 (clk_f, FF session) | -34.9 | n/r | n/r | n/r | 4,887.2 | [top_routing](top_routing.rst) |
| route (08:07) | c4df15a flow | alabaster_dfe | global route; detailed route stopped after pass 0 (10,093 markers) | -269.7 / - / +0.3 | -1,177.3 | -151.5 (clk_q, FF) | 0 | n/r | 4,885.7 | [top_routing](top_routing.rst) |
| sign-off (08:54) | 4bdde63 RTL, c4df15a flow | alabaster_dfe | partial sign-off on a top without detailed wires, stopped before drc | n/r | n/r | n/r | n/r | n/r | n/r | [top_routing](top_routing.rst) |
| place-ci2 (09:20) | c4df15a, clean clone (`.ci/run`, exit 0 in 14 min 42 s) | dfe_channel | detailed placement, chains stitched | +2.3 / +233.9 / +276.7 | 0 | n/r | n/r | n/r | 40,470 cells (57.0%) | [placement](placement.rst) |
| release, partition (09:53 to 11:44) | f652e56, clean clone, `make -j2 signoff` | dfe_channel | full flow and sign-off, SIGNOFF OPEN (slack, record) | +31.2 / +217.7 / +42.3 | 0 | -2.4 (shift, FF); +7.6 (func, FF) | 0 | 0 router violations, drc pass | 6,117.5 (59.7%) | [release_signoff](release_signoff.rst) |
| release, top (11:25 to 15:23) | f652e56, clean clone | alabaster_dfe | detailed route, final, sign-off FAIL (slack, clocks, electrical) | -206.3 / - / +77.8 | -1,316.0 | -157.1 (clk_q, FF, both corners loaded) | 0 | 0 router violations after 7 passes | 4,897.1 at global route | [release_signoff](release_signoff.rst) |
| trunk tries (11:47 to 12:52) | working tree of 7e5235a, partition views of f652e56 | alabaster_dfe | tree, three tries | see record | n/r | n/r | n/r | n/r | n/r | [top_clock_trunk](top_clock_trunk.rst) |
| trunk route (13:10) | working tree of 7e5235a | alabaster_dfe | global route; detailed route stopped to leave the machine to the release run | +11.8 / - / +17.3 | 0 | -137.2 (clk_q, FF, both corners loaded) | 0 | n/r | 4,938.0 | [top_clock_trunk](top_clock_trunk.rst) |
| shift ECO (12:45 to 13:47) | 7e5235a `eco.tcl` on the routed partition of f652e56, 4 threads | dfe_channel | routed ECO and final; sign-off slack still -2.3 ps, step withdrawn in 19921b8 | +8.7 / +218.9 / +41.5 | 0 | -2.3 (shift, FF) | 0 | 0 router violations | n/r | [release_signoff](release_signoff.rst) |
| release, partition (16:01 to 17:57) | acd65dc, clean clone, `make -k -j2 signoff` | dfe_channel | full flow and sign-off, SIGNOFF OPEN (slack) | +31.2 / +217.7 / +42.3 | 0 | -2.4 (shift, FF); +7.6 (func, FF) | 0 | 0 router violations, drc pass | 6,117.5 (59.7%) | [release_trunk](release_trunk.rst) |
| shift repair tries (16:27 to 17:25) | working tree of bd59e45 | dfe_channel | tree and repair, four tries | see record | 0 | see record | n/r | n/r | n/r | [shift_mode_repair](shift_mode_repair.rst) |
| shift repair, partition (17:25 to 19:51) | bd59e45, 6 threads | dfe_channel | full flow and sign-off: slack fails only on the stale pending row, record on power | +36.8 / +218.1 / +42.5 | 0 | +8.5 (func and shift, FF) | 0 | 0 router violations, drc pass | 6,050.9 (59.1%) | [shift_mode_repair](shift_mode_repair.rst) |
| shift repair, top (17:47 to 18:35) | bd59e45, partition views of acd65dc, 4 threads | alabaster_dfe | global route; detailed route stopped to leave the machine to the release run | +11.6 / - / +19.8 | 0 | n/r | 0 | n/r | 28,511 cells | [shift_mode_repair](shift_mode_repair.rst) |
| release, top (17:41 to 21:48) | acd65dc, clean clone | alabaster_dfe | detailed route, final, sign-off FAIL (slack; gatesim, clocks, electrical, levels and record open; drc pass) | +29.6 / - / +58.2 | 0 | -20.2 (func, FF); -40.7 (shift, SS) | 0 | 0 router violations after 7 passes | 72.6% at global route | [release_trunk](release_trunk.rst) |
| release, partition (22:19 to 00:08) | 3aa9d25, clean clone, `make -k -j2 signoff` | dfe_channel | full flow and sign-off, SIGNOFF OPEN (record) | +36.8 / +218.1 / +42.5 | 0 | +8.5 (func and shift, FF) | 0 | 0 router violations, drc pass | 6,050.9 (59.1%) | [release_shift_repair](release_shift_repair.rst) |
| partition record (00:27 to 02:29, 2026-12-21) | 3aa9d25 build, `signoff run --record`, 1 thread | dfe_channel | sign-off, record written; FAIL only on the stale pending row | +36.8 | 0 | +8.5 | 0 | drc pass | 6,050.9 | [release_shift_repair](release_shift_repair.rst) |
| partition sign-off (02:50 to 03:21, 2026-12-21) | 1f4e51c, on the partition build of 3aa9d25, 4 threads | dfe_channel | full sign-off, SIGNOFF PASS | +36.8 | 0 | +8.5 | 0 | drc pass | 6,050.9 | [release_shift_repair](release_shift_repair.rst) |
| release, top (from 23:50) | 3aa9d25, clean clone | alabaster_dfe | detailed route, final, sign-off FAIL on clocks (slack, electrical open; drc, levels and record never read: the run's outputs were lost with its session) | +60.1 / - / +53.0 | 0 | -49.0 (func and shift, FF) | 0 | 0 router violations after 7 passes | 72.7% at global route | [release_shift_repair](release_shift_repair.rst) |
| clock slew tries (22:44 to 23:27) | working tree of 8eb20d8, placement of bd59e45, partition views of acd65dc, 2 threads | alabaster_dfe | tree, three tries | see record | n/r | n/r | n/r | n/r | n/r | [top_clock_slew_and_hold_eco](top_clock_slew_and_hold_eco.rst) |
| routed hold ECO (22:31 to 03:11, 2026-12-21) | working tree of 6ee5ca4 on the routed top of acd65dc, 4 and 6 threads | alabaster_dfe | hold ECO, second full detailed route, final, sign-off slack, electrical, clocks, routing | +29.7 (sign-off) | 0 | -0.7 (func, FF); -13.0 (shift, SS) | 0 | 0 router violations after 5 passes | n/r | [top_clock_slew_and_hold_eco](top_clock_slew_and_hold_eco.rst) |
| R1 views (05:46 to 06:28, 2026-12-21) | working tree of 976d162 on the routed levels of acd65dc, 3 threads | dfe_channel views, alabaster_dfe slack | partition views with slew tables, top sign-off slack, flat timing | +24.2 (top func, SS) | 0 | -22.9 (top func, FF) | n/r | n/r | n/r | [r1_comparison](r1_comparison.rst) |
| top closure trial (05:22 to 09:41, 2026-12-21) | working tree of fdc3b46 with the partition views of 3aa9d25, 8 threads | alabaster_dfe | placement, tree, global route, hold stage, detailed route, slack one mode and corner a session; not finished or signed off | +3.3 (SS, flow's extraction, three chain heads aside) | see record | -4.9 (func, FF); -10.1 (shift, FF) | n/r | 0 router violations after 10 passes | 73.0% after the hold stage | [top_closure](top_closure.rst) |
| partition rebuild (06:41 to 10:00, 2026-12-21) | working tree of cddfa71 for the partition, 6 threads, sign-off on 3 | dfe_channel | full flow, views and sign-off: FAIL on record (new exception figures), then `--only exceptions --record`, then SIGNOFF PASS | +36.8 | 0 | +8.5 (FF) | 0 | 0 router violations, drc pass | 6,050.9 (59.1%) | [top_closure](top_closure.rst) |
| CI (09:21 to 09:41 and 10:00 to 10:21, 2026-12-21) | 6b57017 and 5dc8afb, clean clones, empty HOME, `.ci/run` | both | CI, exit 0 in 19 min 29 s and 21 min 23 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| clock slew on the global route (11:02 to 11:15, 2026-12-21) | working tree of ad73dfc on the global route of the top closure trial, 3 threads | alabaster_dfe | hold stage with the clock-pin repair | n/r | n/r | n/r | n/r | n/r | n/r | [top_closure](top_closure.rst), section 9 |
| hand-off read-back (11:31 to 11:55, 2026-12-21) | working tree of 956476f on the routed partition of acd65dc, 2 threads | dfe_channel | hand-off models with input-check tables, read-back: model within 12.3 ps (inputs) and 15.1 ps (outputs) of flat at SS | n/r | n/r | n/r | n/r | n/r | n/r | |
| CI (11:15 to 11:58, 2026-12-21) | ad73dfc, clean clone, empty HOME, `.ci/run` at nice 19 beside the release run | both | CI, exit 0 in 42 min 42 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| CI (13:09 to 13:27, 2026-12-21) | 41e0141, clean clone, empty HOME, `.ci/run` at nice 19 beside the release run | both | CI, exit 0 in 18 min | n/r | n/r | n/r | n/r | n/r | n/r | |
| release 1.0, partition (13:08 to 14:28, 2026-12-21) | 3bbc7d9, clean clone, empty HOME, `make -k -j2 signoff` | dfe_channel | full flow, views and sign-off, SIGNOFF PASS (28 passed) | +36.8 / +218.1 / +372.0 | 0 | +8.5 (func and shift, FF) | 0 | 0 router violations, drc pass | 6,050.9 (59.1%) | [release_1_0](release_1_0.rst) |
| release 1.0, partition `--release` (14:41 to 15:14, 2026-12-21) | 3bbc7d9 build, `signoff run --release`, 3 threads | dfe_channel | release bars, SIGNOFF PASS (28 passed) | +36.8 | 0 | +8.5 (FF) | 0 | drc pass | 6,050.9 | [release_1_0](release_1_0.rst) |
| release 1.0, top (13:58 to 18:00 and on, 2026-12-21) | 3bbc7d9, clean clone | alabaster_dfe | detailed route (3 h 15 min, 5 markers after 24 passes); routed ECO of 18 cells still routing when recorded; sign-off not reached | +44.7 (SS, flow's extraction, before the ECO) | 0 | -14.9 (func, FF, 7 SI pins, before the ECO) | n/r | 5 router markers | 72.9% after the hold stage | [release_1_0](release_1_0.rst) |
| CI (18:04 to 18:26, 2026-12-21) | c3bc73c, clean clone, empty HOME, `.ci/run` at nice 19 beside the release run | both | CI, exit 0 in 22 min 8 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| release 1.0, top resumed at the routed ECO (18:58 to 20:49, 2026-12-21) | 3bbc7d9, the clean-checkout build folder, `make -k -j2 signoff` | alabaster_dfe | routed ECO again (18 cells, detailed route 1 h 41 min: 462 violations after pass 0, 1 after pass 24), final and GDS; its sign-off stopped for the run below | +42.0 / - / +59.6 (flow's final report) | 0 | n/r | n/r | 1 router marker | n/r | [top_closure](top_closure.rst), section 10 |
| ECO route probes (19:10 to 20:15, 2026-12-21) | working trees before 70bf261 on copies of the routed levels of 3bbc7d9, 3 and 4 threads | both | held nets as special wires: DRT-0300 without wires, then a crash on the top's new cells (dropped) | n/r | n/r | n/r | n/r | n/r | n/r | [top_closure](top_closure.rst), section 10 |
| ECO with marker nets routed afresh (20:23 to 21:18, 2026-12-21) | d69b9eb on a copy of the 3bbc7d9 build | alabaster_dfe | routed ECO pass 0: 2,517 violations; stopped | n/r | n/r | n/r | n/r | 2,517 after pass 0 | n/r | [top_closure](top_closure.rst), section 10 |
| markers stage and sign-off (21:19 to 22:53, 2026-12-21) | 1938e0e on a copy of the resumed 3bbc7d9 build, `make -k -j2 signoff` | both | partition SIGNOFF PASS again; top sign-off FAIL on grid, routing, ir (the stage's floating M3 pad), electrical (2 slew pins at SS) and stale pending rows; record open; hold, clocks, levels, lvs, drc pass | +41.7 (sign-off, SS) | 0 | +5.2 (func and shift, FF) | 0 | 1 router marker; drc pass | 72.9% | [release_1_0](release_1_0.rst), section 6 |
| CI (21:20 to 21:44, 2026-12-21) | 1938e0e, clean clone, empty HOME, `.ci/run` at nice 19 beside the run above | both | CI, exit 0 in 23 min 53 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| flat timing with e0c0f9c (23:14 to 23:39, 2026-12-21) | e0c0f9c on the outputs of the sign-off of 21:57, 3 threads, own folder | flat | flat timing, crossing report, R1: all pass | +36.8 (flat, SS) | 0 | +5.2 (flat, FF) | n/r | n/r | n/r | [release_1_0](release_1_0.rst), section 6 |
| mended markers stage and sign-off (23:07 to 00:17, 2026-12-21/22) | d675ffc and 96200b1 (stage), cdb8763 (pending), on a copy of the resumed 3bbc7d9 build, `signoff run --record`, 12 threads | alabaster_dfe | markers stage, final, GDS; sign-off SIGNOFF PASS (29 passed), record written | +41.7 | 0 | +5.2 (func and shift, FF) | 0 | 0 router violations; drc pass | 72.9% | [release_1_0](release_1_0.rst), section 6 |
| hand-off views (from 23:43, 2026-12-21) | e0c0f9c on the build signed off at 21:57, 12 threads | both | every view written; partition read-back pass (model within 15.3 ps of flat at SS); block read-back FAIL (model vs flat up to 40.4 ps at SS, 105 of 428 checks over 25 ps), exit non-zero at 00:40 | n/r | n/r | n/r | n/r | n/r | n/r | [release_1_0](release_1_0.rst), section 6 |
| CI (00:17 to 00:38, 2026-12-22) | 047cc7f, clean clone, empty HOME, `.ci/run` beside the hand-off run | both | CI, exit 0 in 20 min 2 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| project checks of the signed-off build (01:05 to 02:26, 2026-12-22) | e4079eb on the build signed off at 00:17, 3 threads | both | every check passes but the clock tree (skew at crossing registers 115.1 ps at SS); scan shift, four-state, layout and feed points pass | +36.8 (flat, SS) | 0 | +5.2 (flat, FF) | n/r | n/r | n/r | [release_1_0](release_1_0.rst), section 7 |
| crossing ECO (01:17 to 03:09, 2026-12-22) | dcafd96 on a copy of the build signed off at 00:17, `make gds-alabaster_dfe`, 12 threads | alabaster_dfe | ECO with 13 crossing cells and 19 hold cells, detailed route 1 h 39 min (3 markers at the VDD via stack), markers stage, final, GDS | n/r | n/r | n/r | 0 | 3 markers, removed by the markers stage | 72.9% | [top_closure](top_closure.rst), section 11 |
| sign-off of the crossing ECO (03:09 to 04:06, 2026-12-22) | dcafd96, 12 threads | alabaster_dfe | SIGNOFF FAIL on levels and record only: the partition's GDS rewritten by make (same layout, new bytes), partitions' power left out | +43.6 | 0 | +5.2 (func and shift, FF) | 0 | 0 router violations; drc pass | 72.9% | [release_1_0](release_1_0.rst), section 7 |
| clock tree check (03:43 to 04:05, 2026-12-22) | dcafd96 on the outputs of that sign-off, 3 threads | both | pass at both levels and flat, SS and FF; crossing registers 81.8 ps at SS, 51.3 ps at FF | n/r | n/r | n/r | n/r | n/r | n/r | [top_closure](top_closure.rst), section 11 |
| sign-off with the judged partition GDS (04:07 to 04:49, 2026-12-22) | dcafd96, 12 threads | alabaster_dfe | **SIGNOFF PASS, 30 passed**, record within 2% | +43.6 | 0 | +5.2 (func and shift, FF) | 0 | 0 router violations; drc pass | 72.9% | [release_1_0](release_1_0.rst), section 7 |
| hand-off views (04:07 to 05:08, 2026-12-22) | 2caab43 on the same build, 4 threads | both | every view written, read-back pass at both levels (block model within 20.1 ps of flat without the credit at SS); `make test-handoff` rejects all four spoilt inputs | n/r | n/r | n/r | n/r | n/r | n/r | [release_1_0](release_1_0.rst), section 7 |
| sign-off with the release bars (05:09 to 06:12, 2026-12-22) | dcafd96, `signoff run --release`, 6 threads, own folder | alabaster_dfe | **SIGNOFF PASS, 30 passed**, release bars | +43.6 | 0 | +5.2 (func and shift, FF) | 0 | 0 router violations; drc pass | 72.9% | [release_1_0](release_1_0.rst), section 7 |
| project checks (04:53 to 06:04, 2026-12-22) | 2caab43 on the outputs of the sign-off of 04:07, 8 threads | both | all pass, exit 0: flat timing, crossing report, R1, clock tree (crossing registers 81.8 ps at SS), scan shift, four-state, layout, feed points | +36.8 (flat, SS) | 0 | +5.2 (flat, FF) | n/r | n/r | n/r | [release_1_0](release_1_0.rst), section 7 |
| CI (06:06 to 06:29, 2026-12-22) | 31544ab, clean clone, empty HOME, `.ci/run` | both | CI, exit 0 in 22 min 17 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| CI (06:17 to 06:38, 2026-12-22) | ce478ad, clean clone, empty HOME, `.ci/run` beside the run above | both | CI, exit 0 in 20 min 40 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| partition rebuild (09:33 to 11:37, 2026-12-22) | 5d1f3b3, clean clone, empty HOME, `make -k abstract` (14 threads) then `make signoff-channel` (3 threads) | dfe_channel | full flow and sign-off, **SIGNOFF PASS, 27 passed** (lock not applicable: the clone lay apart from the lock); flow 26 min 36 s on a new machine | +36.8 | 0 | +8.5 (FF) | 0 | 0 router violations; drc pass | 6,050.9 (59.1%) | [band_hot_spot](band_hot_spot.rst) |
| top to the hold stage (11:21 to 11:35, 2026-12-22) | 5d1f3b3, partition of the rebuild above, 12 threads | alabaster_dfe | hold stage on the global route, same figures as 3bbc7d9; band density probe: 11 bins at 92 to 99% in front of the coefficient store's pin edge | +12.4 / - / -6.9 | -6.9 | n/r | n/r | n/r | 73% | [band_hot_spot](band_hot_spot.rst) |
| release, partition (17:11 to 18:35, 2026-12-22) | cd5a831, clean clone next to the lock, `make -j2 signoff`, empty HOME | dfe_channel | full flow and sign-off, SIGNOFF PASS, 28 passed (lock checked); `signoff run --release` 18:44 to 19:18: SIGNOFF PASS | +36.8 | 0 | +8.5 | 0 | 0 router violations, drc pass | 6,050.9 (59.1%) | [release_1_0](release_1_0.rst) |
| release, top (18:09 to 21:08, 2026-12-22) | cd5a831, same run | alabaster_dfe | detailed route (0 violations after 8 passes, 1 h 28 min); routed ECO stopped in its route's pass 0 with DRT-1231; no sign-off, checks of the top or hand-off views | +17.2 / - / +7.0 at the hold stage | 0 | n/r | 0 | 0 router violations (detailed route) | 72.8% at the hold stage | [release_1_0](release_1_0.rst) |
| SRAM timing probe (18:30 to 21:06, 2026-12-22) | `scripts/sram_timing.tcl` on the databases of that run, 2 threads | alabaster_dfe | tree, repair, hold stage and detailed route, FF and SS | see record | n/r | coefficient store -63.9 (FF) before repair, +6.2 routed | n/r | n/r | n/r | [sram_clock_arrival](sram_clock_arrival.rst) |
| CI (17:35 to 18:09, 2026-12-22) | d0a77d9, clean clone, empty HOME, `.ci/run` at nice 19 beside the release run | both | CI, exit 0 in 34 min; on-time proof passes (PDR, 4 s), partition mutants 30 of 30 and 19 of 20 (survivor 94) | n/r | n/r | n/r | n/r | n/r | n/r | [mutants](mutants.rst) |
| ECO repeat and shift trial (21:14 to 22:39, 2026-12-22) | cd5a831 ECO on a copy of the run's build folder, then af9ed72's `eco.tcl`, 12 threads | alabaster_dfe | repeat: same DRT-1231 at the same pin; trial: flop moved one site, ECO route 582, 421, 416, 5, 0 violations, eco.odb written | n/r | n/r | n/r | n/r | 0 router violations | n/r | [release_1_0](release_1_0.rst) |
| CI (22:07 to 22:37, 2026-12-22) | af9ed72, clean clone, empty HOME, `.ci/run` at nice 10 beside the trial | both | CI, exit 0 in 30 min | n/r | n/r | n/r | n/r | n/r | n/r | |
| release, partition (23:18 on 2026-12-22 to 01:21 on 2026-12-23) | e208740, clean clone under /var/cache next to a link to the lock, `make -j2 signoff`, empty HOME | dfe_channel | full flow and sign-off, **SIGNOFF PASS, 28 passed** (lock checked); `signoff run --release` 00:50 to 01:21: SIGNOFF PASS; figures equal to the run of cd5a831 | +36.8 | 0 | +8.5 | 0 | 0 router violations; drc pass | 6,050.9 | [release_1_0](release_1_0.rst) |
| repeatability (00:20 to 01:30, 2026-12-23) | `cmp` of every stage's files of the run above against the run of cd5a831; `scripts/mirror_probe.tcl`, 1 thread | both | partition: same layout, netlist and SPEF; top: parts at the placement stage's `optimize_mirroring` (3 of 19,940 instances), hold stage then equal to 3bbc7d9's; four reruns of the top's placement stage (04:24 to 04:40, 12 threads): 7,820, 7,820, 7,821, 7,820 mirrored, each byte for byte one of the two runs' | n/r | n/r | n/r | n/r | n/r | n/r | [release_1_0](release_1_0.rst) |
| release, top to the detailed route (00:21 to 03:55, 2026-12-23) | e208740, same run | alabaster_dfe | detailed route, 25 passes to 5 violations (3 h 06 min); run stopped between stages before the routed ECO, to be resumed | +12.4 / - / -6.9 at the hold stage | -6.9 | n/r | 0 | 5 router violations at the band's via stack | n/r | [release_1_0](release_1_0.rst) |
| CI (03:55 to 04:22, 2026-12-23) | 53fbb51, clean clone, empty HOME, `.ci/run`, machine otherwise idle | both | CI, exit 0 in 26 min 27 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| CI (04:42 to 05:01, 2026-12-23) | ece7ed3, clean clone, empty HOME, `.ci/run`, machine otherwise idle | both | CI, exit 0 in 18 min 30 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| release, top resumed (05:25 to 07:49, 2026-12-23) | e208740, same run, `make -j2 signoff` again in the same folder | alabaster_dfe | routed ECO (13 crossing and 19 hold cells, route 1 h 31 min: 485 after pass 0, 3 from pass 6 to 19; no DRT-1231), markers stage (12 grid vias and pads removed, 0 markers left, `_26271_` to SLVT), final, GDS; sign-off 07:09 to 07:49: **SIGNOFF PASS, 30 passed** | +43.9 / - / +59.6 (flow's final report; sign-off +43.6) | 0 | +5.2 (func and shift, FF) | 0 | 0 router violations, drc pass, lvs pass | 4,894 (72.9% with the macros) | [release_1_0](release_1_0.rst), sections 10.5 and 10.6 |
| release, partition sign-off again (05:25 to 05:59, 2026-12-23) | e208740, same run (not a file target, so make ran it again) | dfe_channel | **SIGNOFF PASS, 28 passed**, the same figures | +36.8 | 0 | +8.5 (FF) | 0 | drc pass | 6,050.9 (59.1%) | [release_1_0](release_1_0.rst), section 10.5 |
| release, top `--release` (07:49 to 08:53, 2026-12-23) | e208740 build, `signoff run -j 6 --release`, own folder | alabaster_dfe | release bars, **SIGNOFF PASS, 30 passed**, `"release": true` | +43.6 | 0 | +5.2 (FF) | 0 | drc pass | 4,894 | [release_1_0](release_1_0.rst), section 10.7 |
| release, project checks (07:49 to 09:38, 2026-12-23) | e208740, same run, `make -k -j1 checks`, 3 threads | both | 156 checks passed, none failed (flat timing, crossing report, R1, clock tree, scan shift, four-state, layout, feed points) | +36.8 (flat SS) | 0 | +5.2 (flat FF) | n/r | n/r | n/r | [release_1_0](release_1_0.rst), section 10.7 |
| CI (08:02 to 08:31, 2026-12-23) | 28bb500, clean clone, empty HOME, `.ci/run` at nice 19 beside the release run's checks | both | CI, exit 0 in 28 min 48 s | n/r | n/r | n/r | n/r | n/r | n/r | |
| IR at the removed stacks (07:48, 2026-12-23) | `scripts/ir_spot.py` on the top sign-off's `ir/VDD.voltage.csv` and `ir/VSS.voltage.csv` | alabaster_dfe | VDD worst 5.64 mV (0.806%) within 5 um of (228.372, 124.47) um, 5.12 and 5.73 mV in windows 10.8 and 21.6 um west; VSS 4.18 mV | n/r | n/r | n/r | n/r | n/r | n/r | [release_1_0](release_1_0.rst), section 10.4 |
| release, hand-off views (09:38 to 11:04, 2026-12-23) | e208740, same run, `make -j1 handoff`, 12 threads | both | every view written, read-back PASS at both levels (model against flat within 20.1 ps at SS on the block, tolerance 25); run ended with every verdict line PASS | +43.9 (block port budgets, SS) | 0 | +58.2 (block port budgets, SS) | n/r | n/r | n/r | [release_1_0](release_1_0.rst), section 10.7 |

| bd7a72b rebuilt (02:26 to 04:00, 2026-12-24) | bd7a72b, `make cts-alabaster_dfe` then `make final-alabaster_dfe`, Makefile threads; from 03:53 its routed ECO read f61c135's crossings.tcl; stopped in the ECO's repair session | both | partition final; top detailed route 0 violations after 8 passes (46 min), 7,820 instances mirrored | top clk_q -42.9 at the hold stage (scan link) | n/r | n/r | 0 | 0 router violations | 73.0% | [top_clock_margin](top_clock_margin.rst) |
| flat clock probe (04:05, 2026-12-24) | that top's routed database and flow extraction, partition final views, `scripts/clock_tree.tcl` flat at SS | both | flat clk_f skew 128.3 ps (top registers from 398.0 ps, partitions to 526.3 ps) | n/r | n/r | n/r | n/r | n/r | n/r | [top_clock_margin](top_clock_margin.rst) |
| split placement, three runs (ended by 03:14, 2026-12-24) | f61c135's place.tcl and mirror.tcl on bd7a72b's top pdn.odb, 12 and 1 threads | alabaster_dfe | placement and mirroring, 7,820 mirrored each time, place_legal.odb and place.odb byte-identical | n/r | n/r | n/r | n/r | n/r | n/r | [top_clock_margin](top_clock_margin.rst) |
| tree with the clk_f allowance (04:22, 2026-12-24) | 5d070ba's clock.tcl and closure.tcl on bd7a72b's split placement, 4 threads | alabaster_dfe | tree stage only: top clk_f 496.5 / 506.1 / 521.4 ps | n/r | n/r | n/r | n/r | n/r | n/r | [top_clock_margin](top_clock_margin.rst) |
| CI (03:53 to 04:15, 2026-12-24) | f61c135, clean clone, empty HOME, `.ci/run` at nice 10 | both | CI, exit 0 | n/r | n/r | n/r | n/r | n/r | n/r | |
| CI (04:29 to 04:45, 2026-12-24) | cf71e72, clean clone, empty HOME, `.ci/run` at nice 10 beside the run below | both | CI, exit 0 | n/r | n/r | n/r | n/r | n/r | n/r | |
| mended design, partition (04:27 to 05:12, 2026-12-24) | 5d070ba, clean clone, `make -j2 signoff` | dfe_channel | full flow and sign-off, SIGNOFF FAIL on record only (wire length 2.9% over) | +31.5 / +239.6 / +372.6 | 0 | +7.2 | 0 | 0 router violations, drc pass | 59.3% | [mended_layout](mended_layout.rst) |
| partition record (05:24 to 05:54, 2026-12-24) | that build, `signoff run --record`, 3 threads | dfe_channel | sign-off, SIGNOFF PASS, figures in runs/signoff.csv (1c1a1d1) | +31.5 | 0 | +7.2 | 0 | drc pass | 6,074.2 | [mended_layout](mended_layout.rst) |
| mended design, top (04:55 to 08:29, 2026-12-24) | 5d070ba, same run | alabaster_dfe | detailed route, 4 markers after 25 passes (1 h 51 min); routed ECO stopped on DRT-1231 after four one-site moves, each on a new pin; no sign-off | -42.9 (clk_q, hold stage, scan link) | -42.9 | n/r | 0 | 4 router markers | 73.0% at the hold stage | [mended_layout](mended_layout.rst) |
| mended design, first start (10:14 to 11:07, 2026-12-24) | 2f1050d, clean clone, empty build folder, `make -j2 signoff` | both | partition flow and sign-off, SIGNOFF PASS, 28 passed; top stopped at placement (`STA-0349`, `scan_lockup_*` matched nothing before stitching) | n/r | n/r | n/r | n/r | n/r | n/r | [mended_layout](mended_layout.rst), section 5 |
| mended design, partition (13:08 to 13:23, 2026-12-24) | 5cced85, same clone and folder, `make -j2 signoff` | dfe_channel | sign-off, **SIGNOFF PASS, 28 passed** (record included); layout equal to the run of 5d070ba | +31.5 / +282.0 (TT) / +334.5 (FF) | 0 | +7.2 | 0 | 0 router violations, drc pass | 6,074.2 | [mended_layout](mended_layout.rst), section 5.1 |
| mended design, top (13:08 on, 2026-12-24) | 5cced85, same run; eco.tcl of 60a2a3c from 14:33 | alabaster_dfe | hold stage: 0 clock nets over 50 ps at SS, 4,076 delay cells; detailed route 2 markers after 25 passes (1 h 41 min); routed ECO: 14 hold cells, 842 nets rerouted, route past passes 0 and 1 (5,382, 1,142), then DRT-1231 in pass 2 on an ECO hold net's SI pin; no sign-off | +15.4 / - / +322.8 (hold stage) | 0 | n/r | 0 | n/r | 5,384.0 (hold stage) | [mended_layout](mended_layout.rst), section 5.2 |
| ECO edge nets (14:20, 2026-12-24) | 60a2a3c's `eco_edge_nets` on that run's partition `detail.odb`, 1 thread | dfe_channel | 1,291 of 42,957 routed nets at 10 nm (5,440 at 100 nm); access points in the instance's frame | n/r | n/r | n/r | n/r | n/r | n/r | [mended_layout](mended_layout.rst), section 5.3 |
| ECO access probes (16:44 to 16:52, 2026-12-24) | 87f1756 and 4aa48aa's `eco_access.tcl` on the partition `detail.odb` of the run below, 4 threads, scratch folder | dfe_channel | 308 of 42,957 routed nets with a wire on an exposed pin piece (5,516 pins with one); listing and move against a stubbed router; the partition's ECO rerun gives a byte-equal `eco.odb` | n/r | n/r | n/r | n/r | n/r | n/r | [mended_layout](mended_layout.rst), section 6.2 |
| mended design, partition (16:09 to 17:01, 2026-12-24) | 86a94df clean clone, make restarted at 87f1756 (16:25), `make -j2 signoff` | dfe_channel | full flow and sign-off, **SIGNOFF PASS, 28 passed** (record included); layout equal to the run of 5cced85 | +31.5 / +282.0 (TT) / +334.5 (FF) | 0 | +7.2 | 0 | 0 router violations, drc pass | 6,074.2 | [mended_layout](mended_layout.rst), section 6.3 |
| mended design, top (16:25 to 20:22, 2026-12-24) | same run, clone at 4aa48aa from 16:53 | alabaster_dfe | hold stage as in the run of 5cced85; detailed route 2 markers after 25 passes; routed ECO: 14 hold cells, 576 nets rerouted, **no DRT-1231**, 1 marker after 24 passes, removed by the markers stage; GDS 20:22 | +15.4 / - / +322.8 at the hold stage | 0 | n/r | 0 | 0 markers left | 73% at the hold stage (95,775 um2 of design area) | [mended_layout](mended_layout.rst), section 6.3 |
| top record (20:25 to 20:46, 2026-12-24) | that build, `signoff run --record`, 12 threads (make stopped as the top's sign-off began) | alabaster_dfe | **SIGNOFF PASS, 29 passed**; `runs/signoff.csv` renewed (ca876a0) | +42.4 (SS) / +159.2 (TT) / +225.1 (FF) | 0 | +3.6 (FF) | 0 | 0 router violations, drc pass | 5,021.5 | [mended_layout](mended_layout.rst), section 6.4 |
| release 1.1 (22:48:58, 2026-12-24, to 00:40:00, 2026-12-25) | 661dbda, `make -j2 signoff` in the clone and build folder of the run above (fast-forwarded from 4aa48aa) | both | partition's routed ECO redone (byte-equal), **SIGNOFF PASS** at both levels (28 and 30 passed, records included), project checks and hand-off views PASS, `signoff: PASS` | +31.5 (partition) / +42.4 (top), SS | 0 | +7.2 / +3.6 (FF) | 0 | 0 router violations, drc pass | 59.3% / 73.0% | [release_1_1](release_1_1.rst) |
| release 1.1 `--release` (23:05 to 00:25) | that build, `signoff run --release`, 3 and 6 threads, own folders | both | **SIGNOFF PASS** at both levels, `"release": true` | +31.5 / +42.4 | 0 | +7.2 / +3.6 | 0 | drc pass | 6,074.2 / 5,021.5 | [release_1_1](release_1_1.rst), section 2 |
| mutant proofs (to 23:24, 2026-12-24) | `tests/mutants/stale_flag_proof.sh` on the RTL of 661dbda, 1 thread | dfe_channel | resampler `out_current` stuck at 1 proved to change no output (PDR); the inverted `pair_first` told apart by a CIC_RATIO write during a burst | n/r | n/r | n/r | n/r | n/r | n/r | [mutants](mutants.rst), section 6 |
| `sync` case (23:32 to 23:49, 2026-12-24) | f5e5245's case on the RTL of 661dbda, `signoff run --only bench`, `coverage`, `mutants`, 3 threads | alabaster_dfe | bench PASS, coverage 99.7% and 96.9%, mutants 30 of 30 and 20 of 20 | n/r | n/r | n/r | n/r | n/r | n/r | [mutants](mutants.rst), section 6.2 |
| top sign-off of f5e5245 (00:31 to 00:54, 2026-12-25) | f5e5245 on the release 1.1 build, 12 threads | alabaster_dfe | **SIGNOFF PASS, 30 passed**, mutants 20 of 20 in control logic | +42.4 (SS) | 0 | +3.6 (FF) | 0 | drc pass | 5,021.5 | [release_1_1](release_1_1.rst), section 6 |
| CI (00:55 to 01:20, 2026-12-25) | 049f244, clean clone, empty HOME, `.ci/run` | both | CI, exit 1 in 1,507 s: `stale_flag_proof.sh`'s output-stage proof at its 10-minute limit (sby's pdr with the anytime schedule); every other step passed | n/r | n/r | n/r | n/r | n/r | n/r | [mutants](mutants.rst), section 6.1 |
| CI (01:56 to 02:13, 2026-12-25) | 5b8d42b, clean clone, empty HOME, `.ci/run` | both | CI, exit 0 in 976 s; the top's mutants 20 of 20 in control logic on the `sync` case | n/r | n/r | n/r | n/r | n/r | n/r | |
