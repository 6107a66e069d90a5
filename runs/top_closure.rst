=====================================================
Top closure by class, judged stage by stage
=====================================================

The clean-checkout run of 3aa9d25 left the top failing on the clk_f port-register skew, with hold in both modes,
signal slew, clock slew, the crossing-register skew and the top-versus-flat comparison open
(``release_shift_repair.rst``). Each class below was traced to its cause and fixed where it arises, and the fix
was judged at the stage that it changes. None of these fixes has been through a full rebuild yet. Times are UTC
on 2026-12-21.

The top's stages were run in ``/var/cache/alabaster/exp/top1`` from the working tree of this record's commit,
with the partition views of the 3aa9d25 build, on 8 threads: placement 05:22 to 05:30, tree and repair 05:49 to
06:20 (one restart of the tree after the fault in section 2), global route 06:08 to 06:20, hold stage 06:22 to
06:34, and the detailed route from 06:35 to 09:40 (section 8). The run of acd65dc is the reference where no run of 3aa9d25
is left to read.

1. Port registers of clk_f
==========================

Cause
-----

``q_phase_north`` and ``q_phase_east`` are driven by two registers, which synthesis keeps apart
(``kept_registers``). Placement left ``q_phase_east``'s register 37 um from its port, and the tree builder
reached it as a lone sink 186 um east of the other clk_f registers, by one long wire behind a ``max_length``
buffer of ``-repair_clock_nets``. On placement estimates at SS, in the run of acd65dc, the register's clock came
28.7 ps after the mean of the 18 clk_f port registers with 152.6 ps of slew, and sign-off read 73.3 ps after the
mean (limit 44.4 ps) and 242.6 ps of slew at TT in the run of 3aa9d25. The same wire fed the spine's reset
registers of channels 6 and 7, which gave the worst hold path of that run (-49.0 ps at FF).

Fix
---

* ``flow/lib/place.tcl`` moves each register named in ``port_registers`` beside its port after global placement,
  with the inverters and buffers between them (``q_phase_east`` and ``q_phase_north`` at the top).
* ``flow/alabaster_dfe/clock.tcl`` gives each such register a leaf of its own right after the tree builder
  (``after_builder``): a chain from the root of the clk_f register tree (``clk_f_regs``) with as many buffers of
  the tree's own cell as the tree has stages (6 BUFx12f), spread evenly on the way. The old wire and its buffer
  are removed. The branch balance then evens the leaf out with the others.

Result on the tree (placement estimates, SS)
--------------------------------------------

The table below compares the two trees with the same probe (``treeports``: every register on a path from or to
an ``adc_`` or ``q_phase_`` port).

=====================================  ======================  ======================
Figure                                 acd65dc tree            this tree
=====================================  ======================  ======================
clk_f port registers                   18, mean 523.8 ps       18, mean 496.1 ps
``q_phase_east`` from the mean         +28.7 ps                -0.7 ps
``q_phase_east`` clock slew            152.6 ps                7.2 ps
``q_phase_north`` from the mean        within the others       -0.9 ps
widest spread from the mean            +28.7 ps                +3.2 ps
clk_f register skew, SS / FF           46.8 / 46.2 ps          32.6 / 46.9 ps
=====================================  ======================  ======================

2. Crossing registers
=====================

Cause
-----

The top's crossings between clk_f and clk_q are the reset hand-overs: ``channel_reset`` (clk_q) to the spine's
``channel_reset_capture`` (clk_f), and ``u_clocking.channel_hold_f`` (clk_f) to ``partition_reset`` (clk_q). A
probe on the tree of acd65dc read the clk_f side up to 72.6 ps ahead of its clk_q partner at SS on placement
estimates. The routed top read 125.7 ps at SS (limit 100). The fast corner cannot be judged in the tree session,
since with both corners loaded clk_q takes the slow corner's latency up to its gate, and the probe read 124.2 ps
there where the routed top read 90.0 ps.

Fix
---

``align_crossings`` in ``flow/alabaster_dfe/clock.tcl``, after the alignment with the partitions, finds every
clk_f register with a timed path to or from a clk_q register and puts a delay buffer in front of its own clock
pin, one a round, until it is within ``crossing_skew_target`` (45 ps at SS on placement estimates) of its latest
clk_q partner. The target leaves the 53 ps by which the routed top of acd65dc exceeded its tree.

