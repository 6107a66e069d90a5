# Alabaster-DFE

Alabaster-DFE is an eight-channel upstream digital front end for a cable headend chip, built in ASAP7 from RTL to GDS.
It takes the direct-sampled upstream band at 1.125 GS/s and hands eight ATDMA channels, 160 to 5,120 ksym/s on arbitrary centres, to the burst demodulator at two samples per symbol.
Each channel is one hardened partition (`dfe_channel`, placed eight times), and the top (`alabaster_dfe`) holds the sample spine, configuration, burst scheduling, nine SRAMs and the output arbiter in the band between the partitions.

![Routed block](runs/alabaster_dfe_routed.png)

The routed block, 502.8 x 264.4 um: partitions and SRAMs dark grey, clock trunk buffers red, the top's registers coloured by unit, other cells grey (`scripts/layout_picture.py` on the final DEF of the build signed off at 21:57 UTC on 2026-12-21). The routed partition is in `runs/dfe_channel_routed.png`.

## Status

**Both levels say SIGNOFF PASS on the resumed release build below; release 1.0 is not declared, because no clean-checkout `make signoff` has yet built the top as it stands.**

* Partition `dfe_channel`: **SIGNOFF PASS** (28 checks passed) in the clean-checkout rebuild of 3bbc7d9, and again under `signoff run --release`; its sign-off repeated on the same build at 1938e0e says SIGNOFF PASS with the same figures (`runs/release_1_0.rst`).
* Top `alabaster_dfe`: the rebuild of 3bbc7d9 was resumed at its routed ECO, and its database went through the markers stage of 1938e0e to a sign-off (21:57 to 22:53 UTC on 2026-12-21, `runs/release_1_0.rst`, section 6). Hold in both modes, clock slew, port skew, levels, lvs and drc pass there; the verdict was SIGNOFF FAIL on a floating pad of the stage itself (grid, routing, IR drop), two pins over the signal slew limit at SS, the stale pending rows of the checks that now pass, and the top's missing record row. d675ffc and 96200b1 mend the stage, cdb8763 drops the stale rows. A sign-off of the mended database (same ECO database; 4 grid shapes removed, one driver to SLVT, final stage and GDS again), 23:07 to 00:17 UTC with `--record`, says **SIGNOFF PASS alabaster_dfe: 29 passed** (record not applicable, its row written): setup +41.7 ps, hold +5.2 ps, no pin over the slew limit (worst 0.2985 ns at SS), IR drop 1.336% VDD and 1.456% VSS, drc and lvs pass, 0 router violations. Its figures are the top's row in `runs/signoff.csv`.
* This is not a clean-checkout `make signoff`: the top's stages through the detailed route come from the clean-checkout run of 3bbc7d9, and a full rebuild takes over 5 hours (partition 49 min, top detailed route 3 h 15 min, routed ECO 1 h 49 min).

## Targets and results

