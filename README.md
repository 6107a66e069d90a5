# Alabaster-DFE

Alabaster-DFE is an eight-channel upstream digital front end for a cable headend chip, built in ASAP7 from RTL to GDS.
It takes the direct-sampled upstream band at 1.125 GS/s and hands eight ATDMA channels, 160 to 5,120 ksym/s on arbitrary centres, to the burst demodulator at two samples per symbol.
Each channel is one hardened partition (`dfe_channel`, placed eight times), and the top (`alabaster_dfe`) holds the sample spine, configuration, burst scheduling, nine SRAMs and the output arbiter in the band between the partitions.

![Routed block](runs/alabaster_dfe_routed.png)

The routed block, 502.8 x 264.4 um: partitions and SRAMs dark grey, clock trunk buffers red, the top's registers coloured by unit, other cells grey (`scripts/layout_picture.py` on the final DEF of the release run of e208740). The routed partition is in `runs/dfe_channel_routed.png`.

## Status

The RTL of release 1.0 has three data faults, mended from 87938ca on (`runs/data_faults.rst`): a burst started just before the open burst's first beat was paired from the old burst's samples, the first beat of a cut burst enabled corrections for the burst that cut it, and a channel reset lost a coefficient commit that STATUS already showed as done. The mended design has no release yet: its run of 4aa48aa gave SIGNOFF PASS at both levels, the top's under `--record` (below), but no `make -j2 signoff` of a commit that holds the top's renewed figures has run.

