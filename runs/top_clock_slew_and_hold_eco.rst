==========================================================
Top clock slew repair and routed hold ECO, stage by stage
==========================================================

Both changes answer misses of the top's sign-off in the clean-checkout run of acd65dc (``release_trunk.rst``):
clock slew at TT on 45 of 6,450 clock pins (114.5 ps against 60) and hold on 867 endpoints at FF in functional
mode (-20.2 ps) and on 92 at SS in shift mode (-40.7 ps). Neither has been through a full rebuild yet. Each was
judged at the stage that it changes, on the databases named below. Times are UTC on 2026-12-20 and 2026-12-21.

1. Clock slew at the sinks
==========================

Cause
-----

A probe read the top's tree of acd65dc (``cts.odb``) at TT alone, on placement estimates, and found 44 clock pins
over 60 ps, where sign-off found 45 on the routed top. The estimates read 20 to 35% over the routed figures on the
same pins (150.5 against 114.5 ps at ``q_phase_east``, 104.4 against 86.6 ps at ``u_arbiter.capture_data[481]``),
and every pin over 60 ps at TT was over 79 ps at SS. The pins sit on ten nets of three kinds:

* register leaves of clk_q with 21 to 23 registers behind a BUFx8 (``clkbuf_leaf_7``, ``_46``, ``_61``, ``_1``
  and ``_40`` of ``clk_q_regs``), which the tree builder sized for their load but whose registers spread
  over the arbiter's capture bank;
* leaves of the arbiter's beat clock and of ``clk_f_regs`` behind a BUFx12f, whose registers (``dm_chan``,
  ``dm_sob``, the reset registers of the spine) lie along the die's edge;
* the long wire from a ``max_length`` buffer to the ``q_phase`` registers by the east and north ports.

Fix
---

``flow/lib/cts.tcl`` now repairs the sinks' slew after the tree is built and before the top's alignment, when
``clock_slew_target`` is set (68 ps at SS for the top, in ``flow/alabaster_dfe/closure.tcl``). Each net with a
clock pin over the target gets the next larger buffer of ``clock_slew_buffers`` as its driver. Where the driver
is already a BUFx16f, or is not a buffer of that list, the loads are split in two along the net's longer side,
and the far half goes to a copy of the driver placed halfway to them and fed from the driver's own input, so
that no stage is added. A lone load, or the loads of a clock gate, get a buffer halfway to them instead.

Tries
-----

All three tries ran ``cts.tcl`` (finished at the times given) on the placed top of bd59e45 with the partition views of acd65dc (the placement
of the "shift repair, top" run), on 2 threads. Slew is at TT on placement estimates. Skew and spread are the
stage's own report at SS.

=====================================================  ============  ==============  =================
Try                                                    pins > 60 ps  clk_q skew      clk_f/clk_q spread
=====================================================  ============  ==============  =================
no repair (the tree of bd59e45)                        44            59.9 ps         107.0 ps
split with a buffer at each half's centre (22:55)      not probed    116.6 ps        144.6 ps
copy of the driver at the far half's centre (23:12)    2             94.1 ps         121.1 ps
copy of the driver halfway to the far half (23:27)     3             75.0 ps         111.0 ps
=====================================================  ============  ==============  =================

The first try put a new stage in front of every split half, which made those leaves up to 57 ps late. The
second kept the stages, but its lone far registers (``dm_sob``, ``dm_chan[1]``, ``dm_chan[2]``) got their
buffer at the register, behind a long wire, and came 24 to 49 ps after the rest of clk_q. Halfway placement,
the third, left them 12 to 31 ps late and the skew at 75.0 ps (limit 100). Its repair took six rounds: 15 resizes
of ten drivers, 18 copies of ten drivers, and buffers in front of three lone loads. The three pins that stay over
60 ps read 82.8, 67.5 and 60.1 ps on placement estimates. The third try is the committed step. It has not
been routed or signed off.

2. Routed hold ECO
==================

Cause
-----

The top repairs hold only on placement estimates, one corner a session (``repair.tcl``): with both corners in
one session, a divided clock takes the slow corner's latency up to its gate at the fast corner too, and a
repair after routing chases misses that no single corner has. After the detailed route, 867 endpoints missed
hold at FF in functional mode in sign-off, most of them the arbiter's FIFO entries behind ``capture_data``
(537) and scan-chain links (253 ``SI`` pins). A probe read the routed top of acd65dc with FF alone and the
flow's own extraction, and counted the same 867 endpoints under 0 ps. The same probe on the global route
(``route.odb``, global-route estimates) found 730 of them under 0 ps at FF, but none of the 59 that miss at
SS, where the global route read up to 47 ps better than the routed top.

Fix
---

``flow/lib/hold_eco.tcl``, run by ``eco.tcl`` when ``eco_hold_fix`` is set (the top only):

