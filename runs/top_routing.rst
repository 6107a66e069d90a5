=====================================
Top clock tree and routing, first pass
=====================================

1. Placement
============

The top started from the partition's tree-stage views and took the routed views (Liberty per corner from
``final.odb`` and its extracted parasitics, one session a corner) before its own tree. The first placement had
``scan_out[35]`` at -8.8 ps: the chain walk by columns ended the last chain 500 um east of its west pin. The chains
now walk two rows each, out and back, so every chain starts and ends at the west. Placement then gave clk_f
+68.4 ps and clk_q +43.1 ps with ideal clocks.

2. Clock tree
=============

==============================================  ===========================  ====================  =================
Try                                             Partition clk_f pins (ps)    Top clk_q (ps)        Top clk_f (ps)
==============================================  ===========================  ====================  =================
stock builder, partitions' insertion delay      512 to 650                   732 to 876            259 to 282
``-no_insertion_delay``, SRAM clocks rehung     515 to 583                   626 to 806            503 to 582
==============================================  ===========================  ====================  =================

In the first try the builder put 18 delay buffers (330 ps) at the root of the branch that holds the eight
partitions and the divider, to balance it against the clk_q tree. In the second, the flow's clk_f alignment put
its 14 buffers on the port net and moved every sink by 150 ps; they were removed before routing, and the search
now refuses a branch that holds a divider or a block. Both tries are far over the plan's 300 ps for the trunk to
a partition pin, and the top's clk_q spread (180 ps) is over the 100 ps target. The cause is the structure: the
stock builder treats each partition's clk_f pin and the clk_q sinks behind the top's divider as one problem. The
plan's trunk on M6, balanced to the partition pins with the top's own registers matched to the partitions'
internal latency, has to be built as its own stage (placed trunk buffers and ``-clk_nets`` for the leaf nets).

Repair with both corners loaded chased 6,621 hold endpoints at -370 ps, the divided-clock latency of the slow
corner applied at the fast one. The top now repairs one corner a session: 2,789 buffers at SS and 5,107 at FF, so
the top holds 11,384 buffers after the tree against 2,130 at placement.

3. Routing
==========

Global routing finished with no overflow. On its estimates setup misses by -269.7 ps (clk_f at SS, TNS -1,177 ps,
worst ``scan_out[34]`` from a clk_q register against the clk_f port budget) and hold by -151.5 ps (clk_q at FF).
The detailed router's first pass took 14 minutes on 8 threads and left 10,093 markers; it was stopped. The top's
final database and GDS were written from the global route, with fill and no detailed wires, so that the sign-off
command could run on every check that does not need them.

4. Sign-off
===========

The run (from 08:54) passed lock, size, structure, bench, crossings, design, placement, coverage, equiv, grid,
macros, rtl and mutants. Extraction found no routed net, so every timing check, power and ir could not run, and
routing reported all 30,026 signal nets open. lvs failed on the cell places: the four MX partitions sat 92.88 um
below their database places in the GDS, because the DEF reader places a flipped block with its origin at the DEF
point; the stream script now moves such an instance up by the block's height (checked on a copy, not by lvs).
gatesim failed 20 of 20 runs at time 0, from the partitions' RTL assertions under random starts. a1b8155 removes that
cause, and twelve top runs from random starts then passed in Verilator; gatesim has not run again. The run was
stopped before drc finished.

Not done: the trunk stage, a detailed route of the top, its extraction, IR drop with each partition loaded by its
own run's power (10.32 mW), and the flat timing, crossing report and block-level clock checks on a routed top.
