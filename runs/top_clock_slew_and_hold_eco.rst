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