A first try stopped with ``invalid command name "NULL"``: ``sta::find_pin`` returns ``NULL`` for a partition's
pin, which the check for an empty result let through. Partition pins are now skipped.

Result on the tree
------------------

18 clk_f registers take part. The worst was 64.3 ps behind clk_q at SS on placement estimates; one round put a
buffer in front of 3 registers, and the worst is 44.7 ps. The routed top could not be measured (section 8).

3. Hold before the detailed route
=================================

Cause
-----

The top repaired hold only on placement estimates after the tree, and the routed hold ECO of 6ee5ca4 then cost a
second full pass of the detailed router (2 h 30 min). A probe read every endpoint's hold slack on the global route
of acd65dc (``route.odb``, one mode and corner a session) and compared it with the routed figures of the same top
(the ECO's slack tables). The following table gives, for the endpoints within 30 ps of a miss after routing, how
much better the global route read than the routed top.

=====  ======  =============  =========  ===========  ==============  ==============  ============
Mode   Corner  Class          Endpoints  Median (ps)  95th pct. (ps)  99th pct. (ps)  Largest (ps)
=====  ======  =============  =========  ===========  ==============  ==============  ============
func   SS      SI pins        499        1.9          12.7            21.4            52.2
func   SS      other          966        0.9          17.5            26.4            30.6
func   TT      partition      28         44.2         50.5            51.7            51.7
func   TT      SI pins        3,935      0.9          5.4             11.3            44.5
func   TT      other          1,555      0.1          15.0            21.4            32.4
func   FF      partition      317        43.9         52.7            61.4            65.7
func   FF      SI pins        5,925      0.4          4.3             9.3             37.4
func   FF      other          2,198      -0.8         12.2            17.6            26.9
shift  SS      SI pins        497        1.9          12.3            19.6            30.2
shift  SS      other          1,016      1.0          18.6            26.5            34.3
shift  TT      partition      22         43.8         48.6            49.2            49.2
shift  TT      SI pins        3,932      0.9          5.3             11.0            25.2
shift  TT      other          1,628      0.2          15.8            21.5            32.4
shift  FF      partition      285        44.0         53.3            63.0            65.7
shift  FF      SI pins        5,922      0.4          4.2             9.3             21.6
shift  FF      other          2,248      -0.8         12.6            18.2            26.9
=====  ======  =============  =========  ===========  ==============  ==============  ============

"Partition" counts the partitions' input pins, "SI pins" the scan links' data pins, "other" every other
endpoint; no partition pin came within 30 ps of a miss at SS. On a partition's pin the global route
reads about 44 ps better at TT and FF. A path traced on both (``u_channel_0/ctl_data[2]``, FF) shows the cause:
the global route makes the top's own clock tree about 50 ps slower than the routed one (the clock nets' estimated
capacitance is up to twice the extracted one, the clk_f port net 26.5 against 14.8 fF), while the trunk to the
partitions, on SLVT buffers and long wires, comes out about the same. The launching register's clock is then
late on the global route, and hold reads better than it is.

Fix
---

A new stage, ``hold`` (``flow/lib/hold.tcl``), runs between the global route and the detailed route where
``HOLD_AT_ROUTE`` is set (the top). ``eco_slack.sh BLOCK route`` judges every endpoint one mode and one corner a
session on the global route, and the repair session gives each net that feeds a miss one chain of delay cells,
as the routed ECO does (``hold_eco.tcl``), against a target raised by ``hold_route_margins``: the 99th percentile
above, rounded up to 5 ps, by class and corner. The top of this record was built with two classes (partition
pins 55/55/65 ps at SS/TT/FF, all other endpoints 30/20/15 ps); the committed settings split off the scan links
(partition pins 55/55/65, ``SI`` pins 25/15/10, other endpoints 30/25/20 ps). Only the new cells move in detailed placement, and the global route is updated incrementally. The
partition's ``hold.odb`` is its global route unchanged.

