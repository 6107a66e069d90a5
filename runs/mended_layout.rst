================================================
Clean-checkout run of the mended design, 5d070ba
================================================

1. Run
======

5d070ba holds the RTL mends of 87938ca, the flow changes of f61c135 and
f24a14a and the clk_f allowance of 5d070ba (``data_faults.rst``,
``top_clock_margin.rst``). One ``make -j2 signoff`` of a clean clone, in an
empty build folder under /var/cache, started at 04:27:26 UTC on 2026-12-24
with an empty HOME, ``env -i`` (PATH, PYTHON_EXE, FLOW_HOME, PDK_ROOT), nice
5 and the Makefile's thread counts. Two earlier starts, of f61c135 and
f24a14a, were stopped within the partition's flow when the clock findings of
``top_clock_margin.rst`` came in, and their folders emptied.

Time per stage (``scripts/run_times.py`` on the run's folder and log, read
at 07:10):

===========================================  ===============  ================  =========  ==========
Stage                                        Partition start  Partition length  Top start  Top length
===========================================  ===============  ================  =========  ==========
synthesis                                    04:27:28         0:01:20           04:27:28   0:00:12
link                                         04:28:49         0:00:05           04:55:03   0:00:08
floorplan                                    04:28:55         0:00:06           04:55:11   0:00:07
power grid                                   04:29:02         0:00:01           04:55:19   0:00:01
placement and scan stitching                 04:29:03         0:03:12           04:55:21   0:03:23
clock tree and repair                        04:32:17         0:04:24           04:58:46   0:06:43
global route and its repair                  04:36:41         0:02:17           05:05:29   0:04:20
hold and clock-pin slew on the global route  04:38:59         0:00:00           05:09:51   0:01:18
detailed route                               04:39:00         0:13:01           05:11:11   1:52:10
routed ECO                                   04:52:03         0:00:44           07:03:21   (running)
final netlist, DEF, SPEF and reports         04:52:48         0:00:24
GDS                                          04:52:51         0:00:59
views (LEF, Liberty at SS, TT and FF)        04:53:44         0:01:18
sign-off                                     04:53:51         0:17:57
===========================================  ===============  ================  =========  ==========

2. Partition
============

The partition's placement session mirrored 13,707 instances and its route
went 9,043, 954, 534, 24, 1, 1 and 0. Its sign-off (04:53:51 to 05:11:48, 3
threads) failed on one item of ``record``: wire length 134,634 um against
the 130,811 um of ``runs/signoff.csv``, 2.9% over, from the new registers of
the mends and the new mirroring. Every other check passed. ``signoff run
--record`` on the same build (05:24 to 05:54) gave SIGNOFF PASS, 27 passed,
and its figures are in ``runs/signoff.csv`` from 1c1a1d1.

