=================================
Release 1.0: clean-checkout runs
=================================

Sections 1 to 7 record the clean-checkout rebuild of 3bbc7d9 and the builds resumed from its folder, whose
top was signed off at 04:07 UTC on 2026-12-22; section 8 the clean-checkout run of cd5a831; sections 9 and 10
the runs after the routed ECO's fix for ``DRT-1231``.

1. Run
======

``make -k -j2 signoff`` ran on a clean clone of 3bbc7d9 in an empty build folder and an empty HOME, with only
``PATH``, ``HOME``, ``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT`` set, from 13:08:53 UTC on 2026-12-21. The
clone lay next to the folder that holds the specification's lock, and sign-off's lock check passed (partition).
The threads are the Makefile's: 14 for the partition's flow, 3 for its sign-off, 12 for the top's flow and
sign-off, 3 for the project checks and 12 for the hand-off views.

An earlier attempt at release 1.0 on the same day was not finished. It started from a clean clone of 97330fe at
10:46:59 with ``make -k abstract``, went on with ``make -k -j2 signoff`` after the clone was fast-forwarded to
ad73dfc, and its top route stage stopped at 12:17:56 with ``DPL-0036`` on a repeater that ``repair_design`` had
put over a partition (``wire13075``). 3bbc7d9 retries a failing legalization with an 80 um window; the clone was
fast-forwarded to it and the run restarted at 12:44:51, and its machine was shut down before the top was routed in
detail. None of its figures is used here. The run below started again from an empty build folder.

2. Time per stage
=================

``scripts/run_times.py --build build --log MAKE_LOG`` on the run's build folder and make log gives the table
below. The stages that had not ended when this record was written read "not found".

.. Written by scripts/run_times.py from the run's build folder and make log at 18:00 UTC.

===========================================  ===============  ================  =========  ==========
Stage                                        Partition start  Partition length  Top start  Top length
===========================================  ===============  ================  =========  ==========
synthesis                                    13:08:59         0:03:08           13:08:59   0:00:32
link                                         13:12:09         0:00:15           13:58:02   0:00:09
floorplan                                    13:12:24         0:00:18           13:58:11   0:00:08
power grid                                   13:12:43         0:00:05           13:58:21   0:00:02
placement and scan stitching                 13:12:49         0:06:51           13:58:24   0:05:42
clock tree and repair                        13:19:41         0:06:08           14:04:08   0:12:39
global route and its repair                  13:25:50         0:04:07           14:16:48   0:07:50
hold and clock-pin slew on the global route  13:29:58         0:00:00           14:24:40   0:02:02
detailed route                               13:29:58         0:23:47           14:26:43   3:15:18
routed ECO                                   13:53:48         0:01:07           17:42:05   not found
final netlist, DEF, SPEF and reports         13:54:56         0:00:32           not found  not found
GDS                                          13:55:01         0:01:21           not found  not found
views (LEF, Liberty at SS, TT and FF)        13:56:13         0:01:49
sign-off                                     13:56:23         0:31:47
sign-off                                                                        not found  not found
project checks                                                                  not found  not found
hand-off views                                                                  not found  not found
===========================================  ===============  ================  =========  ==========

The partition's hold stage reads 0:00:00 because the partition has none (its stamp and database are
written together). The top's routed ECO began at 17:42:05 and was still running when this record was
written (section 4).

3. Partition
============

The partition's flow took 49 min 03 s from synthesis to the end of its views, and its sign-off (3 threads, 13:56:23 to
14:28:10) said SIGNOFF PASS:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, lvs, equiv, crossings, power, parasitics,
         electrical, slack (30 of 30), corners, routing, ir, bench, coverage, exceptions, constrained,
         clocks (16 of 16), sdc, gatesim (12 of 12), rtl, drc, mutants, goals, record (15 of 15)
   N/A   frozen, rebuilt, antenna, macros, levels, faults
   SIGNOFF PASS dfe_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run --release`` on the same build (3 threads, 14:41:55 to 15:14:31, its own output folder) passed the
release bars with the same 28 checks:

.. code-block:: text

   figures: synth_cells=41371 die_area_um2=10753 core_area_um2=10307 cell_area_um2=6050.9
            wire_length_um=1.3081e+05 power_mw=10.331 period_ns=0.8889 setup_slack_ns=0.036836
            hold_slack_ns=0.008527 timed_endpoints=23042 exceptions=4 excepted_endpoints=8 multicycles=3
   SIGNOFF PASS dfe_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal those of the partition rebuild of cddfa71 and of the clean-checkout run of 3aa9d25 to the last
digit: setup +36.8 ps at SS, hold +8.5 ps at FF in both modes, 6,050.9 um2 of cells (59.1%), 10.331 mW, IR drop
0.122%, 0 router violations and drc pass, coverage 99.6% of lines and 96.1% of branches, mutants 100% and 95%.
The mutants check reports one control survivor, at ``rtl/channel/dfe_output.v:140`` (``begin_pairs |
take_on_time`` stuck at 1), the mutant listed as a known weakness whose proof of equivalence does not finish
under load; the check passes at 95%.

4. Top
======

The top's flow began at 13:58:02, once the partition's views were written. Its stages through the hold stage
took 28 min 41 s; the detailed route took 3 h 15 min 18 s on 12 threads.