A first try of the slack sessions stopped with a floating-point exception in the functional sessions: a delay
cell put in front of an endpoint to measure it makes a net with no global route, and the router's estimate stops
on it. The cells are now measured on placement estimates.

Result on the global route
--------------------------

The slack sessions counted 1,421 endpoints under 0 ps at FF in functional mode, 404 at TT and 1,418 at FF in
shift mode. The repair put 5,422 cells on 5,287 nets (3,664 single HB1, 3 nets short of the target), and detailed
placement moved them by 17.2 um at most. Utilization went from 72.7% to 73.0%. After the stage, sessions on
``hold.odb`` read the worst hold at +13.3 ps (func, FF), +35.1 ps (func, SS), +2.1 ps (shift, FF) and +35.1 ps
(shift, SS), with no endpoint under 0 ps.

Of the endpoints that the global route read under 20 ps at FF in functional mode, 4,142 are ``SI`` pins of scan
chain links and 1,396 the arbiter's registers. A chain link is a direct QN-to-SI wire. 5,754 of the 6,447 links
join flops on different clock leaves, since the chains are stitched by location before the tree, but the links
within one leaf needed cells as often (508 of 689, against 3,631 of 5,754), so the cells come from the margin on
an intrinsically short path, not from skew, and stitching by leaf would not remove them. A link's short wire
reads close to its routed figure (99th percentile 9.3 ps at FF, against 18.2 ps for the other endpoints), so the
committed margins give the ``SI`` pins a class of their own. On the global route of this record's top, that
class cuts the endpoints below their target from 6,262 to 4,480, of which ``SI`` pins from 4,151 to 2,149.

4. Shift-mode timing in the flow
================================

Cause
-----

OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held at 1 by case analysis, because the
gate's CLK-to-GCLK arc carries the condition ``(ENA) + (!ENA * SE)``. The flow's shift-mode sessions therefore
left ``scan_en`` free, and read ``cfg_in_data`` into the decoder up to 32 ps better than sign-off, which holds it
at 1.

Fix
---

``flow/lib/setup.tcl`` drops that condition from the flow's own copy of the SEQ libraries, and the shift SDCs hold
``scan_en`` at 1 in every session, the flow's repair and ECO sessions among them.

Result
------

On the routed top of acd65dc and the flow's extraction, a shift-mode session at FF with the SDC as sign-off reads
it now finds the worst hold at -20.2 ps on 883 endpoints, against sign-off's -21.3 ps on 886, and
``cfg_in_data[15]`` to ``u_decoder.assembly_data[15]`` at -19.1 ps, against sign-off's -21.3 ps.

5. Signal slew
==============

The ten pins over 0.32 ns in the run of 3aa9d25 (worst 0.369 ns at the inputs of ``place3655`` and ``place3652``)
cannot be traced any more, since that run's outputs were lost with its session. ``repair_design`` on the global
route had left every pin under the limit there, so the routed wires were up to 15% slower than their estimates.
``route.tcl`` now repairs the global route with a slew margin (``route_slew_margin``, 20% at the top). A second
cause came out of the comparison in ``r1_comparison.rst``: the partitions' timing views had no slew limit, so
neither the top's repair nor its sign-off saw the ``tc_data`` net that runs from one BUFx6f to seven partitions
(1.49 ns at SS). The views now carry the kit's 320 ps limit (``abstract.tcl``). Neither fix has been routed with
the other.

6. Flat timing and the crossing report
======================================

Every flat setup miss of the run of 3aa9d25 (-27.9 ps at SS) was a functional-mode path from a ``scan_in`` port
to the first flop of a partition chain. A ``scan_in`` port reaches only that flop's ``SI`` pin, which samples only
with ``scan_en`` high, so the paths are false in functional mode. Both functional SDCs now give them a
multicycle of two capture periods, with hold at its usual edge, so that no first flop is left unconstrained, and
shift mode times them against scan_clk. ``scripts/scan_inputs.tcl`` (in ``check-scan``) checks on the final
netlists that every ``scan_in`` port reaches only ``SI`` pins. On the run of acd65dc it found 36 ports reaching
36 ``SI`` pins, and it fails on the ADC data ports, which reach the spine's ``D`` pins. The partition's timing view
is written without these multicycles, so that the top's shift mode reads the arcs.