=========================  ===============================================================
Figure                     Partition of 5d070ba
=========================  ===============================================================
setup slack                +31.5 ps at SS (``u_front.sample[0]`` to the mixer), +282.0 TT
hold slack                 +7.2 ps (the record's figure); +12.4 ps at SS
clock slew at TT           28.7 ps, 0 of 5,736 pins over 60 ps
port skew at SS            clk_f 3.4 ps, clk_q 14.3 ps, clk_h 3.5 ps
static IR drop             VDD 0.103% (0.724 mV), VSS 0.108%
power at TT                10.36 mW
signal slew                worst 0.244 ns at SS (limit 0.32)
routing, DRC, LVS          0 violations, pass, pass
coverage                   lines 99.67%, branches 96.13%
mutants                    100% and 90% (18 of 20 control)
cells                      41,482 synthesized, 5,735 flops
=========================  ===============================================================

3. Top through the detailed route
=================================

===================================  ===========================================================================
Stage                                Result (flow's own reports)
===================================  ===========================================================================
placement and mirroring              20,163 cells, 72.0%; the mirroring session mirrored 7,946 instances;
                                     clk_f +64.7 ps, clk_q -30.1 ps at SS on placement estimates
clock tree and repair                four delay cells at the clk_f register root for the allowance: top clk_f
                                     500.1 / 506.2 / 522.9 ps, clk_q 502.8 / 522.5 / 539.1 ps, partition pins
                                     281.1 to 282.5 ps; crossing registers 33.9 ps behind clk_q at worst, no
                                     round; clk_f +185.9 ps, clk_q +63.0 ps
global route and its repair          72.7%; clk_f +11.8 ps, clk_q -128.9 ps (one endpoint)
hold and clock-pin slew              clock nets over 50 ps at SS: 43 (worst 99.8 ps), then 23, 5 and 0 (worst
                                     49.9 ps) in three rounds, 35 copies and buffers; 3,998 delay cells on
                                     3,967 nets, none short of its target; clk_q -42.9 ps at SS (one endpoint)
detailed route                       15,839 violations after pass 0, then 4,179, 3,626, 1,489, 1,214, 972, 852,
                                     807, 656, 450, 278, 88, 67, 22, 18, 14, 14, 13, 12, 12, 12, 4, 4, 4 and 4
                                     after the 25th and last pass, 1 h 51 min on 12 threads
routed ECO, crossing session         17 crossing registers, worst 81.2 ps behind clk_q at SS, no cell; no clock
                                     pin over 60 ps at SS on the routed extraction, no SLVT swap
===================================  ===========================================================================

The one setup miss on the global route and after the hold stage is a scan
link in functional mode: the lockup latch ``scan_lockup_0_0`` (clk_f,
falling edge) to ``SI`` of ``ctl_data[155]`` (clk_q). The run of e208740 had
the same link at -6.9 ps at that stage and passed sign-off; the clk_f
allowance sets this latch about 50 ps later on the estimates, and the routed
tree takes about as much back (``top_clock_margin.rst``, section 3). The
sign-off judges it.

The four markers left after the detailed route lie at the band's hot spot
in front of the coefficient store's pin edge, as in the run of e208740: a
short between ``_07153_`` and ``net2808`` on M2 at (229.68, 122.89) um, a
short between ``_14277_`` and VDD on M3 at (228.33, 125.0) um, and two M3
spacing markers against VSS at x = 228.23 um.

4. Routed ECO: DRT-1231 on a new pin at every try
=================================================

The ECO's hold sessions chose 19 delay cells on 19 nets. Each repair session
then stopped with ``DRT-1231`` on a pin of an untouched net, and the retry
moved that pin's instance by one site and ran again, four times (07:03 to
08:25), each time on another pin:

=====  ==============================================================  =========
Try    Pin without access point                                        Move
=====  ==============================================================  =========
1      ``cfg_out_valid$_SDFF_PP0_/SE``                                 -0.054 um
2      ``u_scheduler.channel[2].u_queue.entry_length[3][3]/SE``        +0.054 um
3      ``u_arbiter.channel[0].u_fifo.entry[3][5]``                     +0.054 um
4      ``u_arbiter.channel[1].u_fifo.entry[2][52]/SI``                 (none left)
=====  ==============================================================  =========

make then stopped the stage (``ECO shift: the route still stops after four
moves``), so the top has no final database, no GDS and no sign-off. The
project checks and the hand-off views ran on what existed and failed, and
the sign-off target ended, as it must, with ``signoff: stopped by sign-off
levels (make FAIL), dfe_channel (SIGNOFF FAIL), alabaster_dfe (no
report.json), project checks (FAIL), hand-off views (FAIL)`` at 08:29:38.
The partition's FAIL is the record item of section 2, renewed since.

The one-site move is therefore no cure: the error moves to another pin. The
kit's closing notes describe a cure met on this machine, destroying the
failing pins' nets' wires as well and routing again, which the ECO does not
do yet. The clock-slew and flat clk_f skew targets, the scan link's setup
and the top's record remain unjudged on the mended design.

5. Run of 5cced85 (routed ECO's reroute, lockup links)
======================================================

8387ee5 replaced the one-site move with routing anew: before the ECO's
route, the wires are destroyed of every net with a pin across a pass-0
worker's edge (every seventh gcell line) and a preferred access point near
that edge, and a net that the router still stops on with ``DRT-1231`` is
listed in ``eco_reroute.txt`` for the next session, up to six sessions.
2f1050d gave the top's lockup latches the scan_in ports' functional
multicycle (two capture periods), since each drives only an SI pin, and
extended ``scripts/scan_inputs.tcl`` to check that on the final netlists;
5cced85 applies it only where latches exist.

One ``make -j2 signoff`` in a clean clone (``/var/cache/alabaster/release/rV``),
empty HOME, ``env -i`` with PATH, PYTHON_EXE, FLOW_HOME and PDK_ROOT, nice 5,
the Makefile's thread counts:

* 10:14:08, at 2f1050d, in an empty build folder. The partition's flow ran
  to its views (10:45) and its sign-off began; the top's placement stopped at
  once: the flow reads an SDC with no warning allowed, and the lockups are
  stitched in during placement, so ``scan_lockup_*`` matched nothing
  (``STA-0349``). The project checks and hand-off views then failed on the
  missing top, and the target ended with ``signoff: stopped by sign-off
  levels (make FAIL), alabaster_dfe (no report.json), project checks (FAIL),
  hand-off views (FAIL)``. The partition's sign-off of that start (10:43 to
  11:02) gave SIGNOFF PASS, 28 passed.
* 13:08:00, at 5cced85, in the same clone and build folder: make redid only
  the stages whose inputs' content had changed, that is the top from its
  placement; the partition's sign-off ran again beside it.

5.1 Partition
-------------

The partition's flow files are those of 5d070ba apart from ``eco.tcl``,
and its ECO repaired nothing (setup +31.5 ps, hold +8.3 ps before it), so
its layout equals section 2's: wire length 134,634 um, 42,878 placed cells.
Sign-off 13:08:02 to 13:23:34, 3 threads: **SIGNOFF PASS, 28 passed**, the
record included (the figures of 1c1a1d1).

=========================  ===============================================================
Figure                     Partition of 5cced85 (sign-off's report.json)
=========================  ===============================================================
setup slack                +31.5 ps at SS, +282.0 TT, +334.5 FF (func); shift +4,780 SS
hold slack                 +7.2 ps (shift, FF); func +12.4 SS, +12.7 TT, +8.3 FF
clock slew at TT           28.7 ps
clock skew, port skew      94.0 ps, 62.3 ps
static IR drop             0.108% (0.754 mV)
power at TT                10.36 mW
routing, DRC               0 router violations, 0 DRC violations
=========================  ===============================================================

5.2 Top up to the detailed route
--------------------------------

==========================  ==============================================================
Stage (end)                 Result (flow's own reports)
==========================  ==============================================================
placement (13:10)           and mirroring (13:11)
clock tree, repair (13:16)
global route (13:20)        72.7% utilization
hold and clock-pin slew     clock nets over 50 ps at SS on the global route: 40 (worst
(13:21)                     114.7 ps), 20, 5, then 0 (worst 49.9 ps) after three rounds;
                            4,076 delay cells on 3,931 nets, none short of its target;
                            setup clk_f +15.4 ps, clk_q +322.8 ps at SS (the lockup link
                            of section 3, -42.9 ps there, now has its multicycle)
detailed route (13:21:52     violations after each pass: 16,272, 4,684, 3,409, 1,256, 936,
to 15:04:30)                746, 609, 577, 467, 384, 228, 201, 136, 135, 95, 69, 69, 231,
                            32, 9, 9, 2, 2 and 2 after the 25th and last (1 h 41 min): a
                            short between VDD and ``net6548`` on M3 at (228.33, 142.29) um
                            and an M3 spacing marker against VSS at (228.23, 124.22) um,
                            on the band's hot-spot column of section 3
routed ECO, crossings       17 crossing registers, worst 79.6 ps behind clk_q at SS, no
                            cell; no clock pin over 60 ps at SS, no SLVT swap
routed ECO, hold            14 delay cells on 14 nets, none short of its target
routed ECO, edge nets       904 pins across a pass-0 worker edge with an access point
                            within 10 nm (19 of them without preferred access points), on
                            828 nets; wires of 842 nets destroyed in all
routed ECO, route (15:07    5,382 violations after pass 0 and 1,142 after pass 1; pass 2
to 15:36)                   stopped with ``[ERROR DRT-1231] Pin u_arbiter.channel\[0\].
                            u_fifo.entry\[3\]\[5\]$_DFF_P_/SI does not have access point``
routed ECO, second session  the pin's net, ``eco_hold_net_112914674``, listed in
(from 15:36)                ``eco_reroute.txt``; the session runs the route again
==========================  ==============================================================

The stop is on the net of one of the ECO's own hold cells, whose wires were
destroyed and routed anew in any case, so listing it changes nothing: the
second session will stop on the same pin, or with ``ECO reroute: ... has no
access point although its net ... was routed anew``, which ends the stage.
The same flop was the pin of the third stop in the run of 5d070ba. The stop
came in pass 2, whose workers are offset from pass 0's (the edge test looks
only at pass 0's edges), on a net that the ECO routes anew. So routing nets
anew does not cure every ``DRT-1231``: a pin of a net that must be routed
can still lie across a worker's edge with its access points outside. Not
yet tried: the edges of every pass's offset, and moving the instance of a
pin whose net is already routed anew. The markers stage, the top's final
database, its sign-off, the project checks and the hand-off views of this
run have not run.

5.3 The ECO's edge nets on the partition's routed database
----------------------------------------------------------

``eco_edge_nets`` was run alone on the partition's ``detail.odb`` of this
run (one thread, 2 s). The router stores a pin's access points in the
placed instance's frame, from its box's lower left corner: so placed, all
9,094 points of the first 3,000 instances lie in their pins' boxes, and 1,141
of them lie outside when mirrored instances are flipped (60a2a3c corrects
the flip). Pins across an edge with an access point within a reach of it:

=======  ======  ======
Reach    Pins    Nets
=======  ======  ======
100 nm   6,597   5,440
40 nm    3,948   3,512
20 nm    2,484   2,281
10 nm    1,402   1,291
=======  ======  ======

of 42,957 routed nets. The stop of cd5a831 had its via 9 nm inside the
edge, so the ECO uses 10 nm; that it covers every stop is not shown.

6. Run of 4aa48aa (pins exposed to DRT-1231)
============================================

6.1 Cause, from the router's source
-----------------------------------

A detailed-route worker takes a pin into its net where one of the net's
path ends or via origins inside the worker's box lies on the pin's metal
(the router cuts a wire that crosses the box's edge, so the cut end counts
too), and raises ``DRT-1231`` where none of the pin's access points lies
inside that box. Every stop of sections 4 and 5, and of release 1.0's run,
named an ``SE`` or ``SI`` pin of a scan flop. In ASAP7's ``SDFH`` cells those
pins have M2 shapes (``SE`` 1.018 um long, ``SI`` 0.123 um, ``D`` 0.152 um),
so a wire that runs along the pin's track across a worker's edge is cut on
the pin, and the worker beyond the edge takes the pin in although its
access point lies on the near side. The 10 nm reach of section 5 stood in
for that, and only at pass 0's edges.

4aa48aa (with 87f1756) replaces it with ``flow/lib/eco_access.tcl``:

* a piece of a pin is the part of one of its shapes on a routing layer
  between two neighbouring worker edges of the router's first three
  passes (gcell lines 0, -2 and -5 modulo 7), along the layer's direction,
  and it is exposed where it holds none of the pin's preferred access points
  (the router may use others, so this counts more pieces than it needs);
* before the route, the wires are destroyed of every net whose own wire or
  via lies on an exposed piece of one of its pins;
* a stop on a net whose wires were kept lists the net for the next session,
  as before; a stop on a net routed anew (the ECO's own, or listed) lists
  the pin, and the next session moves its instance to the nearest free place
  within four sites (even moves first, which keep the access points' offset
  to the M1 and M3 tracks) where that pin has no exposed piece, and routes
  its nets anew. A scan flop's ``SE`` shape reaches across an edge wherever
  the flop stands, so a move cannot clear every pin of a flop.

6.2 Probes on the partition's routed database
---------------------------------------------

On the partition's ``detail.odb`` of this run (one session, 4 threads,
scratch folder): 86 x-edges and 69 y-edges; 5,516 routed pins have an
exposed piece, and the wires of **308 of 42,957 nets** lie on one (the 10 nm
reach test took 1,291); the test took 3 s. Of the first 16 flops in the
database's order whose ``SI`` pin had an exposed piece, each had a free
place within four sites where it had none, 14 within two. The listing was
run with ``detailed_route`` replaced by a stub that raises ``DRT-1231`` on
``burst_length[12]$_SDFFE_PP0P_/SI``: a session with that net's wires kept
wrote the net ``_01914_`` to ``eco_reroute.txt`` and exited 3, the next
stopped on it as listed already (exit 1); a session that counted the net as
routed anew wrote the pin to ``eco_move.txt`` and exited 3, the next moved
the flop by -0.162 um (three sites, the only free place where ``SI`` had no
exposed piece; one exposed piece left on its other pins) and stopped as
moved already (exit 1). A first version deleted its wire decoder after each
net and crashed the session (``malloc(): unaligned tcache chunk``); one
decoder now serves every wire.

The partition's ECO repairs nothing, so ``eco_access.tcl`` does not act
there. Its ECO session, run again in a scratch folder with 4aa48aa's files,
wrote an ``eco.odb`` equal byte for byte to the run's (md5
``3d0fe9c002a96a1d4b9448fadbb0ebea``); the extraction's SPEF differs only
in its date line.

6.3 Run
-------

One ``make -j2 signoff`` in a clean clone (``/var/cache/alabaster/release/rW``),
empty HOME, ``env -i`` with PATH, PYTHON_EXE, FLOW_HOME and PDK_ROOT, nice 5,
the Makefile's thread counts. It started at 16:09:57 at 86a94df; the clone
was brought to 87f1756 at 16:24 and make started again at 16:25:53 (the
running make had read the earlier Makefile), which redid the partition from
its detailed route; the clone was brought to 4aa48aa at 16:53, before the
top's routed ECO, whose inputs it changes. Its partition ECO ran with
87f1756's ``eco_access.tcl``, which does not act there (section 6.2).
``.ci/run`` on 4aa48aa ran beside it (clean clone, empty HOME, nice 19):
exit 0 in 1,215 s (16:54:43 to 17:14:58).

==========================  ==============================================================
Stage (end)                 Result (flow's own reports)
==========================  ==============================================================
partition                   layout and figures equal to section 5.1's; sign-off 16:41:25 to
                            17:01:06, **SIGNOFF PASS, 28 passed**, the record included
top, hold stage (17:00:33)  4,076 delay cells on 3,931 nets; clock nets over 50 ps at SS on
                            the global route 40, 20, 5, then 0 (worst 49.9 ps), as in 5.2
detailed route (17:00:34    the violation counts of section 5.2 pass for pass, 2 markers
to 19:01:52)                after 25 passes (the same two); 2 h 01 min beside CI and the
                            partition's sign-off
routed ECO, crossings       17 registers, worst 79.6 ps behind clk_q at SS, no cell
routed ECO, hold            14 delay cells on 14 nets, none short of the 5 ps target
                            (largest need 13.3 ps at SS)
routed ECO, access          6,341 routed pins with an exposed piece; the wires of 562 nets
                            lie on one; 576 nets' wires destroyed in all (842 in 5.2)
routed ECO, route (to       **no DRT-1231**; one session; 24 passes, violations 4,954,
20:19:47)                   1,005, 747, 59, 43, 40, 27, 27, 6, 6, 6, then 1 for 13 passes
                            (1 h 13 min 53 s on 12 threads): a short between VDD and
                            ``net6548`` on M3 at (228.33, 142.29) um, one of the detailed
                            route's two markers
markers stage (20:20:23)    1 marker, 4 grid vias and pads removed, 0 markers left; no pin
                            over the slew limit at SS
final, GDS (20:22:41)
==========================  ==============================================================

6.4 Top sign-off with the record renewed
----------------------------------------

make was stopped as the top's sign-off began (20:25), so that the top's
figures in ``runs/signoff.csv``, release 1.0's, could be renewed first:
``signoff run -j 12 signoff/alabaster_dfe.toml --record --out
build/signoff/alabaster_dfe`` on the build of section 6.3, in the clone, the
same environment, 20:25:14 to 20:46:08: **SIGNOFF PASS alabaster_dfe: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record**. Its
figures went into ``runs/signoff.csv`` (ca876a0). Sign-off's ``record``
judges a run against that file, so under ``--record`` it is not applicable;
a run of the commit that holds the file judges it.

=========================  ===============================================================
Figure                     Top of 4aa48aa (sign-off's report.json)
=========================  ===============================================================
setup slack                +42.4 ps at SS, +159.2 TT, +225.1 FF (func); shift +4,640 SS
hold slack                 +3.6 ps (func and shift, FF); +5.6 SS, +7.7 TT
clock slew at TT           49.9 ps (limit 60 ps; the clean rebuild of bd7a72b read 67.8 ps)
clock skew, port skew      101.7 ps, 75.4 ps
static IR drop             1.34% (9.37 mV)
power at TT                108.87 mW (SRAM power an estimate)
cells                      33,832 placed at the top; 19,171 synthesized
wire length                432,893 um
routing, DRC               0 router violations, drc pass
=========================  ===============================================================

Changed in ``runs/signoff.csv`` against release 1.0's top: cell area
4,890.98 to 5,021.48 um2, excepted endpoints 2,032 to 2,034, exceptions 12
to 14 (the lockup links' multicycle), hold slack 5.2 to 3.6 ps, power 108.46
to 108.87 mW, setup slack 41.7 to 42.4 ps, synthesized cells 18,893 to
19,171, timed endpoints 28,700 to 28,960, wire length 426,834 to 432,893 um.

6.5 Project checks and hand-off views on that build
---------------------------------------------------

``make signoff SIGNOFF_LEVELS=build/lib/setup.done`` in the clone from
20:51:22, that is the Makefile's ``signoff`` target with the levels left out
(both levels' ``report.json`` were those of sections 6.3 and 6.4): the
project checks one at a time beside the hand-off views, the thread counts of
the Makefile. Lines read up to 21:29 (the target had not ended when this
record was written, the hand-off views' end at 21:35 aside):

* flat timing (both netlists, sign-off's SPEF): SS setup +31.5 ps, hold
  +5.6 ps; FF setup +240.4 ps, hold +3.6 ps; crossing report 76 pairs;
  partition pins 3,904 checks, largest difference 17.8 ps (tolerance 20).
* clock tree: **flat clk_f skew 57.9 ps at SS and 50.1 ps at FF** (limit
  100 ps; the rebuild of bd7a72b read 128.8 and 101.9 ps); flat clk_q skew
  78.9 and 69.3 ps; flat skew at crossing registers 87.8 ps (SS) and 58.8 ps
  (FF); every per-level and flat line PASS at SS and FF.
* scan: the partition's four chains (5,735 flops) shift; the top's chains
  were in simulation.
* hand-off: GDS, chains (36 chains, 52,392 flops at the top), SPEF equal to
  sign-off's extraction at both levels, the partition's budgets and its
  model against flat timing (largest difference 9.8 ps) and the partition's
  read-back all PASS.

The hand-off views ended at 21:35:14 with 75 PASS lines and none failing,
the top's read-back included (Liberty pins at every corner, 253 signal pins,
pin sides, obstructions over the 502.848 x 264.400 um outline). Not yet
read at 21:38, still running: the top's scan shift, ``scripts/scan_inputs.tcl``
(its lockup part, on a routed top for the first time), four-state, layout
and feed points; so the target's own verdict lines had not been printed.

6.6 The rest of that target
---------------------------

Read in the next work period from the target's log: the top's scan shift
passed (36 chains, 52,392 flops), and ``scripts/scan_inputs.tcl`` found the
36 scan ports and the one lockup latch reaching SI pins only, on a routed top
for the first time. Four-state passed on the RTL of both levels and on the
partition's final netlist. The work period ended while four-state ran on the
top's final netlist, so that check, the layout check and the feed-point check
were not read in this run; the release make of 661dbda ran them on the same
build (``runs/release_1_1.rst``, section 3).