Top: sign-off of the resumed 3bbc7d9 build with the markers stage of 1938e0e (12 threads, 21:57 to 22:53 UTC); the rows for signal slew, IR drop and router violations also give the sign-off of the mended stage (96200b1, 23:07 to 00:17, SIGNOFF PASS), where every other figure is the same. Partition: its sign-off in the same build (21:19 to 21:57), whose figures equal the clean-checkout run of 3bbc7d9.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| setup slack | at least 0 | +36.8 ps at SS | +41.7 ps at SS (`scan_out[34]`), +153.3 TT, +170.1 FF | sign-off slack |
| hold slack, functional mode | at least 0 | +8.5 ps at FF | +5.2 ps at FF, +9.2 TT, +7.6 SS | sign-off slack |
| hold slack, shift mode | at least 0 | +8.5 ps at FF | +5.2 ps at FF, +9.2 TT, +7.6 SS | sign-off slack |
| signal slew | 0.32 ns | pass (worst 0.238 ns) | 2 pins over at SS, worst 0.3363 ns at `_26272_/B`; with 96200b1 none over, worst 0.2985 ns | sign-off electrical |
| clock slew at TT | 60 ps | 27.1 ps | 49.4 ps, 0 of 6,450 pins over | sign-off clocks |
| skew among a clock's port registers | sign-off's bar | 55.1 ps, pass | clk_f 11.4 ps (bar 44.4), clk_q 42.5 ps (bar 177.8), scan_clk 104.2 ps (bar 500) at SS | sign-off clocks |
| mean clock arrival at SS | | clk_f 213.6 ps, clk_q 279.6 ps | clk_f 420.0 ps, clk_q 514.7 ps | sign-off `clock_arrival_*` |
| clock skew, all clocks | | 82.7 ps | 153.3 ps | sign-off `clock_skew_ns` |
| utilization | 58% partition | 59.1% | 72.9% of the core with the macros | sign-off |
| router violations, DRC | 0, no error | 0, pass | 1 router marker (the stage's floating pad); with d675ffc 0; drc pass, 0 violations (157,492 stock markers) | sign-off routing, drc |
| LVS | pass | pass | pass: 0 shorts, 0 of 33,879 nets open | sign-off lvs |
| static IR drop | 1.0% partition, 2.0% top | 0.122% (0.851 mV) | VSS 1.456% (10.2 mV); VDD not judged (the floating pad); with d675ffc VDD 1.336% (9.35 mV), VSS 1.456% | sign-off ir |
| power at 5,120 ksym/s (TT) | | 10.33 mW | 108.5 mW (104.1 mW of it partitions and SRAMs) | sign-off power |
| equivalence, crossings, netlist simulation | pass | pass | pass; gatesim 20 of 20 | sign-off |
| coverage, lines and branches | 90% | 99.6% and 96.1% | 99.7% and 96.9% | sign-off |
| mutants caught, all and control | 85% and 70% | 100% and 95% | 100% and 100% | sign-off |
| die area goal | 11,000 and 135,100 um2 | 10,753 um2 | 132,953 um2 | sign-off goals |
| loop latency | 7 clk_q cycles | 7, bit-exact | | testbench `loop_low`, `loop_high` |
| output interval at 5,120 ksym/s | 2,750 | | 2,746 | sign-off bench (`workload`) |

The project's own checks (`make checks`) on the outputs of the same build:

| Check | Limit | Result |
|---|---|---|
| flat timing, SS and FF | at least 0 | SS setup +36.8 ps, hold +7.6 ps; FF setup +170.1 ps, hold +5.2 ps (pass, flat script of e0c0f9c; the script before it dropped the scan_in ports' multicycle and read -99.5 ps at SS) |
| crossing report | every pair with a reason | pass: 76 clock pairs, each multicycle with its reason, in `runs/crossing_report.rst` |
| top slack on partition pins against flat (review finding R1) | 20 ps | pass: 3,904 pin checks, largest difference 17.5 ps |
| clock skew per domain, partition (SS / FF) | 80 ps | clk_f 19.0 / 8.2, clk_h 7.1 / 6.3, clk_q 29.2 / 23.5 ps |
| clock skew per domain, top (SS / FF) | 100 ps | clk_f 52.6 / 39.3, clk_q 80.1 / 63.3 ps |
| clock skew per domain, flat block (SS / FF) | 100 ps | clk_f 97.4 / 76.4, clk_h 33.0 / 29.7, clk_q 88.9 / 63.3 ps |
| skew at crossing registers, top and flat (SS / FF) | 100 ps | 115.1 / 67.7 ps (miss at SS: clk_f `channel_hold_f[5]` to clk_q `partition_reset[5]`) |
| insertion delay from the port, flat (SS / FF) | 595 and 714 ps | clk_f 501.4 / 350.9, clk_h 519.1 / 363.1, clk_q 571.8 / 378.0 ps |
| scan shift, four-state, layout, feed points | | not run on this build (its make was stopped after the clock tree check for the hand-off views); four-state passed on this rebuild's RTL and synthesized netlists |

## What is closed and what is open

Closed at sign-off on the top (before, from the sign-off of 3aa9d25): hold in both modes (-49.0 ps on 194 endpoints at FF, now +5.2 ps), clock slew at TT (242.6 ps on 40 pins, now 49.4 ps), the clk_f port skew at `q_phase_east` (73.3 ps against 44.4, now 11.4 ps worst), levels, and the partition-pin comparison of review finding R1 (876 of 3,904 pins over 20 ps, now none).

Open, each in `signoff/pending` or below with its figure:

* Skew at crossing registers at SS, 115.1 ps against 100 (project clock tree check), top and flat. The tree stage aligns these pairs to 43.8 ps on placement estimates, and the routed tree does not keep it.
* A clean-checkout `make signoff` of the flow as it stands: the top here is the 3bbc7d9 rebuild resumed at its routed ECO. A full rebuild takes over 5 hours; the routed ECO's detailed router visits the whole die three times (1 h 49 min for the stage).
* `signoff run --release` at the top, and release 1.0.
* The hand-off read-back of the block: model against flat up to 40.4 ps at SS (tolerance 25 ps); and the views of the mended, signed-off database.
* The scan shift, four-state, layout and feed-point checks on this build's routed levels.
* Known weakness: the partition's control mutant at `rtl/channel/dfe_output.v:140` survives in some runs; the mutants check passes at 95%.

## Hand-off views

`make handoff`, part of `make signoff`, writes into `build/handoff/`: GDS of the partition and of the block (the block's with the eight partitions merged), LEF abstracts of both levels, Liberty timing models of both levels at SS, TT and FF (each corner from its own OpenROAD run, from an SDC without `set_driving_cell`), the final netlists with a scan-chain table, SPEF of both levels at each extraction corner, and standalone SDC of both levels for both modes. Each view is read back by the tool that takes it. On the build signed off at 21:57 (before the markers stage was mended), `make handoff` at e0c0f9c wrote every view and the partition's read-back passed (model within 15.3 ps of flat timing at SS); the block's read-back failed: its model's port slack differs from flat timing by up to 40.4 ps at SS (`tc_valid`, setup; 105 of 428 checks over the 25 ps tolerance at SS, 5 at TT, 1 at FF), so the target exits non-zero. The views of the mended, signed-off database have not been built.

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
| `make place` | floorplan, power grid, global placement and scan stitching |
| `make cts` | clock tree (at the top, with the sinks' slew repaired before the alignment with the partitions) |
| `make route` | global routing and its repair |
| `make final` | detailed routing, the routed ECO (at the top, delay cells for hold, chosen from slack judged one mode and one corner a session), at the top the markers stage (the grid's via stacks that the last route's markers name removed, drivers of slew misses at SS swapped to SLVT), fill, extraction and the final netlist, DEF and SPEF |
| `make gds` | GDS |
| `make abstract` | the routed partition's LEF and Liberty views for the top |
| `make -j2 signoff` | every level rebuilt to GDS, the sign-off of both levels (the partition's beside the top's flow), then the project's own checks and the hand-off views, and a verdict line per level |

## Test

CI runs `.ci/run`, which calls `make ci`. That target runs the sign-off's lock, design, bench, coverage and mutants checks on both levels, the partition's flow through global placement with the floorplan check, and the early sign-off of both levels.

## Documents

The specification, interface, integration notes and design review are in `doc/`, and the run records in `runs/`.