The first version counted the hold multicycle at the launching end. A chain that begins on a clk_q flop then got
a hold check 2,667 ps late, and the tree's hold repair strung up to 70 buffers on it: the top of this record was
built with that version up to its tree, which is why its global route shows -2,816 ps of setup on four
``scan_in`` paths. Both multicycles now count capture periods.

The R1 comparison is in ``r1_comparison.rst``: the partition's view was the optimistic side, and now passes at
20 ps on every pin of the run of acd65dc.

7. Utilization window and run time
==================================

The windows of the layout and floorplan checks are now derived in the specification (section 8.1): a placed
partition at 56% to 59%, a final one at 57% to 62%. The run time of the clean-checkout run of acd65dc, stage by
stage, is in ``run_time.rst``. The flow's threads are now pinned per level in the Makefile: 14 for the
partition's flow, which runs alone, 12 for the top's, 3 for the partition's sign-off beside the top's flow and
12 for the top's sign-off.

8. Routed trial top
===================

The detailed route of the trial top ran from 06:35 to 09:40 (3 h 05 min on 8 threads, beside the partition's
rebuild on 6 threads and another session on 4). It ended with 14,762 violations after pass 0 (acd65dc: 10,717),
then 3,305, 2,486, 292, 112, 50, 16, 4, 4 and 0 after the tenth pass. The flow's extraction was then timed one
mode and one corner a session (``eco_slack.sh``), as the routed ECO does. The table below compares it with the
sign-off of the clean-checkout run of 3aa9d25.

==========================================  ==============================  ===================================
Figure                                      3aa9d25, sign-off               trial top, flow's extraction
==========================================  ==============================  ===================================
hold, functional mode, FF                   -49.0 ps on 194 endpoints       -4.9 ps on 5 (arbiter FIFO entries)
hold, functional mode, TT and SS            -40.7 ps on 23, -27.0 ps on 9   +5.6 ps, +11.2 ps
hold, shift mode, FF                        -49.0 ps on 202 endpoints       -10.1 ps on 7 (the ``q_phase``
                                                                            ports and the same FIFO entries)
hold, shift mode, TT and SS                 -40.7 ps on 29, -27.0 ps on 17  -4.6 ps on 1 (``q_phase_east``),
                                                                            +11.2 ps
setup, SS                                   +58.2 ps                        +3.3 ps (``scan_out[34]``), apart
                                                                            from three chain heads below
clock pins over 60 ps at TT                 40 of 6,450, worst 242.6 ps     11 of 6,550, worst 78.8 ps
``q_phase_east`` from the port registers'   +75.6 ps (limit 44.4 ps)        +3.2 ps
mean at TT
==========================================  ==============================  ===================================

Three chain heads of the top's own chains miss setup at SS by up to 2,568 ps: they carry the strings of hold
buffers that the start-counted multicycle of section 6 caused on the tree, before 9319f7c. The ``q_phase``
ports miss output hold in shift mode because their registers now clock with the clk_f port registers' mean,
about 50 ps before the mean of all scan_clk registers from which the shift SDC counts, and the hold stage left
ports alone. It now puts the cells ahead of the port's buffer: a repair session on the same global route with
the committed margins gave both ports their cells and put 3,576 cells on 3,434 nets, against 5,422 on 5,287
with two classes.

The crossing-register skew on the routed trial top could not be measured: the probe stopped twice with a
segmentation fault inside OpenSTA's path expansion (``sta::PathExpanded::expand``) on the routed database, on
the ``startpoint`` property of a path between clk_q and clk_f. The eleven clock pins still over 60 ps at TT sit
on register leaves of the memory, the scheduler and ``queue_count``, which the sinks' repair read under its
68 ps target at SS on placement estimates.

9. Clock-pin slew on the global route
=====================================

The eleven clock pins over 60 ps at TT on the routed trial top lie on four nets. A probe read each clock net's
worst pin on that top's database three ways at SS: on placement estimates (as the tree stage's repair reads
them), on the global route's estimates (``hold.odb``), and on the flow's extraction of the routed top
(``eco_before.spef``), beside the routed figure at TT that sign-off judges.

