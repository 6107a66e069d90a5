# Alabaster-DFE

Alabaster-DFE is an eight-channel upstream digital front end for a cable headend chip, built in ASAP7 from RTL to GDS.
It takes the direct-sampled upstream band at 1.125 GS/s and hands eight ATDMA channels, 160 to 5,120 ksym/s on arbitrary centres, to the burst demodulator at two samples per symbol.
Each channel is one hardened partition (`dfe_channel`, placed eight times), and the top (`alabaster_dfe`) holds the sample spine, configuration, burst scheduling, nine SRAMs and the output arbiter in the band between the partitions.

![Routed block](runs/alabaster_dfe_routed.png)

The routed block, 502.8 x 264.4 um: partitions and SRAMs dark grey, clock trunk buffers red, the top's registers coloured by unit, other cells grey (`scripts/layout_picture.py` on the final DEF of release 1.1). The routed partition is in `runs/dfe_channel_routed.png`.

## Status

**Release 1.1 is declared on commit 661dbda.** It holds the mends of three data faults of release 1.0 (`runs/data_faults.rst`): a burst started just before the open burst's first beat was paired from the old burst's samples, the first beat of a cut burst enabled corrections for the burst that cut it, and a channel reset lost a coefficient commit that STATUS already showed as done. Both levels were laid out anew.

* One `make -j2 signoff` of 661dbda (22:48:58 UTC on 2026-12-24 to 00:40:00 on 2026-12-25) ended with `signoff dfe_channel: PASS`, `signoff alabaster_dfe: PASS`, `project checks: PASS`, `hand-off views: PASS` and `signoff: PASS` (`runs/release_1_1.rst`).
* That make ran in the clone and build folder of the run of 4aa48aa, a clean clone that built both levels to GDS on 2026-12-24 (`runs/mended_layout.rst`, section 6). 661dbda changes no flow, constraint, RTL or test input from 4aa48aa, so make redid only the partition's routed ECO (byte-equal output), both sign-offs, the project checks and the hand-off views. A build of every stage from an empty folder takes about six hours here and has not been run for this release.
* Partition: **SIGNOFF PASS, 28 passed**. Top: **SIGNOFF PASS, 30 passed**, the record included. `signoff run --release` passed at both levels on the same build.
* The two clock targets that a rebuild of bd7a72b missed have margin: clock slew at TT 49.9 ps against 60, and flat clk_f skew 57.9 ps at SS and 50.1 ps at FF against 100.
* Commits after 661dbda add `tests/mutants/stale_flag_proof.sh` (7a584d0) and extend the top's `sync` case (f5e5245), which changes no design or flow input. `signoff run` of the top at f5e5245 on the release's build gave **SIGNOFF PASS, 30 passed** (00:31 to 00:54 UTC on 2026-12-25), with 20 of 20 control mutants caught and the extended `sync` case passing on the RTL and on both netlists (`runs/release_1_1.rst`, section 6).
* Release 1.0 was declared on commit e208740 (`runs/release_1_0.rst`, section 10).

Time per stage of the release (`scripts/run_times.py`; 12 threads at the top's flow and sign-off, 14 and 3 at the partition's). The layout stages ran on 2026-12-24 in the same folder, and the partition's routed ECO is the release make's redo:

| Stage | Start (UTC) | Length |
|---|---|---|
| partition / top: synthesis | 16:09:56 / 16:09:56 | 0:01:42 / 0:00:17 |
| partition / top: link | 16:11:39 / 16:42:44 | 0:00:06 / 0:00:06 |
| partition / top: floorplan | 16:11:46 / 16:42:51 | 0:00:05 / 0:00:07 |
| partition / top: power grid | 16:11:52 / 16:42:59 | 0:00:01 / 0:00:01 |
| partition / top: placement and scan stitching | 16:11:53 / 16:43:01 | 0:02:53 / 0:03:37 |
| partition / top: clock tree and repair | 16:14:47 / 16:46:40 | 0:04:58 / 0:06:58 |
| partition / top: global route and its repair | 16:19:45 / 16:53:38 | 0:02:51 / 0:05:17 |
| partition / top: hold and clock-pin slew on the global route | 16:22:38 / 16:58:56 | 0:00:00 / 0:01:36 |
| partition / top: detailed route | 16:25:53 (r) / 17:00:34 | 0:13:36 / 2:01:17 |
| partition / top: routed ECO | 22:48:58 / 19:01:54 | 0:00:49 / 1:17:52 |
| top: grid vias at the last route's markers | 20:19:49 | 0:00:33 |
| partition / top: final netlist, DEF, SPEF and reports | 16:40:19 / 20:20:24 | 0:00:25 / 0:00:46 |
| partition / top: GDS | 16:40:22 / 20:20:34 | 0:01:02 / 0:02:07 |
| partition views | 16:41:19 | 0:01:25 |
| partition sign-off | 22:49:48 | 0:16:56 |
| top sign-off | 23:06:44 | 0:22:08 |
| project checks | 23:28:52 | 1:11:08 |
| hand-off views | 23:28:52 | 0:42:00 |

