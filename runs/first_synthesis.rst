=====================================
First synthesis and the shaping length
=====================================

1. Run
======

The partition was synthesized flat with ``make synth-dfe_channel`` (Yosys, LVT SS libraries, flops mapped to
DFFHQN so that each has a scan twin, clock gates from the RTL) at ``SHAPING_TAPS`` = 32. A hierarchical run of
the same script gave the per-unit counts below, in cells with their submodules. The top was synthesized with its
eight partitions and nine SRAMs as macros.

==========================  ========  ========
Unit                        Cells     Plan
==========================  ========  ========
NCO with table              2,055     3,000
mixer                       2,757     2,500
halving stage 1             1,484     2,500
halving stage 2             2,014     2,000
CIC, two rails              6,501     4,000
divider, reset, glue        85
prefilter                   2,559     1,800
resampler                   12,435    5,000
halfband                    1,689     1,500
shaping FIR, 32 taps        9,288     4,000
control                     1,114     700
output                      1,266
total, hierarchical         43,919    26,000
total, flat                 43,171    26,000
==========================  ========  ========

About 5,100 of the flat cells are the inverters behind DFFHQN (the kit has no Q-output flop with a scan twin)
and 1,750 are buffers from ABC.

2. Diagnosis
============

The partition is 66% over its estimate. The resampler, the shaping FIR and the CIC hold 28,000 of the 44,000
cells. The resampler's seven multipliers alone take about 5,300 cells, and the shaping FIR's coefficient
registers (shadow and active) and delay lines are flops. Neither is padded, and no function can be cut, so the
estimate does not hold for this RTL.

3. Decision
===========

``SHAPING_TAPS`` is set to 24, the accepted length that comes nearest 26,000 cells. At 24 taps the flat
synthesis gives 41,595 cells (5,470 um2), still 60% over the estimate. The top gives 18,861 cells against 14,000
planned (decoder 3,939, scheduler 4,536, memory interface 3,945, arbiter 5,542), mostly storage that the
specification fixes. Both stay inside the locked bars (52,000 and 28,000 cells, times 1.5 for synthesis).

Not checked here: timing (placement decides it), and whether a Booth-recoded multiplier map would bring the
resampler nearer its estimate.