===============================  ==================  =========================  =========  =========
Net (driver, loads)              Placement, SS (ps)  Global route, SS (ps)      Routed,    Routed,
                                                                                SS (ps)    TT (ps)
===============================  ==================  =========================  =========  =========
``clknet_leaf_57_clk_q_regs``    62.3                85.9                       89.8       78.8
(BUFx8, 20, 75 x 11 um)
``clknet_leaf_21_clk_q_regs``    54.8                73.9                       81.6       69.2
(BUFx8, 20, 61 x 6 um)
``clock_slew_net_5``             25.9                78.5                       65.3       62.9
(BUFx16f, 4, 32 x 15 um)
``clknet_leaf_46_clk_q_regs``    86.3                126.8                      63.4       60.1
(BUFx16f, 1, 104 x 4 um)
===============================  ==================  =========================  =========  =========

Over all 713 clock nets of the trial top, placement estimates read a median 3% under the routed figure at SS
(10th to 90th percentile: 10% under to 5% over), and up to 2.5 times under it on these four, so no target on
them catches the four without repairing most leaves. The tree stage's setting (``clock_slew_target``, 68 ps at SS)
assumes, from an earlier tree, that they read 20 to 35% over the routed figures; on this tree they do not. The global route's estimate reads
over the routed TT figure on each of the four, by a factor of 1.06 at least (``clknet_leaf_21``: 73.9 against
69.2 ps). The hold stage therefore repairs every clock net with a pin over 60 ps at SS on the global route
(``flow/lib/clock_slew_route.tcl``, ad73dfc), ahead of its delay cells: a driver of the tree's buffer list
becomes the largest in place, a largest buffer gets a copy beside the far half of its loads, fed from its own
input, and a lone load or a clock gate's far loads get a buffer halfway. Only the changed cells are legalized and
rerouted, in rounds of the incremental global route. On the global route of the trial top it took 17 nets over
60 ps (worst 126.9 ps) to none (worst 59.8 ps) in three rounds, with 11 drivers upsized, 10 copies and one
buffer; the hold stage then put the same 3,576 delay cells as without it. Its first try stopped with
``EST-0104`` (inconsistent parasitics state) at the first ``insert_buffer``, which then estimated a new net
that had no global route: the buffers are now made with ``odb`` calls, as the copies are, and the session
returns to placement estimates before the delay cells. The routed result is the full rebuild's (below).

10. The routed ECO's detailed route and the last markers
========================================================

The release rebuild of 3bbc7d9 was resumed at its routed ECO on 2026-12-21 (``release_1_0.rst``, section 6):
its build folder kept ``detail.odb``, and make redid the ECO stage, whose database the ended session had not
written. The ECO put 18 delay cells on 18 nets (the same as before) and called ``detailed_route`` on the routed
top, on 12 threads. The router keeps every net that still has its wire: its first three passes run in its
incremental mode and route only the 36 nets without one, but each of them visits every region of the die.

=====  ===========  ==========  ========================================================================
Pass   Time         Violations  Note
=====  ===========  ==========  ========================================================================
0      22 min 26 s  462         the new cells' pins lie against wires that these passes may not move
1      22 min 33 s  427
2      7 min 31 s   425
3      8 min 04 s   19          the first pass that rips up wires at the markers
4-24   17 to 467 s  5, 5, 3, 3, then 1 from pass 8 to pass 24
=====  ===========  ==========  ========================================================================

The route took 1 h 41 min 17 s, and the ECO stage 1 h 49 min (18:59 to 20:48). The marker left is the
detailed route's first: ``_06899_`` on M3 against the VDD via stack from the M2 rail to the M5 strap at
(228.372, 123.93) um, where the memory interface's staging inverters and the decoder's copy registers are
packed around the strap. The router cannot move a supply net's shapes.

Tries, each on a copy of the same build folder:

* Hold every other net as special wires, so that the router routes the changed nets alone (probes, never
  committed as flow). The router reads no access points for special nets' pins and stopped after routing with
  ``DRT-0300`` (``Preferred access point is not found``) without writing a wire (partition, 25 nets). After a
  ``pin_access`` run and with ``-no_pin_access``, the partition's 25 nets routed to 0 violations in 6 min 34 s
  on 3 threads; on the top the router crashed in ``GuideProcessor::coverPins`` on the new cells' access
  points. Held nets save no time in any case, since the passes visit the whole die either way, and a held
  neighbour cannot move where a new cell's pin lies against it. Dropped.