(r) marks the partition's detailed route, timed from the make's restart at 16:25:53.

## Targets and results

From the release run of 661dbda: the partition's sign-off of 22:49 to 23:07 UTC on 2026-12-24 and the top's of 23:07 to 23:29 UTC. The top's slack, IR drop and power are estimates. The kit's SRAM views are typical only, so a 10% derate on the SRAMs' own delays stands in for SS and FF, and each SRAM's power is taken at the 1.5 mW that the top's limits assume.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| setup slack | at least 0 | +31.5 ps at SS, +282.0 TT, +334.5 FF | estimate: +42.4 ps at SS, +159.2 TT, +225.1 FF | sign-off slack |
| hold slack, functional mode | at least 0 | +8.3 ps at FF, +12.7 TT, +12.4 SS | estimate: +3.6 ps at FF, +7.7 TT, +5.6 SS | sign-off slack |
| hold slack, shift mode | at least 0 | +7.2 ps at FF, +15.3 TT, +27.7 SS | estimate: +3.6 ps at FF, +7.7 TT, +5.6 SS | sign-off slack |
| signal slew | 0.32 ns | pass, worst 0.2441 ns at SS | pass, worst 0.3009 ns at SS (`place3803/A`) | sign-off electrical |
| clock slew at TT | 60 ps | 28.7 ps | 49.9 ps (`copy_frequency[61]`), 0 of 6,515 pins over | sign-off clocks |
| skew among a clock's port registers | sign-off's bar | clk_f 3.4 ps (bar 44.4), clk_q 14.3 ps (bar 177.8) at SS | clk_f 13.7 ps (bar 44.4), clk_q 30.4 ps (bar 177.8), scan_clk 75.4 ps (bar 500) at SS | sign-off clocks |
| mean clock arrival at SS | | clk_f 213.4 ps, clk_q 289.2 ps | clk_f 461.0 ps, clk_q 530.1 ps | sign-off `clock_arrival_*` |
| clock skew, all clocks | | 94.0 ps | 101.7 ps | sign-off `clock_skew_ns` |
| utilization | 58% partition | 59.3% | 73.0% of the core with the macros | sign-off |
| router violations, DRC | 0, no error | 0, pass | 0; drc pass, 0 violations (156,793 stock markers) | sign-off routing, drc |
| LVS | pass | pass: 0 of 42,959 nets open | pass: 0 of 35,024 nets open | sign-off lvs |
| static IR drop | 1.0% partition, 2.0% top | 0.108% (0.754 mV) | estimate: VDD 1.167% (8.17 mV), VSS 1.338% (9.37 mV) | sign-off ir |
| power at 5,120 ksym/s (TT) | | 10.36 mW | estimate: 108.87 mW (104.35 mW of it partitions and SRAMs) | sign-off power |
| equivalence, crossings, netlist simulation | pass | pass | pass; gatesim 24 of 24 | sign-off |
| coverage, lines and branches | 90% | 99.7% and 96.1% | 99.7% and 96.9% | sign-off |
| mutants caught, all and control | 85% and 70% | 100% and 90% | 100% and 95% | sign-off |
| die area goal | 11,000 and 135,100 um2 | 10,753 um2 | 132,953 um2 | sign-off goals |
| loop latency | 7 clk_q cycles | 7, bit-exact | | testbench `loop_low`, `loop_high` |
| output interval at 5,120 ksym/s | 2,750 | | 2,746 | sign-off bench (`workload`) |

The partition's two control survivors change no output, as `tests/mutants/on_time_proof.sh` and `tests/mutants/stale_flag_proof.sh` prove; the top's survivor is caught by the `sync` case from f5e5245 (`runs/mutants.rst`, sections 4 and 6).

The project's own checks (`make checks`) in the same release run, on its sign-off outputs:

| Check | Limit | Result |
|---|---|---|
| flat timing, SS and FF | at least 0 | SS setup +31.5 ps, hold +5.6 ps; FF setup +240.4 ps, hold +3.6 ps |
| crossing report | every pair with a reason | pass: 76 clock pairs, each multicycle with its reason, in `runs/crossing_report.rst` |
| top slack on partition pins against flat (review finding R1) | 20 ps | pass: 3,904 pin checks, largest difference 17.8 ps |
| clock skew per domain, partition (SS / FF) | 80 ps | clk_f 17.6 / 7.1, clk_h 12.2 / 8.5, clk_q 38.4 / 29.0 ps |
| clock skew per domain, top (SS / FF) | 100 ps | clk_f 37.7 / 34.2, clk_q 78.9 / 62.7 ps |
| clock skew per domain, flat block (SS / FF) | 100 ps | clk_f 57.9 / 50.1, clk_h 20.4 / 16.7, clk_q 78.9 / 69.3 ps |
| skew at crossing registers, top and flat (SS / FF) | 100 ps | 79.6 / 46.0 ps top, 87.8 / 58.8 ps flat |
| insertion delay from the port, flat (SS / FF) | 595 and 714 ps | clk_f 505.8 / 353.5, clk_h 524.6 / 364.9, clk_q 574.4 / 386.5 ps |
| scan shift and scan inputs | | pass: partition 4 chains, 5,735 flops; top 36 chains, 52,392 flops; 36 scan ports and 1 lockup latch reach SI pins only |
| four-state | | pass: the RTL of both levels and the final netlists of both levels, at the top in all three runs (`traffic`, `channel_reset`, `block_reset_31`) |
| layout, feed points | | pass: partition utilization 59.3%, SLVT 0.0% and 0.1% of the cells, channels 10.368 um; feed points 300 VDD, 275 VSS |