1. ``flow/lib/eco_slack.sh`` runs six sessions side by side, one mode (func, shift) and one corner (SS, TT,
   FF) each, on the routed database and the flow's extraction. Each writes every endpoint's setup and hold
   slack. The functional sessions then put each delay cell (HB1 to HB4, RVT) in front of six endpoints, in
   memory only, and write the least hold gain and the largest setup loss that they saw.
2. The repair session takes every endpoint under 5 ps of hold slack in any mode and corner, groups them by
   the net that feeds them, and gives each net the shortest chain of delay cells whose least gain covers the
   worst need at every corner and whose largest loss keeps 15 ps of setup slack at every corner in both
   modes. Each chain goes in front of the loads that need it, placed at their centre. Every other instance is
   locked while detailed placement legalizes the new cells. The changed nets lose their wires and are routed
   again by the incremental global route and the detailed router.
3. Every choice is written to ``eco_hold.txt``.

A session that fails, or that leaves no table or no summary line, fails the stage. That was seen once on a
block name with no design behind it: ``eco_slack.sh`` exited 1 with one message for each of the six sessions
and each missing delay table.

Run
---

The stage ran on the routed top of the clean-checkout run of acd65dc (its ``detail.odb`` and the flow's
extraction), from the working tree of this commit, and the top was then finished (``finish.tcl`` from the ECO,
GDS) and signed off with ``signoff run --only slack,electrical,clocks,routing`` on 4 threads.

* Slack sessions: 48 s for all six side by side. Hold misses under 0 ps: 867, 166 and 59 (func at FF, TT and
  SS), 883, 194 and 88 (shift at FF, TT and SS), against sign-off's 867, 166, 59, 886, 189 and 92.
* Delay cells (least gain / largest loss): HB1 10.5 / 12.6 ps at FF and 26.0 / 36.0 ps at SS, HB2 19.5 / 30.5
  and 45.2 / 58.3, HB3 29.2 / 37.6 and 61.2 / 75.2, HB4 41.0 / 46.6 and 86.5 / 99.5.
* Repair: 1,735 endpoints under the 5 ps target on 983 nets, 983 cells (752 HB1, 208 HB2, 22 HB3, one HB4),
  none short of the target. Detailed placement moved the new cells by 4.7 um at most.
* Routing: the detailed router passed over the whole top again, as in a first route. The first try kept the
  old nets' wires and was stopped early in its second pass, with 1,895 markers. The second try, with the
  wires of the 983 changed nets destroyed, took 2 h 30 min on 6 threads (00:17 to 02:47), five passes with
  1,923, 507, 472, 3 and 0 markers, and no antenna violation.

Sign-off's slack before (clean-checkout run of acd65dc) and after the ECO:

=====================  ===============================  ===============================
Check                  before                           after the ECO
=====================  ===============================  ===============================
setup, func, SS        +29.0 ps                         +29.7 ps
hold, func, SS         -11.3 ps, 59 endpoints           +7.1 ps
hold, func, TT         -14.0 ps, 166 endpoints          +6.7 ps
hold, func, FF         -20.2 ps, 867 endpoints          -0.7 ps, 3 endpoints
hold, shift, SS        -40.7 ps, 92 endpoints           -13.0 ps, 15 endpoints
hold, shift, TT        -26.0 ps, 189 endpoints          -9.3 ps, 7 endpoints
hold, shift, FF        -21.3 ps, 886 endpoints          -10.2 ps, 14 endpoints
=====================  ===============================  ===============================

Setup passes in both modes at every corner. The three functional misses are FIFO entries behind
``capture_data`` that the flow's extraction put 0.7 ps over the target. The shift-mode misses are all
``cfg_in_data`` into the decoder's ``assembly_header`` and ``assembly_data`` registers, which the ECO's shift
sessions read well clear: ``assembly_header[8]`` at +19.4 ps at SS, where sign-off reads -13.0 ps. The ECO
judges shift mode as the flow's shift repair does, with scan_en free so that OpenSTA clocks the registers behind
the clock gates, and sign-off holds scan_en at 1. That difference is not resolved yet. The flow's own final
report, with both corners loaded, read -5.5 ps of shift-mode setup on ``scan_in[33]`` to ``ctl_data[145]``
through the new HB2 cell, which sign-off does not see.

3. Still open
=============

* Both changes in a full rebuild and sign-off.
* The routed hold ECO costs a second full pass of the detailed router at the top (2 h 30 min on 6 threads
  here). A repair in the routing session itself, where the router keeps its state, is not written yet.
* The ECO's shift-mode judgement, which reads the decoder's ``cfg_in_data`` inputs up to 32 ps better than
  sign-off.
* Three clock pins over 60 ps at TT on placement estimates after the slew repair, and the clk_q skew at the
  tree, which rose from 59.9 to 75.0 ps.