* 70bf261 and d69b9eb: remove the VDD via stacks at all three VDD markers of the detailed route (9 vias), and
  route afresh, with the ECO's nets, the 231 signal nets with a wire within 0.5 um of a marker. Its pass 0
  ended with 2,517 violations (the stock ECO: 462), since the incremental passes may not move the wires
  around those nets. Stopped in its pass 1; the files were removed in 1938e0e.
* 1938e0e: the stock ECO is kept, and a markers stage after it (``flow/lib/markers.tcl``) reads the ECO's
  database and its route's marker report, removes the supply net's via stack from M2 to M5 at each marker that
  names a supply net, and lists in ``markers.txt`` what it removed and any marker left. On the ECO database
  above it removed the stack at (228.372, 123.93) um (``VIA23``, ``VIA34``, ``VIA45``) in 8 s and left no
  marker. The rail keeps the straps 5.4 um on either side. The top's sign-off of that database
  (``release_1_0.rst``, section 6) failed grid, routing and IR drop on pdngen's M3 pad of the stack, left
  floating, which is the marker's shape itself: d675ffc removes the stack's M3 and M4 pads too.
* 96200b1: the same stage times the ECO's database at SS on an extraction of its own and gives the driver of
  each pin over the slew limit its SLVT twin (same footprint, no wire changed). The sign-off above read 2 pins
  over, ``_26272_/B`` 0.3363 ns and its driver ``_26271_/Y`` 0.3289 ns (an AO21x1 driving a NAND2 81 um along
  the band); the stage swapped ``_26271_`` and read none over after.

The ECO's detailed route still visits the whole die three times: the "reroutes only the nets it touches" of
the closure holds for the wires (every other net keeps its own), not for the router's time.

11. Crossing registers on the routed tree (third attempt)
========================================================

Cause
-----

The tree stage aligns the crossing registers on placement estimates (section 2), in a session with both corners
loaded, and the routed top kept 115.1 ps at SS (limit 100) in the clock tree check of the build signed off on
2026-12-21. A probe (``openroad``, one corner, the check's own measure: the midpoint of the early and late
arrival at each register's clock pin) read the same pairs on the tree stage's database (``cts.odb``, placement
estimates) and on the routed top (``final.spef``):

=========================================================  ==============  =========  ============
Pair (clk_f register to its clk_q partner), SS             Tree stage      Routed     Routed, clk_f
                                                           (ps)            (ps)       side moved (ps)
=========================================================  ==============  =========  ============
``channel_hold_f[5]`` to ``partition_reset[5]``            77.6            115.2      -40.0
``channel_hold_f[4]`` to ``partition_reset[4]``            66.0            100.2      -39.4
``channel_hold_f[1]`` to ``partition_reset[1]``            76.5            97.7       -38.9
``channel_hold_f[0]`` to ``partition_reset[0]``            68.9            93.9       -38.6
``block_hold_f`` to ``reset``                              75.1            89.4       -29.4
``channel_reset_capture[5]`` from ``channel_reset[5]``     63.2            102.6      -39.4
=========================================================  ==============  =========  ============

From the tree to the routed top the clk_f registers' latency fell by about 40 ps and their clk_q partners' by
far less, so every pair named here grew by 14 to 39 ps. The tree stage's own figure (44.7 ps worst, on the late arrival
with both corners loaded) reads these pairs about 33 ps lower than the check's measure. Three pairs were over
100 ps routed: ``channel_hold_f[5]`` (115.2), ``channel_reset_capture[5]`` (102.6) and ``channel_hold_f[4]``
(100.2). On a global route the figure could not be read: ``read_guides`` gives the guides no parasitics
(``GRT-0008``).

Fix
---

