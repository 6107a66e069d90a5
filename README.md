# Alabaster-DFE

Alabaster-DFE is an eight-channel upstream digital front end for a cable headend chip, built in ASAP7 from RTL to GDS.
It takes the direct-sampled upstream band at 1.125 GS/s and hands eight ATDMA channels, 160 to 5,120 ksym/s on arbitrary centres, to the burst demodulator at two samples per symbol.
Each channel is one hardened partition (`dfe_channel`, placed eight times), and the top (`alabaster_dfe`) holds the sample spine, configuration, burst scheduling, nine SRAMs and the output arbiter.

![Routed channel partition, registers coloured by unit](runs/dfe_channel_routed.png)

The picture shows the routed partition (115.8 x 92.9 um) with its registers coloured by unit: NCO blue, mixer orange, halving stages green, CIC red, prefilter purple, resampler brown, halfband pink, shaping FIR olive, control cyan, output light blue, other cells grey. The `in_` pins are on the south edge at the west, the `out_` pins at the east. The routed top of the clean-checkout run of acd65dc is in `runs/alabaster_dfe_routed.png` (partitions and SRAMs dark grey, trunk buffers red, top registers coloured by unit, drawn by `scripts/layout_picture.py`).

## Targets and results

The design is not signed off. `make signoff` ran from a clean checkout of acd65dc (from 16:01 UTC on 2026-12-20, recorded in `runs/release_trunk.rst`), the first full rebuild with the top's placed clk_f trunk. The partition came out SIGNOFF OPEN on one miss, shift-mode hold at FF (-2.4 ps on 3 endpoints). Its fix, the flow's shift-mode repair with the clock gates passing scan_clk (bd59e45, `runs/shift_mode_repair.rst`), came after the run started. A 6-thread run of the partition with it passed every sign-off check but the record row, whose power it lowers, and the stale pending row of the miss, which is now removed. The top came out SIGNOFF FAIL: 23 checks passed (drc among them), slack failed, and gatesim, clocks, electrical, levels and record stayed open. Setup is met everywhere, and the misses are hold on scan-chain links and shift-mode inputs, slew on a die-wide tie net and on scan_en, and clock slew on 45 pins. The fixes for the slew and shift-mode misses are in bd59e45 and the gatesim fix in c3ebe73, after the run's commit. Every miss stands in `signoff/pending` with its figure.

RTL freeze is declared at a1b8155: no RTL file has changed since, and none of the diagnosed misses calls for an RTL change. The one failing netlist simulation of the first pass (test `sync` from random starts) was a testbench fault. Its clk_q check took a power-up beat before the block reset had reached the arbiter's output registers, and c3ebe73 judges no output before the reset has settled, as its other checks already did.

The figures of the clean-checkout run of acd65dc (8 threads) are listed below, the partition's from its sign-off and the top's from its sign-off where it had reported, else from the flow's own extraction.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| setup slack at SS | at least 0 | +31.2 ps | +29.6 ps clk_f, +58.2 ps clk_q; output setup passes | partition sign-off; top `final_corners`, sign-off slack |
| hold slack, functional mode | at least 0 | +7.6 ps at FF | -20.2 ps at FF on 867 endpoints, -11.3 ps at SS (miss) | sign-off |
| hold slack, shift mode | at least 0 | -2.4 ps at FF, 3 endpoints (miss) | -40.7 ps at SS, -21.3 ps at FF (miss) | sign-off |
| signal slew | 0.32 ns | pass | 33 pins over at SS, worst 0.884 ns (miss) | sign-off electrical |
| clock slew at TT | 60 ps | 27.2 ps | 114.5 ps on 45 of 6,450 pins (miss) | sign-off clocks |
| clock skew per domain | 80 ps partition, 100 ps block | 83.7 ps over all clocks together, per domain below | clk_q 69.4 ps, clk_f 46.5 ps at SS | sign-off `clock_skew_ns`; top `final_clocks` |
| partition `clk_f` pins | equal latency, 300 ps planned | | 272.5 to 278.2 ps at SS | top `final_clocks` |
| insertion delay, clk_f and divided clocks | 595 and 714 ps | 213.9 and 280.8 ps mean inside | top clk_f up to 449.9 ps, clk_q up to 529.5 ps | sign-off `clock_arrival_*`; top `final_clocks` |
| utilization | 58% partition | 59.7% | 72.6% of the core with macros at global route | sign-off; top `route_report` |
| router violations, DRC | 0, no error | 0, pass (22,182 stock markers) | 0 after 7 passes; drc pass (276 of 1,377 windows) | sign-off; top `detail.log` |
| static IR drop | 1.0% partition, 2.0% top | 0.122% (0.855 mV) | pass, 9.28 mV on VDD and 9.58 mV on VSS (1.33% and 1.37% of 0.7 V) | sign-off |
| power at 5,120 ksym/s | | 10.62 mW | power check passes, with each partition at 10.62 mW | sign-off |
| LVS, equivalence, crossings | pass | pass | pass | sign-off |
| netlist simulation | every test | pass | 19 of 20 (test sync from random starts, testbench fault fixed in c3ebe73) | sign-off gatesim |
| coverage, lines and branches | 90% | 99.6% and 96.1% | pass | sign-off |
| mutants caught, all and control | 85% and 70% | 100% and 95% | pass | sign-off |
| loop latency | 7 clk_q cycles | 7, bit-exact | | testbench `loop_low`, `loop_high` (0c456bb) |
| output interval at 5,120 ksym/s | 2,750 | | 2,746 | testbench `workload` (0c456bb) |

