# Alabaster-DFE

Alabaster-DFE is an eight-channel upstream digital front end for a cable headend chip, built in ASAP7 from RTL to GDS.
It takes the direct-sampled upstream band at 1.125 GS/s and hands eight ATDMA channels, 160 to 5,120 ksym/s on arbitrary centres, to the burst demodulator at two samples per symbol.
Each channel is one hardened partition (`dfe_channel`, placed eight times), and the top (`alabaster_dfe`) holds the sample spine, configuration, burst scheduling, nine SRAMs and the output arbiter.

![Layout of one channel partition](runs/layout_dfe_channel.png)

## Targets and results

The design is not signed off. The partition has been routed and the top placed. Hold, IR drop and the block-level clock figures have not been measured yet, and the partition's figures below are previews of the project's checks, not sign-off results. The table gives each target of the specification against the latest measured figure.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| clk_f setup slack at SS (0.63 V, 100 C), partition | at least 0 | +10.3 ps after the tree, placement parasitics | `make cts-dfe_channel` | uncommitted work tree |
| clk_f setup slack at SS, top | at least 0 | +171.9 ps after detailed placement, ideal clocks | `make place-alabaster_dfe` | work tree before c52caaa |
| hold slack at FF, every clock | at least 0 | not measured yet | | |
| clock skew per domain, within a partition | 80 ps | 30.9 ps (clk_q, SS), routed partition | `check-clock-tree` on the routed partition | uncommitted work tree |
| clock skew per domain, across the block | 100 ps | not measured yet | | |
| skew between clk_f and a divided clock at crossings | 100 ps | 77.1 ps (SS) inside the routed partition, block not measured yet | `check-clock-tree` on the routed partition | uncommitted work tree |
| insertion delay, clk_f | 595 ps | not measured yet | | |
| insertion delay, clk_h and clk_q | 714 ps | not measured yet | | |
| insertion delay inside the partition, clk_f | 260 ps | 228.6 ps (SS), routed partition | `check-clock-tree` on the routed partition | uncommitted work tree |
| insertion delay inside the partition, clk_h and clk_q | 300 ps | 292.3 ps (SS), routed partition | `check-clock-tree` on the routed partition | uncommitted work tree |
| loop latency | 7 clk_q cycles | 7 (RTL simulation) | testbench `loop_low`, `loop_high` | uncommitted work tree |
| output interval at 5,120 ksym/s, all channels (`out_interval_x100`) | 2,750 | 2,746 (RTL simulation) | testbench `workload` | uncommitted work tree |
| utilization, partition | 58% | 59.1% routed (57.1% after placement at 0c456bb) | `check-layout` on the routed partition | uncommitted work tree |
| channel between partitions | 12 um | 10.37 um | floorplan check of the placed top | work tree before c52caaa |
| SLVT cells, partition | 35% | 0.2% routed | `check-layout` on the routed partition | uncommitted work tree |
| SLVT cells, top | 35% | not measured yet | | |
| static IR drop, partition | 1.0% | not measured yet | | |
| static IR drop, top | 2.0% | not measured yet | | |
| synthesized cells, partition (planned 26,000) | 78,000 | 41,595 at 24 taps (43,171 at 32) | `make synth-dfe_channel` | work tree before 1115efd |
| synthesized cells, top (planned 14,000) | 42,000 | 18,861 (partitions and SRAMs as macros) | `make synth-alabaster_dfe` | work tree before 4bdde63 |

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

CI runs `.ci/run`, which calls `make ci`. That target runs the sign-off's lock, design, bench and mutants checks on both levels, the partition's flow through global placement with the floorplan check, and the early sign-off of both levels.

## Documents

The specification, interface, integration notes and design review are in `doc/`, and the run records in `runs/`.