* Its clean-checkout run, of 5d070ba, started at 04:27:26 UTC on 2026-12-24 (`runs/mended_layout.rst`). The partition's sign-off failed only on `record` (wire length 2.9% over the recorded figure); with its figures renewed by `signoff run --record` on that build (1c1a1d1) the partition gave SIGNOFF PASS, 27 passed. The top routed in detail (4 markers at the band's hot spot after 25 passes), and its routed ECO then stopped on `DRT-1231` at four tries, each on a new pin, so the one-site move does not cure it; the top has no sign-off, and the run ended at 08:29:38 with `signoff: stopped by ...` (`runs/mended_layout.rst`, section 4).
* A second clean-checkout run, of 5cced85 (the routed ECO's reroute of 8387ee5 and 60a2a3c in place of the one-site move, and the lockup links' functional multicycle of 2f1050d), started at 13:08:00 UTC on 2026-12-24 after a first start at 10:14:08 had stopped at the top's placement (`runs/mended_layout.rst`, section 5). Its partition gave **SIGNOFF PASS, 28 passed**, the record included. The top reached its detailed route with setup +15.4 ps (clk_f) and +322.8 ps (clk_q) at SS at the hold stage and no clock net over 50 ps at SS on the global route; its detailed route ended with 2 markers after 25 passes (1 h 41 min), both on the band's hot-spot column; the routed ECO put in 14 hold cells, destroyed the wires of 842 nets (828 for pins at worker edges) and its route passed pass 0 (5,382 violations) and pass 1 (1,142), then stopped in pass 2 with `DRT-1231` on `SI` of `u_arbiter.channel[0].u_fifo.entry[3][5]`, a pin of one of the ECO's own hold nets, already routed anew, so the retry cannot cure it (`runs/mended_layout.rst`, section 5.2). The markers stage, the top's sign-off, the project checks and the hand-off views of this run had not run. Its ECO is 60a2a3c's only from the clone's update at 14:33, before the routed ECO began; the partition's ECO ran with 8387ee5's, which changed nothing there (it repaired nothing).
* A third clean-checkout run, of 4aa48aa (the routed ECO's access test of `flow/lib/eco_access.tcl`), started at 16:09:57 UTC on 2026-12-24 at 86a94df; make was started again at 16:25:53 at 87f1756, and the clone brought to 4aa48aa at 16:53, before the top's routed ECO (`runs/mended_layout.rst`, section 6.3). Its partition gave **SIGNOFF PASS, 28 passed**, the record included (16:41 to 17:01). The top's routed ECO put in 14 hold cells, destroyed the wires of 576 nets and **routed in one session with no `DRT-1231`** (24 passes, 1 h 14 min, 1 marker left, which the markers stage removed); the GDS was written at 20:22:41. make was stopped as the top's sign-off began, and `signoff run --record` on that build gave **SIGNOFF PASS alabaster_dfe, 29 passed** (20:25 to 20:46; `record` not applicable under `--record`), with setup +42.4 ps and hold +3.6 ps, clock slew at TT 49.9 ps against 60 ps; its figures are in `runs/signoff.csv` from ca876a0 (section 6.4). The project checks and the hand-off views then ran on that build through the Makefile's `signoff` target with the levels left out (section 6.5).
* A release needs one `make -j2 signoff` of a clean checkout of a commit that holds the renewed top figures (ca876a0 or later); it has not run.
* `make signoff` now exits 1 unless both levels give SIGNOFF PASS and the project checks and hand-off views pass, and its last line names what stopped it.

**Release 1.0 is declared on commit e208740.** One `make -j2 signoff` of a clean checkout of e208740, in an empty build folder at the Makefile's thread counts, gave SIGNOFF PASS at both levels, passed the project checks and the hand-off read-back, and `signoff run --release` passed at both levels on its build (`runs/release_1_0.rst`, section 10).

* The run started at 23:18:40 UTC on 2026-12-22. It was stopped between stages after the top's detailed route (03:54) and resumed in the same folder on the same machine at 05:25:53 on 2026-12-23. make then redid the routed ECO and everything after it, and the partition's sign-off. It ended at 11:03:56 with the lines `signoff dfe_channel: PASS`, `signoff alabaster_dfe: PASS`, `project checks: PASS` and `hand-off views: PASS`.
* Partition: **SIGNOFF PASS, 28 passed** (lock checked), also under `--release`. Top: **SIGNOFF PASS, 30 passed** (07:09 to 07:49), also under `--release` (07:49 to 08:53). The routed ECO did not meet `DRT-1231`, so its one-site move has still not run against the router in a full run.
* The figures below are this run's. They equal those of the earlier, not clean-checkout build signed off at 04:07 on 2026-12-22 (section 10.6).
* The partition repeats to its layout. The top's placement stage has two outcomes on the same inputs: 3 of 19,940 instances are mirrored differently (section 10.2).

Time per stage of the release run (`scripts/run_times.py`, section 10.8; 12 threads at the top's flow and sign-off, 14 and 3 at the partition's):

| Stage | Start (UTC) | Length |
|---|---|---|
| partition / top: synthesis | 23:18:45 / 23:18:45 | 0:02:18 / 0:00:28 |
| partition / top: link | 23:21:03 / 00:21:20 | 0:00:12 / 0:00:10 |
| partition / top: floorplan | 23:21:16 / 00:21:31 | 0:00:12 / 0:00:10 |
| partition / top: power grid | 23:21:29 / 00:21:41 | 0:00:02 / 0:00:03 |
| partition / top: placement and scan stitching | 23:21:32 / 00:21:45 | 0:06:57 / 0:05:59 |
| partition / top: clock tree and repair | 23:28:30 / 00:27:47 | 0:09:59 / 0:11:22 |
| partition / top: global route and its repair | 23:38:31 / 00:39:09 | 0:06:11 / 0:07:13 |
| partition / top: hold and clock-pin slew on the global route | 23:44:43 / 00:46:24 | 0:00:00 / 0:02:24 |
| partition / top: detailed route | 23:44:43 / 00:48:50 | 0:30:38 / 3:05:51 |
| partition / top: routed ECO | 00:15:24 / 05:25:53 (r) | 0:01:31 / 1:38:03 |
| top: grid vias at the last route's markers | 07:04:01 | 0:01:36 |
| partition / top: final netlist, DEF, SPEF and reports | 00:16:56 / 07:05:38 | 0:00:42 / 0:01:28 |
| partition / top: GDS | 00:17:03 / 07:06:08 | 0:02:03 / 0:03:40 |
| partition views | 00:18:46 | 0:02:33 |
| partition sign-off (first run; make ran it again after the resume, 05:25:56, 0:33:16) | 00:19:07 | 0:30:29 |
| top sign-off | 07:09:53 | 0:39:08 |
| project checks | 07:49:01 | 1:49:30 |
| hand-off views | 09:38:31 | 1:25:25 |

Wall time 10 h 14 min: 23:18:40 to 03:54:50 and 05:25:53 to 11:03:56; (r) marks the stage that was timed from the resume.

## Targets and results

From the release run of e208740: the partition's sign-off of 05:25 to 05:59 UTC and the top's of 07:09 to 07:49 UTC on 2026-12-23. The top's slack, IR drop and power are estimates. The kit's SRAM views are typical only, so a 10% derate on the SRAMs' own delays stands in for SS and FF, and each SRAM's power is taken at the 1.5 mW that the top's limits assume.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| setup slack | at least 0 | +36.8 ps at SS | estimate: +43.6 ps at SS (`scan_out[34]`), +154.9 TT, +170.2 FF | sign-off slack |
| hold slack, functional mode | at least 0 | +8.5 ps at FF | estimate: +5.2 ps at FF, +9.2 TT, +7.8 SS | sign-off slack |
| hold slack, shift mode | at least 0 | +8.5 ps at FF | estimate: +5.2 ps at FF, +9.2 TT, +7.8 SS | sign-off slack |
| signal slew | 0.32 ns | pass (worst 0.238 ns) | pass, worst 0.2986 ns at SS (`_21907_/A1`) | sign-off electrical |
| clock slew at TT | 60 ps | 27.1 ps | 49.4 ps, 0 of 6,450 pins over | sign-off clocks |
| skew among a clock's port registers | sign-off's bar | 55.1 ps, pass | clk_f 13.2 ps (bar 44.4), clk_q 42.6 ps (bar 177.8), scan_clk 104.3 ps (bar 500) at SS | sign-off clocks |
| mean clock arrival at SS | | clk_f 213.6 ps, clk_q 279.6 ps | clk_f 421.8 ps, clk_q 514.7 ps | sign-off `clock_arrival_*` |
| clock skew, all clocks | | 82.7 ps | 153.4 ps | sign-off `clock_skew_ns` |
| utilization | 58% partition | 59.1% | 72.9% of the core with the macros | sign-off |
| router violations, DRC | 0, no error | 0, pass | 0; drc pass, 0 violations (157,512 stock markers) | sign-off routing, drc |
| LVS | pass | pass | pass: 0 of 33,893 nets open | sign-off lvs |
| static IR drop | 1.0% partition, 2.0% top | 0.122% (0.851 mV) | estimate: VDD 1.408% (9.86 mV), VSS 1.470% (10.3 mV) | sign-off ir |
| power at 5,120 ksym/s (TT) | | 10.33 mW | estimate: 108.6 mW (104.1 mW of it partitions and SRAMs) | sign-off power |
| equivalence, crossings, netlist simulation | pass | pass | pass; gatesim 20 of 20 | sign-off |
| coverage, lines and branches | 90% | 99.6% and 96.1% | 99.7% and 96.9% | sign-off |
| mutants caught, all and control | 85% and 70% | 100% and 95% | 100% and 100% | sign-off |
| die area goal | 11,000 and 135,100 um2 | 10,753 um2 | 132,953 um2 | sign-off goals |
| loop latency | 7 clk_q cycles | 7, bit-exact | | testbench `loop_low`, `loop_high` |
| output interval at 5,120 ksym/s | 2,750 | | 2,746 | sign-off bench (`workload`) |

The project's own checks (`make checks`) in the same release run, on its sign-off outputs:

| Check | Limit | Result |
|---|---|---|
| flat timing, SS and FF | at least 0 | SS setup +36.8 ps, hold +7.8 ps; FF setup +170.2 ps, hold +5.2 ps |
| crossing report | every pair with a reason | pass: 76 clock pairs, each multicycle with its reason, in `runs/crossing_report.rst` (this run) |
| top slack on partition pins against flat (review finding R1) | 20 ps | pass: 3,904 pin checks, largest difference 17.5 ps |
| clock skew per domain, partition (SS / FF) | 80 ps | clk_f 19.0 / 8.2, clk_h 7.1 / 6.3, clk_q 29.2 / 23.5 ps |
| clock skew per domain, top (SS / FF) | 100 ps | clk_f 86.1 / 52.3, clk_q 80.1 / 63.4 ps |
| clock skew per domain, flat block (SS / FF) | 100 ps | clk_f 97.4 / 76.4, clk_h 33.0 / 29.7, clk_q 88.9 / 63.4 ps |
| skew at crossing registers, top and flat (SS / FF) | 100 ps | 81.8 / 51.3 ps top, 81.8 / 52.4 ps flat (clk_f `channel_hold_f[1]` to clk_q `partition_reset[1]` at SS) |
| insertion delay from the port, flat (SS / FF) | 595 and 714 ps | clk_f 501.4 / 350.9, clk_h 519.1 / 363.1, clk_q 571.9 / 378.0 ps |
| scan shift, four-state, layout, feed points | | pass: scan shift at both levels (partition 4 chains, 5,718 flops; top 36 chains, 52,191 flops), four-state on the RTL and the synthesized netlists of both levels (at the top's netlist the `traffic` run only, in that run; the check now reads the final netlists and runs all three top runs on both), layout (partition utilization 59.1%), feed points (300 VDD, 275 VSS) |

`make -k -j1 checks` ran inside the release run (3 threads, 07:49 to 09:38 UTC on 2026-12-23): 156 checks passed, none failed.

## What is closed and what is open

Closed on the top against the sign-off of 3aa9d25 (its figures then, in brackets): hold in both modes (-49.0 ps on 194 endpoints at FF), clock slew at TT (242.6 ps on 40 pins), the clk_f port skew at `q_phase_east` (73.3 ps against 44.4), levels, the partition-pin comparison of review finding R1 (876 of 3,904 pins over 20 ps), and, in the project checks, the skew at crossing registers (123.3 ps at SS). The path to each is in `runs/release_1_0.rst` and the records it names.

Closed since release 1.0: the three data faults (87938ca, each with a case that fails on e208740's RTL), the sign-off target that exited 0 on SIGNOFF OPEN, and four-state simulation of the final netlists with all three top runs (f61c135; tried on the routed partition and a stand-in top netlist written from the hold stage, not yet on a routed top). The top's placement now mirrors in a session of its own (f61c135), which gave byte-identical placements in three runs. Two clock targets that a rebuild of bd7a72b missed on its other placement outcome have fixes in f24a14a and 5d070ba (`runs/top_clock_margin.rst`): clock pins repaired to 50 ps at SS on the global route, with an SLVT swap on the routed extraction over 60 ps, and the top's clk_f registers set 50 ps later at the tree, since the routed tree puts them that much earlier (flat clk_f skew 128.3 ps on that rebuild). Only the run of the mended design can show whether they hold.

Open, each with its figure (release 1.0 passed every sign-off check; `signoff/pending` is empty):

* The mended design's release: the run of 4aa48aa gave SIGNOFF PASS at both levels (the top's under `--record`, its figures now in `runs/signoff.csv`), TT clock slew 49.9 ps against 60 and flat clk_f skew 57.9 ps (SS) and 50.1 ps (FF) against 100; its project checks and hand-off views had not all reported when this was written (`runs/mended_layout.rst`, section 6.5), and no `make -j2 signoff` of a commit with the renewed figures has run. The scan link `scan_lockup_0_0` to `SI` of `ctl_data[155]`, -42.9 ps at SS in functional mode at the hold stage of 5d070ba, carries no data in that mode: from 2f1050d the lockup links have the scan_in ports' functional multicycle, and `scripts/scan_inputs.tcl` checks that each latch reaches only SI pins (on a routed top it runs in that run's checks, not yet read; its failing test has not run on a routed top).
* Two control mutants of the new draw survive, with reasoning but no proof that no legal input shows them: the resampler's `out_current` stuck at 1 (partition) and `pair_first`'s mux output inverted in channel 6's shaping FIR (top) (`runs/mutants.rst`, section 5).
* The routed ECO's handling of `DRT-1231` has had three forms. The one-site move (at 0c925e4) failed in the run of 5d070ba on four pins in turn; routing anew the nets with a pin across a first-pass worker's edge (at 60a2a3c) got the run of 5cced85 past pass 0 and then stopped in pass 2 on a pin of an ECO hold net. `flow/lib/eco_access.tcl` (from 87f1756) destroys the wires only of nets whose own wire lies on an exposed piece of one of their pins, at the edges of the first three passes, and moves the instance of a pin that stops a net routed anew (`runs/mended_layout.rst`, section 6). On the partition's routed database it selects 308 of 42,957 nets; whether it cures every stop at the top is only known from a full run.
* Release 1.0's top placement stage has two outcomes on the same inputs (`optimize_mirroring` mirrors 7,820 or 7,821 instances), so a rebuild of e208740 can part from its layout from there on (`runs/release_1_0.rst`, section 10.2). The mirroring session of f61c135 has not yet been seen to repeat in two full runs.
* Known weakness: the markers stage removes the grid's VDD via stacks (M2 rail to M5 strap, with their M3 pads) where the last route's markers name VDD. In the release run that is three stacks, 12 vias and pads, at x = 228.372 um, y = 123.93 to 125.01 um, in the channel in front of the coefficient store's pin edge, which hold repair of the store's inputs fills (`runs/band_hot_spot.rst`, `runs/sram_clock_arrival.rst`). The sign-off judged the grid without them (VDD 1.408% for the whole top). Read from its node voltages, the worst drop within 5 um of the spot is 5.64 mV (0.806%), no more than in the band 10.8 and 21.6 um to its west; the drop with the stacks in place was not computed (`doc/integration.rst`, section 5.1).
* Known weakness: the partition's control mutant at `rtl/channel/dfe_output.v:151` (line 140 in release 1.0) survives in some runs, when the sign-off's own proof of it does not finish under load; the mutants check passes at 95% then. The mutant changes no output: `tests/mutants/on_time_proof.sh`, run by CI, proves it (PDR, 11 s on 2026-12-22), so no bench can catch it (`runs/mutants.rst`, section 4).
* The memories' clock arrival: before repair the coefficient store misses hold by up to 63.9 ps at FF (228 of its 264 input pins), and hold repair grows the cells in its inputs' fan-in cone from 251 to 1,856, in the channel in front of its pin edge (`runs/sram_clock_arrival.rst`, clean-checkout run of cd5a831). Sign-off passes with it; it is the next job after 1.0.

## Hand-off views

`make handoff`, part of `make signoff`, writes into `build/handoff/`: GDS of the partition and of the block (the block's with the eight partitions merged), LEF abstracts of both levels, Liberty timing models of both levels at SS, TT and FF (each corner from its own OpenROAD run, from an SDC without `set_driving_cell`) with an early twin of each for early paths (`read_liberty -min`), the final netlists with a scan-chain table, SPEF of both levels at each extraction corner, and standalone SDC of both levels for both modes. Each view is read back by the tool that takes it. In the release run (09:38 to 11:04 UTC on 2026-12-23, 12 threads) `make handoff` wrote every view and passed its read-back at both levels: each model's port slack agrees with flat timing without the reconvergence credit within 10.3, 7.3 and 5.3 ps (partition) and 20.1, 14.3 and 10.9 ps (block) at SS, TT and FF, tolerance 25 ps; the credit, which only the netlist can take, is up to 31.1 ps on the block at SS (`doc/integration.rst`, section 7).

## Tools

The project needs the tools below. `signoff` is the project's sign-off, and only its verdict SIGNOFF PASS is signed off.

| Tool | Used for |
|---|---|
| `signoff` | sign-off of each level |
| OpenROAD (OpenSTA) | floorplan, placement, clock tree, routing, timing |
| Yosys | synthesis |
| Verilator 5 | lint and testbench |
| Icarus Verilog 13 | testbench and four-state simulation |
| KLayout | GDS merge and layout picture |
| Python 3.11 with numpy | reference model and test vectors |

The ASAP7 platform is read where it is installed, under `$FLOW_HOME/platforms/asap7`.

## Build

The Makefile builds both levels in stages under `build/`, and each target below does both.

| Command | Result |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, power grid, global placement and scan stitching, then mirroring in a session of its own |
| `make cts` | clock tree (at the top, with the sinks' slew repaired before the alignment with the partitions) |
| `make route` | global routing and its repair |
| `make final` | detailed routing, the routed ECO (at the top, delay cells in front of the clock pins of crossing registers more than 85 ps behind their clk_q partner on the routed extraction and SLVT twins for the drivers of clock pins over 60 ps at SS there, then delay cells for hold, chosen from slack judged one mode and one corner a session; the wires destroyed and routed anew of nets whose own wire lies on a piece of one of their pins, between the worker edges of the router's first three passes, that holds none of the pin's access points; a net whose pin the router still cannot set up in a worker, `DRT-1231`, listed and the session run again with its wires destroyed too, or where that net was routed anew already, the pin's instance moved up to four sites), at the top the markers stage (the grid's via stacks that the last route's markers name removed, drivers of slew misses at SS swapped to SLVT), fill, extraction and the final netlist, DEF and SPEF |
| `make gds` | GDS |
| `make abstract` | the routed partition's LEF and Liberty views for the top |
| `make -j2 signoff` | every level rebuilt to GDS, the sign-off of both levels (the partition's beside the top's flow), then the project's own checks beside the hand-off views, a verdict line per level, and `signoff: PASS` only if both levels give SIGNOFF PASS and the checks and views pass (exit 1 otherwise, with what stopped it) |

## Test

CI runs `.ci/run`, which calls `make ci` and then `tests/mutants/on_time_proof.sh`. That target runs the sign-off's lock, design, bench, coverage and mutants checks on both levels, the partition's flow through global placement with the floorplan check, the early sign-off of both levels, and `tests/checks/signoff_gate_fails.sh`, which runs the `signoff` target on stub levels and expects every verdict but SIGNOFF PASS to stop it.

## Documents

The specification, interface, integration notes and design review are in `doc/`, and the run records in `runs/`.