`make -k -j1 checks` ran inside the release run (3 threads, 23:28:52 UTC on 2026-12-24 to 00:40:00 on 2026-12-25), and every check passed.

## What is closed and what is open

Closed in release 1.1: the three data faults (87938ca, each with a case that fails on e208740's RTL), the sign-off target that exited 0 on SIGNOFF OPEN, four-state simulation of the final netlists of both levels with all three top runs, and the two clock targets that a rebuild of bd7a72b missed (f24a14a and 5d070ba, `runs/top_clock_margin.rst`). The routed ECO's handling of `DRT-1231` by pins' exposed pieces (`flow/lib/eco_access.tcl`, 87f1756 and 4aa48aa) routed the top's ECO in one session with no `DRT-1231` (`runs/mended_layout.rst`, section 6). Release 1.0's closures against the sign-off of 3aa9d25 are in `runs/release_1_0.rst`.

Open, each with its figure (`signoff/pending` is empty, and so is the locked signoff folder's list of pending rows on this machine):

* The release make reused the build folder of the run of 4aa48aa. No build of every stage from an empty folder has run for release 1.1, so whether the mended top's layout repeats is not known (release 1.0's placement stage had two outcomes on the same inputs; the mirroring session of f61c135 gave byte-identical placements in three runs).
* The routed ECO's move of an instance whose pin stops a net already routed anew, and the listing of a net that stops the route, have run only against a stubbed router.
* Known weakness: the markers stage removes the grid's VDD via stacks (M2 rail to M5 strap, with their M3 pads) where the last route's markers name VDD. In the release that is 4 vias and pads, at the short between VDD and `net6548` on M3 at (228.33, 142.29) um. The sign-off judged the grid without them (VDD 1.167% for the whole top); the drop with the stacks in place was not computed.
* Known weakness: the partition's control mutants at `rtl/channel/dfe_output.v:151` and `rtl/channel/dfe_resampler.v:310` count as survivors when the sign-off's own proof does not finish (18 of 20 in the release make, 19 of 20 under `--release`; bar 70%). Neither changes an output, as the two proof scripts run by CI show.
* The sign-off's DRC runs the deck on drawn windows: 36 of the partition's 120 and 276 of the top's 1,377 in the release run.
* The memories' clock arrival: before repair the coefficient store misses hold by up to 63.9 ps at FF (228 of its 264 input pins), and hold repair grows the cells in its inputs' fan-in cone from 251 to 1,856, in the channel in front of its pin edge (`runs/sram_clock_arrival.rst`, clean-checkout run of cd5a831). Sign-off passes with it; it is the next job.

## Hand-off views

`make handoff`, part of `make signoff`, writes into `build/handoff/`: GDS of the partition and of the block (the block's with the eight partitions merged), LEF abstracts of both levels, Liberty timing models of both levels at SS, TT and FF (each corner from its own OpenROAD run, from an SDC without `set_driving_cell`) with an early twin of each for early paths (`read_liberty -min`), the final netlists with a scan-chain table, SPEF of both levels at each extraction corner, and standalone SDC of both levels for both modes. Each view is read back by the tool that takes it. In the release run (23:28 to 00:11 UTC, 12 threads) `make handoff` wrote every view and passed its read-back at both levels: each model's port slack agrees with flat timing without the reconvergence credit within 9.8, 7.0 and 5.1 ps (partition) and 18.4, 14.1 and 11.3 ps (block) at SS, TT and FF, tolerance 25 ps; the credit, which only the netlist can take, is up to 28.4 ps on the block at SS (`doc/integration.rst`, section 7).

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

CI runs `.ci/run`, which calls `make ci` and then `tests/mutants/on_time_proof.sh` and `tests/mutants/stale_flag_proof.sh`. That target runs the sign-off's lock, design, bench, coverage and mutants checks on both levels, the partition's flow through global placement with the floorplan check, the early sign-off of both levels, and `tests/checks/signoff_gate_fails.sh`, which runs the `signoff` target on stub levels and expects every verdict but SIGNOFF PASS to stop it.

## Documents

The specification, interface, integration notes and design review are in `doc/`, and the run records in `runs/`.
