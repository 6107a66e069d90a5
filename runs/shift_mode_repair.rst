===========================
Shift-mode hold in the flow
===========================

1. Cause
========

Sign-off of the clean-checkout run of f652e56 failed shift-mode hold at FF at both levels: -2.4 ps on three
partition endpoints (``tc_data[6]`` to ``correction[6]``) and -68.4 ps on 299 top endpoints. Every failing endpoint
was a register behind a divider's clock gate. The shift SDC holds ``scan_en`` at 1, and OpenSTA then passes no edge
through an ICG whose SE is constant, so in the flow's shift-mode session those registers had no clock. Their inputs
were never repaired there, and the port reference that ``at_mean_arrival`` chose came from the clk_f registers
alone.

2. Fix
======

The shift SDC of each level now sets the case on ``scan_en`` only when the session has not set
``scan_enable_free``, which the flow's repair sessions do. Sign-off reads the same file without it. With the enable
free, scan_clk reaches every register in the flow, and the port reference moves to the register nearest the mean of
all of them, as in sign-off. The partition's worst shift-mode hold at FF after the functional repair (tree stage,
placement parasitics, ``tc_data[6]`` to ``correction[6]``) reads as below.

==============================================  ================
Session                                         Slack
==============================================  ================
enable freed after the SDC is read              -55.1 ps
enable free while the SDC is read               -17.2 ps
==============================================  ================

Three further changes followed from the first tries on the partition (``flow/lib/repair.tcl``).

* Shift-mode repair now runs after the functional repair, so that it only sees what is left.
* It runs one corner a session. With both corners in one session it flagged 6,382 endpoints, against 97 at FF and
  54 at SS with one corner each (enable freed after the SDC was read), the same trap as for the divided clocks in functional mode.
* Its margin is 10 ps, down from 25. The chains' direct QN-to-SI links sit at 15 to 25 ps at FF on placement
  parasitics (5,074 of them under 25 ps), none of them failed sign-off unrepaired, and a 25 ps margin put 6,059
  buffers on them.

The hold buffers that the shift-mode sessions inserted in the partition are listed below.

===============================================  =========  =========
Session                                          Endpoints  Buffers
===============================================  =========  =========
run of acd65dc, enable held at 1, 25 ps margin   929        999
both corners, enable free, 25 ps margin          6,382      6,244
FF alone, enable free, 25 ps margin              6,365      6,059
SS then FF, enable free, 10 ps margin            0 and 29   0 and 30
===============================================  =========  =========

3. Partition at global route
============================

The partition with all of bd59e45 (6 threads, from the same synthesized netlist) is compared below with the
clean-checkout run of acd65dc at the same stage. The worst shift-mode hold at FF after the tree stage is +10.0 ps.

=====================  ==============  ==============
Figure                 acd65dc         bd59e45
=====================  ==============  ==============
cells                  43,642          42,728
buffers                3,994           3,081
utilization            59.7%           59.1%
clk_f slack at SS      +10.4 ps        +13.0 ps
clk_q slack at SS      +25.5 ps        +23.8 ps
=====================  ==============  ==============

4. Partition routed and signed off
==================================

The same run went on to GDS and views on 6 threads, and sign-off of it (``-j 4``) passed every check but two. Slack
failed only on the pending row of the old miss, with no endpoint under it, and the row is now removed. The record
check failed on power, which fell from 10.615 to 10.331 mW with the 969 shift-mode buffers fewer. That record row
is written again from the next clean-checkout run.

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 426 s
           fail pending/hold/shift/FF: nothing fails under the pending row dfe_channel:slack:hold/shift/FF:
           remove the row
   FAIL  record       13 of 14 items passed, 0 s
           fail power_mw: 10.331, recorded as 10.615 (within 0.212)

Its worst hold at FF is +8.5 ps in both modes, its setup slack +36.8 ps at SS (+31.2 ps in the run of acd65dc),
and its utilization 59.1%.

5. Top at global route
======================

The top with bd59e45 ran to global route on 4 threads, on the partition views of the clean-checkout run of acd65dc.
Placement put 9 TIELO and 2 TIEHI cells in place of the two shared tie cells. The slew report at SS on the routed
estimates (``report_check_types -max_slew -violators``) lists no pin, where the run of acd65dc lists the four
buffers left on the scan_out ties (1,362.9 ps), the reset synchronizer's D (1,274.4 ps) and the divider gate's SE
(748.6 ps). Its other figures are compared below with the clean-checkout run of acd65dc at the same stage.

=====================================  ==============  ==============
Figure                                 acd65dc         bd59e45
=====================================  ==============  ==============
shift-mode hold buffers                333             30 and 43
functional hold buffers, SS and FF     1,950 / 5,381   2,022 / 5,479
cells                                  28,587          28,511
clk_f and clk_q setup slack at SS      +11.8 / +17.3   +11.6 / +19.8
=====================================  ==============  ==============

The detailed route of this top was stopped to leave the machine to the clean-checkout run, so its sign-off figures
are still to come.