dcafd96 judges the skew where it is final, on the routed extraction. A session of the routed ECO stage after its
extraction (``ECO_STEP=crossings``, ``flow/alabaster_dfe/crossings.tcl``, top only) finds every clk_f/clk_q pair
as the clock tree check does and measures it as the check does, at SS with one corner loaded. Each clk_f
register more than 85 ps behind its latest clk_q partner gets a ``BUFx12f_ASAP7_75t_L`` in front of its clock
pin, one a round, measured after each round. The ECO's slack sessions and its repair session put the same cells
in before they time or repair hold, so the hold tables and the hold repair see the clock as it will be routed,
and the router routes the changed nets with the hold cells' nets. The target leaves 15 ps of the limit to the
rerouted leaf nets. In a probe on the routed top one such cell added 13.9 ps at SS, and a second 15.4 ps; the
other sinks of the leaf moved by 0.3 ps.

Result
------

The ECO of the build folder copied from the one signed off on 2026-12-21 (``release_1_0.rst``, section 7), at
dcafd96, chose 13 cells on 10 of the 17 clk_f registers; the hold ECO then put 19 delay cells on 19 nets (18
before), and the router changed 28 nets.

=================================================  ======  =================  =================  ===============
Register                                           Cells   Before, SS (ps)    After, in the      Routed, after
                                                                              session (ps)       (ps, SS)
=================================================  ======  =================  =================  ===============
``u_clocking.channel_hold_f[5]``                   2       113.9              84.4               77.6
``u_clocking.channel_hold_f[4]``                   2       99.1               70.7               66.8
``u_clocking.channel_hold_f[1]``                   1       96.6               81.2               81.8
``u_clocking.channel_hold_f[0]``                   1       92.8               77.4               78.1
``u_clocking.block_hold_f``                        1       88.6               73.2               71.4
``u_spine.channel_reset_capture[5]``               2       101.5              70.9               69.3
``u_spine.channel_reset_capture[1]``               1       96.9               83.8               78.3
``u_spine.channel_reset_capture[4]``               1       95.0               79.7               78.4
``u_spine.channel_reset_capture[0]``               1       87.4               72.2               72.6
``u_spine.channel_reset_capture[6]``               1       87.5               72.1               72.5
=================================================  ======  =================  =================  ===============

The last column is the probe above on the new top's ``final.spef``; the worst pair routed is 81.8 ps at SS
(``channel_hold_f[1]``), against 115.2 ps before. The project's clock tree check on that top's sign-off
outputs reads the same: 81.8 ps at SS and 51.3 ps at FF at the top, 81.8 and 52.4 ps flat (limit 100), and the
top passes every other skew and insertion figure; its clk_f skew grew from 52.6 to 86.1 ps at SS (limit 100),
since the delayed registers are now the latest clk_f sinks (490.1 ps, limit 595). The top says SIGNOFF PASS on
that build (``release_1_0.rst``, section 7).

The ECO stage took 1 h 46 min (01:19 to 03:05 UTC on 2026-12-22), of which the detailed route 1 h 39 min 41 s
on 12 threads:

=====  ===========  ==========  ========================================================================
Pass   Time         Violations  Note
=====  ===========  ==========  ========================================================================
0      24 min 33 s  485         incremental mode, every region of the die visited
1      23 min 25 s  431
2      9 min 58 s   432
3      8 min 00 s   16
4-5    1 min 43 s,  5, 5
       54 s
6-24   27 s to      3           the three markers against the VDD via stack at (228.372, 123.93 to
       6 min 06 s               125.01) um, which the markers stage then removes
=====  ===========  ==========  ========================================================================

Passes 6 to 24 (about 35 min) work on three markers against the grid's via stack at the memory interface's
staging inverters, the same place as section 10, which the router cannot move and the markers stage removes
after it (12 vias and pads). Since the crossing cells are always there, this ECO always routes: the stage now
costs its full detailed route in every build.

12. Still open
==============

* A full clean-checkout rebuild with every fix above. The build signed off on 2026-12-22 (``release_1_0.rst``,
  section 7) is the clean-checkout rebuild of 3bbc7d9 resumed at its routed ECO, with the ECO redone at dcafd96.
* The routed ECO always routes now, and its router's first passes visit the whole die; the grid via stack at
  the memory interface's staging inverters costs both detailed routes their last passes (sections 10 and 11).
