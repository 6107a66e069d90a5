=====================================================
Top clock margins: clock-pin slew and flat clk_f skew
=====================================================

1. The run studied
==================

A clean rebuild of bd7a72b had missed two clock targets: 67.8 ps of clock
slew at TT on ``u_decoder.overflow_sticky[2]`` (limit 60) and 128.8 ps of
flat clk_f skew at SS (limit 100). The top's placement has two outcomes on
the same inputs (``release_1_0.rst``, section 10.2), and that rebuild took
the one the release run had not.

The same commit was built here on 2026-12-24 (``make cts-alabaster_dfe``
then ``make final-alabaster_dfe`` in an empty folder, Makefile threads,
02:26 to 04:00 UTC). Its top took that other outcome: ``optimize_mirroring``
mirrored 7,820 instances, and its detailed route went 12,685, 2,203, 1,828,
83, 14, 13, 13 and 0 in 46 min 28 s on 12 threads, the counts of the run of
cd5a831 (``release_1_0.rst``, section 8). The routed ECO was stopped in its
repair session once the figures below had been read; markers, final, GDS
and sign-off were not run on it. The figures come from the flow's own
extraction (``eco_before.spef``) and, flat, from ``scripts/clock_tree.tcl``
on a netlist written from the routed database with that extraction and the
partition's final views.

2. Clock-pin slew
=================

The two clock pins over 60 ps sit on one leaf, ``clknet_leaf_6_clk_q_regs``,
a BUFx16f whose 21 loads lie within 15 um of it but for two decoder registers
45 um away, across the band.

=================================  ===========================  ========================  =========================
Pin (SS)                           Global route, after repair   Routed, flow extraction   Routed over global route
=================================  ===========================  ========================  =========================
``u_decoder.overflow_sticky[2]``   51.3 ps                      72.4 ps                   1.41
``u_decoder.response_second[12]``  50.8 ps                      71.9 ps                   1.42
``queue_count[0]``                 45.3 ps                      59.9 ps                   1.32
all 6,568 clock pins, median                                                              0.95
=================================  ===========================  ========================  =========================

The global route's clock repair (target 60 ps) had upsized this leaf's
driver from BUFx8 to BUFx16f, which met the target on the estimate. The
routed ECO's first form swapped the driver of every pin over 66 ps at SS to
SLVT: it took the worst pin only from 72.4 to 70.1 ps, since the wire sets
this slew, and the sign-off's 67.8 ps at TT shows that such a slew reads
nearly as high at TT as at SS.

Fix (f24a14a): the global route's clock repair aims at 50 ps at SS, which
splits such a leaf with a copy of its driver beside the far loads. On this
route 124 pins on 19 nets read over 50 ps before the repair, against one pin
over 60. The routed ECO's swap now acts on every clock pin over 60 ps at SS.

3. Flat clk_f skew
==================

Flat at SS on the routed extraction: clk_f skew 128.3 ps (7,648 registers,
398.0 to 526.3 ps). The top's own 128 clk_f registers set the low end, 120 of
them between 398.0 and 410.0 ps (the spine, the partition input registers
and the ADC capture), and the partitions' registers the high end, 459.3 to
526.3 ps (47.4 to 50.1 ps within a partition, 17 ps between partitions). At
the tree stage the same top registers read 449.1 / 458.6 / 471.7 ps on
placement estimates, so the routed tree put them about 50 ps earlier, while
the partitions' pins, on the placed trunk, stayed within 10 ps.

Fix (5d070ba): the tree's clk_f-to-clk_q alignment aims the top's spread at
the partitions' spread less 50 ps (``clock_f_route_allowance``). On the same
placement the tree stage then put three delay cells at the clk_f register
root:

=======================================  ===========================  ===========================
Tree stage, SS, placement estimates      bd7a72b                      with the allowance
=======================================  ===========================  ===========================
top clk_f min / mean / max               449.1 / 458.6 / 471.7 ps     496.5 / 506.1 / 521.4 ps
top clk_q min / mean / max               499.3 / 510.2 / 530.9 ps     499.3 / 510.2 / 530.9 ps
worst crossing register behind clk_q     43.8 ps (after 3 rounds)     17.2 ps (no round)
=======================================  ===========================  ===========================

Paths from the moved registers keep room: flat at SS their worst setup
slack into the partitions was 201 ps and the ADC capture registers' hold
162 ps. Whether the routed tree keeps the expected 75 to 80 ps of flat clk_f
skew is judged by the release run of 5d070ba, not here.
