# Runs

Each row is one run of the flow or of the sign-off command that decided something. The record named in the
last column gives the tool's lines, the diagnosis and the fix. Times are UTC on 2026-12-20. Slack is at SS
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