=====================================  ===========================================================================
Stage                                  Result (flow's own reports)
=====================================  ===========================================================================
placement and scan stitching           19,940 cells; clk_f +60.4 ps, clk_q -27.6 ps at SS on placement estimates
clock tree and repair                  clk_f +177.2 ps, clk_q +78.9 ps; ``q_phase_east`` and ``q_phase_north`` each
                                       on a leaf of their own; crossing registers aligned to 43.8 ps of their clk_q
                                       partners at SS in three rounds (64.6, 46.7, 43.8 ps)
global route and its repair            72.7% utilization; one repeater (``wire13069``) found no site in the
                                       legalizer's default window, and the retry with an 80 um window of 3bbc7d9
                                       placed it (``legalization: DPL-0036; trying again with a window of 80 um``)
hold and clock-pin slew on the global  clock nets over 60 ps at SS on the global route: 13 (worst 123.8 ps), then 6,
route                                  2 and 1 (63.4 ps) after three rounds; 3,768 delay cells on 3,629 nets, none
                                       short of its target; clk_f +12.4 ps, clk_q -6.9 ps at SS (one endpoint)
detailed route                         16,370 violations after pass 0, then 4,424, 3,913, 1,525, 1,261, 1,060, 884,
                                       827, 690, 319, 250, 165, 105, 86, 75, 68, 41, 41, 12, 12, 12, 5, 5 and 5
                                       after the 24th and last pass
=====================================  ===========================================================================

The one setup miss on the global route is a scan link in functional mode: the lockup latch ``scan_lockup_0_0``
(clk_f, falling edge) to ``SI`` of ``ctl_data[157]`` (clk_q), through two long-wire buffers with 247 ps of slew
at the pin. On the routed top it reads +139.9 ps at SS, and the worst setup there is +44.7 ps (below).

The routed top was timed on the flow's extraction one mode and one corner a session (``eco_slack.sh``) ahead of
the routed ECO:

=================  =====================================================  =============================
Mode and corner    Worst hold (endpoints under 0 ps)                      Worst setup
=================  =====================================================  =============================
func, SS           -5.4 ps (1), a scheduler queue entry's ``SI``          +44.7 ps (``scan_out[34]``)
func, TT           -7.0 ps (3), an arbiter FIFO entry's ``SI``            +154.9 ps
func, FF           -14.9 ps (7), the same FIFO entry's ``SI``             +169.7 ps
shift, SS          -5.4 ps (1)                                            +4,642.2 ps
shift, TT          -3.0 ps (2)                                            +4,712.6 ps
shift, FF          -8.4 ps (6), ``u_arbiter.capture_data[58]`` ``SI``     +4,725.3 ps
=================  =====================================================  =============================

Every routed hold miss, 7 endpoints in all, is on a scan link's ``SI`` pin (the sign-off of 3aa9d25 read
-49.0 ps on 194 endpoints at FF in functional mode, on the spine's clk_f reset registers). The routed ECO (``hold_eco.tcl``) put 18 delay cells on 18 nets against its 5 ps target,
the largest need 19.9 ps at FF, and destroyed the wires of those 18 nets. Its detailed route then ran track
assignment over the whole top (153,172 vertical and 117,708 horizontal wires) and began a new pass 0 over the
whole die: its pass 0 took 24 min 53 s on 12 threads (4 h 07 min of CPU time) and ended with 462 violations,
against 16,370 after the first route's pass 0. The router sweeps every region again, although only 18 nets lost
their wires. That route was in its pass 1 when this record was written (18:25), so the top's final stage,
GDS, sign-off, the project checks and the hand-off views of this run had not reported.

The five violations left by the detailed route lie in one spot of the band, 2.1 by 1.6 um around (229.4, 124.7) um:
three shorts and a spacing marker on M3 and a cut-spacing marker on V3. A probe of ``detail.odb`` found there a
column of VDD via stacks from the M2 rails up to the band's M5 strap at x = 228.3 um, one every 0.54 um, among
330 cells placed in a 6.5 by 4.5 um window around the spot, mostly single-height gates of the top's own logic
(the markers name ``u_memory.staging[27]`` and four unnamed nets).

5. Project checks
=================

The project checks of the run had not started. The four-state check needs only the synthesized netlists, and
was run by hand in the same clone into its own folder (``make check-fourstate CHECK_BUILD=build/checks_hand``,
15:19 to 16:05), beside the top's detailed route: it passed at both levels on RTL and on the synthesized
netlists.

6. Resumed at the routed ECO
============================

The session that ran the rebuild ended during the routed ECO's detailed route. The build folder kept every
stage's database through ``detail.odb``, and the top was resumed from there on 2026-12-21 in the same clone and
folder (``make -k -j2 signoff``, from 18:58 UTC, the same empty HOME and environment). make redid only the
ECO stage and what follows it: every earlier stamp held the same content.

* The ECO stage ran again from its extraction (18:59) to its database (20:48): 18 delay cells on 18 nets, the
  same as before, and a detailed route of 1 h 41 min 17 s on 12 threads that took the 462 violations of its
  first pass to 1 after its 8th and to 1 after its 24th (``top_closure.rst``, section 10). The marker left was
  the detailed route's first: ``_06899_`` on M3 against the VDD via stack from the M2 rail to the M5 strap at
  (228.372, 123.93) um.
* That route's final stage and GDS followed, and the run was stopped in the top's sign-off for the one below,
  whose only change is the markers stage.

A clone of 1938e0e in a copy of that build folder (``make -k -j2 signoff`` from 21:19) took the same ECO
database: make redid no stage before it, ran the new markers stage (3 s: the stack's three vias removed, no
marker left), the top's final stage and GDS, and the partition's sign-off again (21:19 to 21:57, SIGNOFF PASS,
28 passed, the same figures). The top's sign-off ran from 21:57:31 to 22:53:47 on 12 threads:

.. code-block:: text

   PASS  lock, size, design, bench, structure, coverage, crossings, gatesim, equiv, rtl, power, placement,
         mutants, parasitics, corners, macros, exceptions, constrained, sdc, lvs, drc, goals
   FAIL  grid (VDD: the stack's M3 pad left floating), routing (the same pad against _06899_), ir (VDD not in
         one piece), slack, clocks and levels (each only on its pending row: nothing fails under it)
   OPEN  electrical (2 pins over the slew limit at SS), record (no row for the top yet)
   SIGNOFF FAIL alabaster_dfe (not signed off): 22 passed; failed: grid, routing, ir, slack, clocks, levels;
         open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Its figures (sign-off's own, this run):

================================  ======================================================================
Figure                            Top, sign-off 21:57 to 22:53
================================  ======================================================================
setup slack                       +41.7 ps at SS (``scan_out[34]``), +153.3 ps TT, +170.1 ps FF
hold slack, functional mode       +7.6 ps SS, +9.2 ps TT, +5.2 ps FF (scan links' ``SI`` pins)
hold slack, shift mode            +7.6 ps SS, +9.2 ps TT, +5.2 ps FF
recovery                          +830.9 ps at SS (``rst_n``)
clock slew at TT                  49.4 ps (limit 60), 0 of 6,450 pins over
port skew, clk_f and clk_q (SS)   11.4 ps (limit 44.4) and 42.5 ps (limit 177.8); scan_clk 104.2 ps (limit 500)
mean clock arrival (SS)           clk_f 420.0 ps, clk_q 514.7 ps
signal slew at SS                 2 pins over 0.32 ns: ``_26272_/B`` 0.3363 ns, ``_26271_/Y`` 0.3289 ns
                                  (TT and FF pass, worst 0.2807 ns)
power at the workload (TT)        108.5 mW, 104.1 mW of it the partitions and SRAMs
static IR drop                    VSS 1.456% (10.2 mV, limit 2%); VDD not judged (not in one piece)
drc                               0 violations (157,492 stock markers)
lvs                               pass: 0 shorts, 0 of 33,879 nets open
router violations                 1 (the marker above)
cells, utilization                17,510 cells (42,000 at most), 72.9% of the core with the macros
die                               502.848 x 264.400 um, 132,953 um2 (goal at most 135,100)
================================  ======================================================================

Every hold miss that the closure was about is gone at sign-off: -49.0 ps on 194 endpoints at FF in the run of
3aa9d25, +5.2 ps now. So are the clock slew (242.6 ps at TT on 40 pins in that run) and the port skew of
``q_phase_east`` (73.3 ps against 44.4 ps; the worst clk_f port register is now 11.4 ps from the mean).

Two faults of the markers stage showed here. It removed the stack's vias and left pdngen's M3 pad of the stack
(``DRCFILL``), which floated: the grid check failed on it (``PSM-0069``), and the pad is the very shape of the
marker, so the short stayed. d675ffc removes the stack's M3 and M4 pads with its vias. The signal slew miss is
an AO21x1 driving a NAND2 81 um along the band, which the global route's repair read under the limit;
96200b1 gives such a driver its SLVT twin in the same stage, with no wire changed. On the same ECO database
the stage then removed 4 shapes, left no marker, and read 2 pins over the slew limit before and none after
(``_26271_`` to ``AO21x1_ASAP7_75t_SL``); the flow's final report lists no pin over the limit.

Project checks of that build (``make checks``, from 22:53, on the sign-off outputs above):

* flat timing at SS: setup -99.5 ps, hold +7.6 ps. Every setup miss is a ``scan_in`` port into a partition
  chain's first ``SI`` pin in functional mode: ``scripts/flat_design.tcl`` dropped every multicycle of the top's
  SDC, the scan_in ports' too, where it meant to drop those on the partition pins (fixed in e0c0f9c). Flat
  timing at FF: setup +109.0 ps, hold +5.2 ps (pass).
* crossing report: FAIL with the flat SS figure above; top-versus-flat on the partition pins (review finding
  R1): pass, 3,904 pin checks, largest difference 17.5 ps (SS hold, ``u_channel_4/out_data[54]``).
* ``make check-flat-timing`` again with e0c0f9c on the same outputs (23:14 to 23:39, its own folder): flat
  timing SS setup +36.8 ps, hold +7.6 ps; FF setup +170.1 ps, hold +5.2 ps; crossing report PASS, 76 pairs;
  R1 pass, 17.5 ps. ``runs/crossing_report.rst`` is that run's report.
* clock tree: the partition passes at SS and FF; the top and flat pass every skew and insertion figure (flat
  SS: clk_f 97.4 ps, clk_h 33.0 ps, clk_q 88.9 ps of skew, insertion 501.4, 519.1 and 571.8 ps) except the
  skew at crossing registers at SS, 115.1 ps against 100 (clk_f ``u_clocking.channel_hold_f[5]`` to clk_q
  ``partition_reset[5]``), top and flat; 67.7 ps at FF at the top.
* The scan shift, four-state, layout and feed-point checks of this build were not run: the run's make was
  stopped after the clock tree check, so that the hand-off views could be built before this record was
  landed. The four-state check passed at both levels on this rebuild's RTL and synthesized netlists earlier
  (section 5).

A sign-off of the mended markers stage (d675ffc and 96200b1 on the same ECO database: 4 grid shapes removed,
``_26271_`` swapped to SLVT, final stage and GDS again) with the pending rows of cdb8763, run with ``--record``
into a copy of the build folder from 23:07:

.. code-block:: text

   PASS  lock, size, design, bench, structure, coverage, placement, gatesim, equiv, grid, rtl, crossings,
         macros, mutants, electrical, parasitics, corners, slack, power, exceptions, constrained, clocks, sdc,
         ir, lvs, routing, drc, levels, goals
   N/A   record (15 figures written to runs/signoff.csv, not compared), frozen, antenna, rebuilt, faults
   SIGNOFF PASS alabaster_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It ended at 00:17. Its figures equal those of the table above except: no pin over the slew limit (worst
``_21907_/A1`` 0.2985 ns at SS), IR drop 1.336% (9.35 mV) on VDD and 1.456% on VSS, 0 router violations, and
``runs/signoff.csv`` now holds the top's row. The partition's run that its levels check read is the PASS of
21:19 in the same build. Both levels therefore say SIGNOFF PASS on this build; it is not a clean-checkout
``make signoff``, and release 1.0 is not declared.

7. Crossing ECO on a copy of the signed-off build (2026-12-22)
==============================================================

Project checks of the signed-off build. ``make -k -j1 checks CHECK_THREADS=3`` ran at e4079eb in a clone whose
build folder is the one of the mended sign-off above (01:05 to 02:26 UTC): flat timing, the crossing report and
R1 repeat the figures above (SS setup +36.8 ps, hold +7.6 ps; FF +170.1 ps and +5.2 ps; 76 pairs; 17.5 ps).
Scan shift passes at both levels (partition 4 chains, 5,718 flops; top 36 chains, 52,191 flops), four-state at
both levels on RTL and on the final netlists, the layout check at both levels (partition utilization 59.1%,
SLVT share 0.5% and 0.1%) and the feed-point check (300 VDD and 275 VSS points). The clock tree check fails
only on the skew at crossing registers at SS, 115.1 ps top and flat, as before.

Crossing ECO. dcafd96 aligns the crossing registers in the routed ECO (``top_closure.rst``, section 11). Its
build folder is a copy of the signed-off one, in a clone of dcafd96 (``make gds-alabaster_dfe``, from 01:17:38
UTC, the same empty HOME and environment). make redid the partition's ECO, since ``flow/lib/eco.tcl`` changed,
and its database came out byte for byte the same (checked before in a scratch copy), so no partition stage after
it ran. At the top it redid the ECO stage (01:19 to 03:05: 13 crossing cells, 19 hold cells, detailed route
1 h 39 min 41 s on 12 threads, 3 markers left against the VDD via stack), the markers stage (12 grid vias and
pads removed, 0 markers left; 2 pins over the slew limit at SS, 1 driver swapped to SLVT, none over after), the
final stage and the GDS (03:09:24).

Sign-off. ``signoff run -j 12`` in the clone of dcafd96, from 03:09:29 to 04:06:

.. code-block:: text

   FAIL  levels (dfe_channel: no run of its own has judged this GDS), record (power_mw 25.913, recorded as
         108.46)
   SIGNOFF FAIL alabaster_dfe (not signed off): 28 passed; failed: levels, record

Every other check passed, the crossings, slack, clocks, electrical, ir, routing, drc and lvs among them. make had
written the partition's GDS again during ``make gds-alabaster_dfe`` (03:08:49), from its unchanged DEF, since the
copied file was older than the DEF: the layout was the same, the bytes were not (the GDS carries its date), so no
partition run had judged that file, and the partitions' power was left out of the top's (25.9 mW, of which the
SRAMs 21.5 mW). The GDS that the partition's sign-off of 21:19 on 2026-12-21 judged was put back, the top's GDS
was written again from it (04:07:24), and the sign-off ran again from 04:07:29 to 04:49:06:

.. code-block:: text

   PASS  lock, size, structure, bench, design, crossings, coverage, placement, equiv, gatesim, grid, parasitics,
         electrical, slack, corners, power, mutants, rtl, macros, exceptions, constrained, clocks, sdc, lvs, ir,
         routing, drc, levels, goals, record
   SIGNOFF PASS alabaster_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================  ======================================================================
Figure                            Top, sign-off 04:07 to 04:49 on 2026-12-22
================================  ======================================================================
setup slack                       +43.6 ps at SS (``scan_out[34]``), +154.9 ps TT, +170.2 ps FF
hold slack, both modes            +7.8 ps SS, +9.2 ps TT, +5.2 ps FF (a scan link's ``SI`` pin)
recovery                          +830.9 ps at SS (``rst_n``)
clock slew at TT                  49.4 ps (limit 60), 0 of 6,450 pins over
port skew at SS                   clk_f 13.2 ps (limit 44.4), clk_q 42.6 ps (limit 177.8), scan_clk 104.3 ps
                                  (limit 500)
mean clock arrival (SS)           clk_f 421.8 ps, clk_q 514.7 ps
signal slew at SS                 0 pins over 0.32 ns, worst ``_21907_/A1`` 0.2986 ns
power at the workload (TT)        108.6 mW, 104.1 mW of it the partitions and SRAMs
static IR drop                    VDD 1.408% (9.86 mV), VSS 1.470% (10.3 mV), limit 2%
drc                               0 violations (157,512 stock markers)
lvs                               pass: 0 of 33,893 nets open
router violations                 0
record                            every figure within 2% of the top's row in ``runs/signoff.csv``
                                  (power 108.56 against 108.46 mW, setup 43.6 against 41.7 ps)
cells, utilization                17,510 logic cells, 32,701 placed; 72.9% of the core with the macros
die                               502.848 x 264.400 um, 132,953 um2 (goal at most 135,100)
================================  ======================================================================

Project checks. ``make -k -j1 checks CHECK_THREADS=8`` ran at 2caab43 in a clone on the same build folder, on the
outputs of the sign-off of 04:07, from 04:53:18 to 06:04:39, and exited 0: flat timing at SS setup +36.8 ps and
hold +7.8 ps, at FF +170.2 ps and +5.2 ps; the crossing report (76 pairs, ``runs/crossing_report.rst`` is this
run's); R1 (3,904 pin checks, largest difference 17.5 ps); the clock tree at both levels and flat at SS and FF,
the skew at crossing registers 81.8 ps at SS and 51.3 ps at FF at the top (52.4 ps flat at FF); scan shift at
both levels; four-state on the RTL and the final netlists of both levels; layout; feed points. A first clock
tree check on the outputs of the sign-off of 03:09, whose netlist is the same file and whose extraction differs
only in its date line, read the same figures (03:42 to 04:05).

Release bars. ``signoff run -j 6 --release`` on the same build, into a folder of its own
(``build/signoff/alabaster_dfe_release``), from 05:09:54 to 06:12:55: SIGNOFF PASS alabaster_dfe, 30 passed, with
the release bars (``"release": true`` in its report, no check left out).

Hand-off views. ``make handoff HANDOFF_THREADS=4`` ran at 2caab43 in a clone on the same build folder, from
04:07:33 to 05:08:07, beside the sign-off of 04:07; it compared the SPEF with the first sign-off run's extraction
(``HANDOFF_SIGNOFF.alabaster_dfe``), which differs from the second's only in its date line. Every view was
written and passed its own step, every port met its budget flat in both modes, and the read-back passed at both
levels: model against flat timing without the reconvergence credit within 10.3, 7.3 and 5.3 ps (partition) and
20.1, 14.3 and 10.9 ps (block) at SS, TT and FF, tolerance 25 ps (``doc/integration.rst``, section 7). ``make
test-handoff`` then rejected each of its four spoilt inputs.

8. Clean-checkout run of cd5a831 (2026-12-22)
=============================================

The machine had been replaced again before this run, so its build folder began empty. ``make -j2 signoff``
ran on a clean clone of cd5a831 (the main branch's head), next to the folder that holds the specification's
lock, in an empty build folder and an empty HOME, with only ``PATH``, ``HOME``, ``PYTHON_EXE``,
``FLOW_HOME`` and ``PDK_ROOT`` set, at nice 5, from 17:11:25 UTC. The threads are the Makefile's (14 for
the partition's flow, 3 for its sign-off, 12 for the top's flow). Nothing that the run reads was changed on
the main branch while it ran.

**It failed: the top's routed ECO stopped in its detailed route with** ``DRT-1231``, so the top has no
final database, sign-off, checks or hand-off views from this run, and release 1.0 is not declared. The make
ended at 21:08:36 with ``signoff dfe_channel: PASS``, ``signoff alabaster_dfe: no report``, ``project
checks: FAIL`` and ``hand-off views: FAIL``.

.. Generated by scripts/run_times.py from the run's build folder and make log at 21:14 UTC (exit 1: seven
   stages or lines of the top were not found, since the run stopped in its routed ECO).

===========================================  ===============  ================  =========  ==========
Stage                                        Partition start  Partition length  Top start  Top length
===========================================  ===============  ================  =========  ==========
synthesis                                    17:11:28         0:02:04           17:11:28   0:00:24
link                                         17:13:34         0:00:09           18:09:41   0:00:09
floorplan                                    17:13:43         0:00:09           18:09:51   0:00:10
power grid                                   17:13:53         0:00:01           18:10:01   0:00:02
placement and scan stitching                 17:13:54         0:06:21           18:10:04   0:05:00
clock tree and repair                        17:20:17         0:08:32           18:15:06   0:10:46
global route and its repair                  17:28:50         0:05:34           18:25:52   0:06:21
hold and clock-pin slew on the global route  17:34:26         0:00:00           18:32:14   0:02:15
detailed route                               17:34:26         0:29:58           18:34:31   1:28:00
routed ECO                                   18:04:28         0:01:23           20:02:38   not found
grid vias at the last route's markers        none             none              not found  not found
final netlist, DEF, SPEF and reports         18:05:52         0:00:36           not found  not found
GDS                                          18:05:58         0:01:44           not found  not found
views (LEF, Liberty at SS, TT and FF)        18:07:30         0:02:09
sign-off                                     18:07:43         0:27:15
sign-off                                                                        not found  not found
project checks                                                                  20:30:57   not found
hand-off views                                                                  not found  not found
===========================================  ===============  ================  =========  ==========

The project checks began at 20:30:57 and the hand-off views ran from 21:08:30 to 21:08:36; the table's
"not found" for their ends is the script reading a run that failed. The partition's detailed route took
29 min 58 s here against 12 min 53 s in the run of 5d1f3b3 that morning, on the machine before this one: CI ran beside it at nice 19
from 17:35 to 18:09, with probes of two threads.

8.1 Partition
-------------

Its sign-off (3 threads, 18:07:43 to 18:34:58) says ``SIGNOFF PASS dfe_channel: 28 passed; not
applicable: frozen, macros, antenna, rebuilt, levels, faults``; the lock check ran and passed. The figures
equal those of the earlier rebuilds to the last digit (``synth_cells=41371``, ``cell_area_um2=6050.9``,
``power_mw=10.331``, ``setup_slack_ns=0.036836``, ``hold_slack_ns=0.008527``). The mutants check caught 30
of 30 and 19 of 20, with survivor 94 at ``rtl/channel/dfe_output.v:140`` (``runs/mutants.rst``, section 4).

``signoff run -j 3 --release signoff/dfe_channel.toml`` on the same build, in its own folder (18:43:35 to
19:17:40): **SIGNOFF PASS dfe_channel: 28 passed**, with ``"release": true`` in its report and the same
figures.

8.2 Top
-------

=====================================  ===========================================================================
Stage                                  Result (flow's own reports)
=====================================  ===========================================================================
placement and scan stitching           19,940 cells, as in 3bbc7d9
clock tree and repair                  clk_f +177.2 ps, clk_q +78.9 ps, as in 3bbc7d9
global route and its repair            72.7% utilization; ``DPL-0036`` on one repeater (``wire13075``, where
                                       3bbc7d9 had ``wire13069``), placed by the retry with an 80 um window
hold and clock-pin slew on the global  clock nets over 60 ps at SS: 17 (worst 207.6 ps), then 8 (194.0 ps), 2
route                                  and 1 (63.4 ps) after three rounds; 3,534 delay cells on 3,447 nets, none short of its
                                       target; clk_f +17.2 ps, clk_q +7.0 ps
detailed route                         12,685 violations after pass 0, then 2,203, 1,828, 83, 14, 13, 13 and 0
                                       after the eighth pass; 1 h 25 min 19 s in the router (passes 0 and 1:
                                       20 and 26 min)
routed ECO                             crossings: 3 cells on 3 of 17 clk_f registers (worst pair 96.9 ps before,
                                       84.4 ps after, at SS); hold: 31 delay cells on 31 nets, none short;
                                       its detailed route stopped in pass 0 (90% done, 464 violations) with
                                       ``[ERROR DRT-1231] Pin u_arbiter.channel\[5\].u_fifo.entry\[1\]\[60\]$_DFF_P_/SE
                                       does not have access point``
=====================================  ===========================================================================

From the hold stage on, these figures differ from the top's run of 5d1f3b3 that morning, on the machine
before this one (13 clock nets over 60 ps, worst 123.8 ps; 3,768 delay cells), with the same flow files (cd5a831 adds
only records and a probe to 5d1f3b3) and the same thread counts. The global route stage's report gives the
same figures, but its repair named the repeater differently, so the runs had already parted by then; section
10 finds where a run on one machine parts. The detailed route here took 8 passes to 0 violations, where
3bbc7d9's took 24 passes and 3 h 15 min.

Cause of the stop, as far as it was read:

* The router raises ``DRT-1231`` where it sets up a net's pin inside one worker's route box and none of the
  pin's access points lies in that box (``FlexDRWorker`` net initialisation in OpenROAD's detailed router).
  Pin access itself had found access points for every pin (``#stdCellPinNoAp = 0``), so the pin has access;
  the worker it was set up in does not contain it.
* The pin is the SE pin of a scan flop (``SDFHx1_ASAP7_75t_L``, at (287.064, 108.270) um, MX), on
  ``net4904`` of the scan-enable tree. Its M2 shape runs from x = 287.275 to 288.293 um, its vias at
  x = 287.289 and 288.279 um. In the router's default schedule, pass 0's workers are 7 gcells of 0.57 um,
  3.99 um wide, with edges at multiples of 3.99 um from the die's origin (the gcell grid starts at 0): one edge is at x = 287.28 um, so the pin's M2 shape
  reaches 5 nm into the worker west of it, where it has no access point. That is consistent with the error;
  which of that worker's nets pulled ``net4904`` in was not read.
* The ECO did not move the flop or any other instance, and the nearest of its 34 new cells lies 5.9 um from
  the flop (x plus y between their origins), too far to block its pins; ``net4904`` is not one of the nets whose wires it destroyed. The detailed route of the same database
  before the ECO routed this pin with no error.
* The stop repeats with the same inputs (section 8.3).

The project checks that do not need the routed top passed: scan shift, four-state (RTL and netlists of both
levels) and layout at the partition, feed points. The checks of the top failed on its missing files, and
the hand-off views failed at the first view (no GDS).

Release 1.0 needs the ECO's route to pass this pin; the next clean-checkout run is of the commit that
makes the fix below.

8.3 Repeat and fix
------------------

On a copy of the run's build folder, the ECO's repair session was run again with the same inputs (21:14 to
21:33, 12 threads): it stopped at the same pin with the same message in pass 0, so the stop is deterministic.

The fix is in the ECO stage (``flow/lib/eco.tcl`` and its Makefile recipe). When the ECO's route stops with
``DRT-1231``, the session lists the pin's instance in ``eco_shift.txt`` and exits with status 3; the recipe
runs the session again (up to four times), and the new session moves each listed instance by one placement
site, west where the sites are free, else east, else two sites, after the ECO's cells are legalized, and
routes the nets on its pins anew. ``check_placement`` then judges the move. An instance listed twice, or a
fifth stop, stops the stage.

Trial of the move on the copy, 12 threads, with ``eco_shift.txt`` written by hand (from 21:38): ``ECO shift:
u_arbiter.channel\[5\].u_fifo.entry\[1\]\[60\]$_DFF_P_ moved by -0.054 um``, 39 nets' wires destroyed
for routing again (the ECO's 34 and the flop's five), and pass 0 of the route completed past the point of the
stop with no error. The route then went on to 0 violations after five passes (582, 421, 416, 5 and 0), in
55 min 25 s on 12 threads, with no antenna violation, and the session wrote ``eco.odb`` (21:38 to 22:39). The
markers, final and GDS stages and the sign-off were not run on it.

The listing path was run on its own (22:09), in an OpenROAD session with ``eco_detailed_route`` taken from
``flow/lib/eco.tcl`` and ``detailed_route`` replaced by a stub that raises ``DRT-1231`` with the failed run's
message: the first session wrote the flop's name to ``eco_shift.txt`` and exited with status 3, and the
second, with the name already listed, stopped with ``ECO shift: ... has no access point after its instance was
moved`` (status 1). It has not yet run against the router itself, nor through the Makefile's loop.

9. Clean-checkout run of 2ceab05 (not finished)
===============================================

A clean checkout of 2ceab05 (the ECO's fix, af9ed72, with records after it) started ``make -j2 signoff`` at
22:46:44 UTC on 2026-12-22, in the same environment as section 8. The work period ended about 20 minutes in,
during synthesis, and ended the run. Its clone did not survive, so it was not resumed; nothing of it is used.

10. Clean-checkout run of e208740
=================================

``make -j2 signoff`` on a clean clone of e208740 (main's head, 2ceab05 with two records changed) in an empty
build folder, from 23:18:40 UTC on 2026-12-22. The clone and its build folder both lie under ``/var/cache``, so
that a later work period can resume the same make in the same folder; the clone's parent folder holds a link
to the specification's lock folder, so sign-off's lock check applies (``signoff lock`` there: LOCK PASS). The
environment is ``env -i`` with ``PATH``, ``HOME`` (an empty folder), ``PYTHON_EXE``, ``FLOW_HOME`` and
``PDK_ROOT``, at ``nice 5``; the threads are the Makefile's (partition flow 14, its sign-off 3, top flow 12,
top sign-off 12, project checks 3, hand-off views 12). The machine is the one that ran section 8 (up since
17:07 UTC).

10.1 Partition
--------------

The partition's flow ran from 23:18:40 to 00:19:07 (detailed route 23:44 to 00:15, 31 min on 14 threads), and
its sign-off from 00:19:07 to 00:49:36 on 3 threads: **SIGNOFF PASS dfe_channel: 28 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults**, lock checked. Its figures equal those of section 8 to the
last digit (``synth_cells=41371``, ``cell_area_um2=6050.9``, ``power_mw=10.331``,
``setup_slack_ns=0.036836``, ``hold_slack_ns=0.008527``, ``timed_endpoints=23042``). Mutants: 30 of 30 and 19
of 20, survivor 94 at ``rtl/channel/dfe_output.v:140`` (``runs/mutants.rst``, section 4).

``signoff run -j 3 --release signoff/dfe_channel.toml`` on the same build, in its own folder, started by a
watcher when the make log showed the partition's verdict (00:49:31 to 01:21:01, beside the top's flow):
**SIGNOFF PASS dfe_channel: 28 passed**, ``"release": true`` in its report, the same figures.

10.2 Repeatability
------------------

Every stage's files were compared byte for byte (``cmp``) with those of the run of section 8, whose build
folder is still on this machine. The flow files through the detailed route are the same in both runs (af9ed72
changes only the routed ECO), and so are the thread counts and the machine.

* Partition: every stage's database through the clock tree is the same file. From the global route on the
  databases differ (1,745 bytes of 42.7 MB in ``route.odb``, same size), but the stage logs differ only in run
  times, and the route guides, the reports, the final DEF, the final netlist and the final SPEF (but for its
  date line) are the same, as are the sign-off figures. What the databases differ in was not read; the layout
  and the netlist are the same.
* Top: synthesis, floorplan and power grid give the same files. The placement stage parts: its legalized
  placement is the same (every instance at the same place), but ``optimize_mirroring`` mirrored 7,821
  instances here and 7,820 in section 8 (HPWL after 338,404.1 against 338,404.0 um). Listing both databases
  (``scripts/mirror_probe.tcl``) finds three instances of 19,940 with another orientation, side by side at
  x = 185.4 to 186.3 um, y = 147.2 to 151.5 um: ``_28735_`` (MY here, R0 there) and two queue-entry flops of
  ``u_scheduler.channel[1]``. From there on every stage differs. The clock tree stage's report is the same;
  after its repair the top has one buffer more here; the global route stage 6 cells fewer (28,890), and its
  legalization retry named ``wire13069`` here against ``wire13075``.
* The hold stage here gives the figures of the rebuild of 3bbc7d9 (section 4) and of the run of 5d1f3b3, both on
  earlier machines: 13 clock nets over 60 ps at SS, worst 123.8 ps, then 6, 2 and 1 (63.4 ps); 3,768 delay cells
  on 3,629 nets; clk_f +12.4 ps, clk_q -6.9 ps; the same retry on ``wire13069``. So three runs on three machines
  agree, and the run of section 8 is the one that parted, at the placement stage's mirroring, on the same machine
  and inputs as this run.
* The placement stage was run again four times on this run's ``pdn.odb`` (e208740, 12 threads, two at a time
  in scratch folders, 04:24 to 04:40): ``optimize_mirroring`` mirrored 7,820, 7,820, 7,821 and 7,820 instances,
  and each ``place.odb`` is byte for byte either section 8's (three) or this run's (one). So the stage has (at
  least) two outcomes on the same inputs, machine and thread count.
* Why: OpenROAD's ``optimize_mirroring`` (``OptMirror.cpp`` in its source) visits the nets in an order built
  from a hash table keyed by the nets' addresses, sorted by their boxes' half-perimeter with an unstable sort,
  and decides each instance greedily on boxes that the earlier decisions changed, so ties can fall differently
  when the process lays out its objects differently. That is a reading of the source, not a proof: run again on
  a saved database in a process of its own (1 thread), ``optimize_mirroring`` gave the same orientations in 20
  of 20 runs, with address randomization on or off (``setarch -R``, 3 runs) and with the heap moved by 0 to 3 MB
  before the database was read (``scripts/mirror_probe.tcl``). The stage's own process, which places with 12
  threads before it mirrors, is where the outcome varies.

So the flow does not repeat exactly at the pinned thread counts. The top's placement stage has two outcomes,
which differ in the orientation of 3 of its 19,940 instances, and the layouts part from there: section 8's run
took one, this run the other, and this run agrees with two earlier ones (3bbc7d9 and 5d1f3b3, on other
machines) in every figure recorded through the hold stage, though not in the detailed route's early passes
(section 10.3). The partition repeats to its layout, netlist and parasitics. Making the top repeat would mean
a change to the flow (for instance no mirroring, or mirroring in a session of its own), which changes the
layout and needs a new release run; it is listed in section 11 and not made here.

10.3 Top through the detailed route, and the stop
-------------------------------------------------

The top's stages ran from 00:21:20 (link, once the partition's views were written) through the hold stage
(00:46:24 to 00:48:50), and the detailed route from 00:48:50 to 03:54:41 (3 h 05 min 51 s for the stage, 3 h 02 min
45 s in the router, 12 threads). Violations after each of its 25 passes: 12,333, 4,066, 3,665, 1,514, 1,252,
1,060, 884, 827, 690, 313, 242, 155, 105, 86, 75, 68, 41, 41, 12, 12, 12, 5, 5, 5 and 5. The route of 3bbc7d9
(section 4), whose hold stage gave the same figures as this one, read 16,370 after its first pass, and the two
lists are the same from the 6th count to the 9th and from the 13th on but for one more 5 here; so the two routes
are not the same either, though they end alike. The five markers left lie where 3bbc7d9's lay, within 2.1 by
1.6 um at (228.3 to 230.4, 123.9 to 125.5) um: three shorts on M3 (two of them between signal wires and the VDD
via stack at x = 228.33 um, one of them ``_06899_``), a spacing marker on M3 against VDD and a cut-spacing marker
on V3. No antenna violation.

The work period's sixth hour would have fallen in the routed ECO, which takes about 1 h 45 min and leaves nothing
on disk until its database is written. The make was therefore stopped at 03:54:50, as soon as ``detail.odb`` was
written and the ECO had begun its extraction (both make processes and the ECO's OpenROAD session ended; no
process of the run was left). ``detail.odb`` and every earlier stage stand in the build folder; the ECO stage
has its ``eco.inputs`` stamp and no database, so make runs it again from its start.

Resuming: in the same clone (``/var/cache/alabaster/release/rT``, e208740) and build folder, with the link
``/var/cache/alabaster/release/shared`` to the specification's lock folder in place, the same ``env -i`` with
the five variables, HOME ``/var/cache/alabaster/release/home_t`` and ``nice 5``: ``make -j2 signoff`` with the
log appended to the run's log. make redoes a stage only where its inputs' content changed, so it should start at
the routed ECO; the partition's sign-off, which is not a file target, runs again beside it. Which stages it
redid is to be read from the log and stated.

10.4 IR drop at the removed via stacks: the read-out
----------------------------------------------------

If the markers stage of this run removes grid vias, the drop at that spot is read from the top sign-off's node
voltages (``ir/VDD.voltage.csv``) by ``scripts/ir_spot.py``: worst and mean drop of the terminals within a radius
of a point, beside the same for the whole net. On the partition's sign-off of this run it gives 0.851 mV (0.122%)
as the net's worst VDD drop, as the sign-off's IR check does. It stops with exit 1 on an unparsed line (a
copy of that file with a bad X field), on a window with no terminal and on a missing file; each was run once.

11. Still open
==============

* Release 1.0: the run of section 10, stopped after its top's detailed route, is to be resumed at the routed
  ECO (section 10.3) and has to pass the top's sign-off, the project checks and the hand-off read-back, with
  ``signoff run --release`` at the top on its build. Whether its ECO meets ``DRT-1231`` again is not known yet;
  until one does, the retry loop has not run against the router.
* The top's placement stage does not repeat exactly (section 10.2): two outcomes on the same inputs.
* The routed ECO's detailed route visits the whole die in its first passes. In the build of section 7 it spent
  passes 6 to 24 (about 35 min) on three markers against one grid via stack that the markers stage then removed
  (``top_closure.rst``, section 11); in the trial of section 8.3 it had no such tail (five passes).