The partition with bd59e45 (6 threads) and the top with bd59e45 at global route (4 threads, on the partition views of the run above) gave the figures below.

| Target | Limit | Partition, signed off | Top, global route |
|---|---|---|---|
| setup slack at SS | at least 0 | +36.8 ps | +11.6 ps clk_f, +19.8 ps clk_q |
| hold slack at FF, functional and shift mode | at least 0 | +8.5 ps in both | not judged (both corners loaded) |
| shift-mode hold buffers | | 30, against 999 | 73, against 333 |
| signal slew over the limit at SS | 0 pins | 0 | 0 pins (routed estimates), against 6 |
| utilization | 58% partition | 59.1% | 72.6% |
| power at 5,120 ksym/s | | 10.33 mW | |

The project's own checks (`make checks`) ran on the outputs of the same run, started by hand beside the top's sign-off, and gave the results below.

| Check | Limit | Result |
|---|---|---|
| flat timing, SS and FF | at least 0 | setup -23.9 / +185.8 ps, hold -11.3 / -26.5 ps (fail; every setup miss is a scan_in path in functional mode) |
| crossing report | every pair with a reason | 76 clock pairs in `runs/crossing_report.rst`; fails with the flat timing |
| top slack on partition clk_q pins against flat (review finding R1) | 20 ps | 856 of 3,904 pin checks over, up to 233.4 ps (fail) |
| clock skew per domain, partition (SS / FF) | 80 ps | clk_f 19.3 / 7.7, clk_h 7.8 / 7.1, clk_q 29.3 / 24.1 ps |
| clock skew per domain, top (SS / FF) | 100 ps | clk_f 46.5 / 43.0, clk_q 73.8 / 62.9 ps |
| clock skew per domain, flat block (SS / FF) | 100 ps | clk_f 109.5 / 93.5 ps (fail at SS), clk_h 14.4 / 14.4 ps, clk_q 73.8 / 69.8 ps |
| skew at crossing registers, top and flat (SS / FF) | 100 ps | 125.7 / 90.0 ps (fail at SS) |
| insertion delay from the port, flat (SS) | 595 and 714 ps | clk_f 512.9 ps, clk_h 531.8 ps, clk_q 568.9 ps |
| scan shift through every chain | every chain | partition: 4 chains, 5,718 flops; top: 36 chains, 52,191 flops |
| four-state simulation after reset | no unknown control output | pass at both levels, on RTL and on the synthesized netlists |
| SLVT share, utilization, channels | 35%, 54 to 68%, 12 um | 0.1% and 59.7% (partition), 0.1% and 10.368 um channels (top) |

The die is 502.848 x 264.400 um (132,953 um2) and the partition 115.776 x 92.880 um (10,753 um2), with 10.368 um channels between partitions.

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
| `make final` | detailed routing, the routed ECO (at the top, delay cells for hold, chosen from slack judged one mode and one corner a session), fill, extraction and the final netlist, DEF and SPEF |
| `make gds` | GDS |
| `make abstract` | the routed partition's LEF and Liberty views for the top |
| `make -j2 signoff` | every level rebuilt to GDS, the sign-off of both levels (the partition's beside the top's flow), then the project's own checks, and a verdict line per level |

## Test

CI runs `.ci/run`, which calls `make ci`. That target runs the sign-off's lock, design, bench, coverage and mutants checks on both levels, the partition's flow through global placement with the floorplan check, and the early sign-off of both levels.

## Documents

The specification, interface, integration notes and design review are in `doc/`, and the run records in `runs/`.
