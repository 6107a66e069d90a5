# Alabaster-DFE

Alabaster-DFE is an eight-channel upstream digital front end for a cable headend chip, built in ASAP7 from RTL to GDS.
It takes the direct-sampled upstream band at 1.125 GS/s and hands eight ATDMA channels, 160 to 5,120 ksym/s on arbitrary centres, to the burst demodulator at two samples per symbol.
Each channel is one hardened partition (`dfe_channel`, placed eight times), and the top (`alabaster_dfe`) holds the sample spine, configuration, burst scheduling, nine SRAMs and the output arbiter.

![Routed channel partition, registers coloured by unit](runs/dfe_channel_routed.png)

The picture shows the routed partition (115.8 x 92.9 um) with its registers coloured by unit: NCO blue, mixer orange, halving stages green, CIC red, prefilter purple, resampler brown, halfband pink, shaping FIR olive, control cyan, output light blue, other cells grey. The `in_` pins are on the south edge at the west, the `out_` pins at the east. The top's global-routed floorplan is in `runs/alabaster_dfe_global_route.png`.

## Targets and results

The design is not signed off. The partition is routed to GDS and its full sign-off run fails only shift-mode hold at FF and the record row. The top is clocked and globally routed but misses its clock-tree and timing targets, and its detailed route has not finished. Every miss stands in `signoff/pending` with its figure. The runs are recorded in `runs/`; RTL is at a1b8155 and the flow at c4df15a unless a row says otherwise.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| setup slack at SS, partition (clk_f / clk_h / clk_q) | at least 0 | +33.2 / +233.4 / +39.8 ps, routed and extracted | partition sign-off, 07:50 | 4bdde63 RTL, c4df15a flow |
| hold slack, partition, functional mode | at least 0 | +7.2 ps (clk_q, FF) | partition sign-off, 07:50 | same |
| hold slack, partition, shift mode | at least 0 | -5.2 ps at FF, 40 endpoints (miss) | partition sign-off, 07:50 | same |
| setup slack at SS, top | at least 0 | -269.7 ps (clk_f), global-route estimate (miss) | top global route, 08:07 | c4df15a |
| hold slack at FF, top | at least 0 | -151.5 ps (clk_q), global-route estimate (miss) | top global route, 08:07 | c4df15a |
| clock skew per domain, within a partition | 80 ps | 22.5 / 11.1 / 30.9 ps (clk_f / clk_h / clk_q, SS) | `check-clock-tree` on the partition's sign-off netlist | c4df15a |
| clock skew per domain, across the block | 100 ps | top clk_q 180.3 ps, flat clk_f 331.3 ps, on the global-routed top (miss) | `check-clock-tree` preview | c4df15a |
| skew between clk_f and a divided clock at crossings | 100 ps | 77.1 ps (SS) in the partition; 240.0 ps at the top (miss) | `check-clock-tree` | c4df15a |
| insertion delay, clk_f | 595 ps | 228.6 ps inside the partition; 610.9 ps flat on the global-routed top (miss) | `check-clock-tree` | c4df15a |
| insertion delay, clk_h and clk_q | 714 ps | 292.3 ps inside the partition; flat not measured | `check-clock-tree` | c4df15a |
| loop latency | 7 clk_q cycles | 7, bit-exact against the model | testbench `loop_low`, `loop_high` | 0c456bb |
| output interval at 5,120 ksym/s (`out_interval_x100`) | 2,750 | 2,746 | testbench `workload`, sign-off bench | 0c456bb |
| utilization, partition | 58% | 57.0% placed (clk_f +2.3 ps with ideal clocks, chains stitched), 59.1% routed | `.ci/run` on a clean clone; partition sign-off | c4df15a |
| channel between partitions | 12 um | 10.368 um | `check-layout` | c4df15a |
| SLVT cells | 35% | 0.2% partition, 0.2% top | `check-layout` | c4df15a |
| static IR drop, partition | 1.0% | 0.14% (0.96 mV) | partition sign-off, 07:50 | c4df15a |
| static IR drop, top | 2.0% | not measured (the top run stopped before power) | | |
| DRC and LVS, partition | no error | pass (drc on 36 of 120 windows, 22,305 stock markers not judged) | partition sign-off, 07:50 | c4df15a |
| power, partition at 5,120 ksym/s | | 10.32 mW | partition sign-off, 07:50 | c4df15a |
| synthesized cells, partition (planned 26,000) | 78,000 | 41,595 at 24 taps | `make synth-dfe_channel` | c4df15a |
| synthesized cells, top (planned 14,000) | 42,000 | 18,861, partitions and SRAMs as macros | `make synth-alabaster_dfe` | c52caaa |
| coverage, lines and branches | 90% | 99.6% and 96.1% partition; 99.7% and 96.9% top | sign-off coverage | 21ece0c |
| mutants caught, all and control | 85% and 70% | 100% and 95% partition; 100% and 100% top | sign-off mutants | 0c456bb |

The die is 502.848 x 264.400 um (132,953 um2) and the partition 115.776 x 92.880 um (10,753 um2). RTL freeze has not been declared: the top's clock tree and timing are still open and may call for RTL changes.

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
| `make cts` | clock tree |
| `make route` | global routing and its repair |
| `make final` | detailed routing, the routed ECO, fill, extraction and the final netlist, DEF and SPEF |
| `make gds` | GDS |
| `make abstract` | the routed partition's LEF and Liberty views for the top |
| `make -k signoff` | every level rebuilt to GDS, then the sign-off of both levels and the project's own checks |

## Test

CI runs `.ci/run`, which calls `make ci`. That target runs the sign-off's lock, design, bench, coverage and mutants checks on both levels, the partition's flow through global placement with the floorplan check, and the early sign-off of both levels.

## Documents

The specification, interface, integration notes and design review are in `doc/`, and the run records in `runs/`.
