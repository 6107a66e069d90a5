===========================
Placement of both levels
===========================

1. Partition
============

The outline comes from the cell area after the scan swap divided by 0.58, at the planned aspect of 1.25, on the
row and track grid: core 113.616 x 90.720 um, die 115.776 x 92.880 um (10,753 um2). The first run (04:46)
placed with clk_f at +33.9 ps, but its flow check failed:

.. code-block:: text

   check_setup: 4 input ports without an input delay: scan_in[0] scan_in[1] scan_in[2] scan_in[3]

The scan inputs got clk_f budgets in the functional SDC, and the check then passed. The run from a clean clone
at 0c456bb (``.ci/run``) gave:

.. code-block:: text

   cells                40626      scan_flops   5718     clock_gates  13
   utilization_pct      57.1       slvt_pct     0.0
   wns_clk_f_ps         23.3       tns_clk_f_ps 0.0
   wns_clk_h_ps         721.8      wns_clk_q_ps 657.1

The worst clk_f paths all end in the first product stage of the mixer (``u_front.u_mixer.product_*``), from
``u_front.sample`` through a buffer of fanout 35 and 24 cell levels. They are the first to watch after the clock
tree. A one-off global route (not part of the flow) found no overflow and 15.8% of the routing resources used.

2. Top
======

The die is 502.848 x 264.4 um (1.90:1): four partitions and three channels of 10.368 um across, two rows and a
70 um band high. The first tries failed on three causes, each fixed in the floorplan script:

==========================================  ================================================
Failure                                     Fix
==========================================  ================================================
SRAM names with escaped brackets            the query takes the escaped form
taps and end caps inside the keep-out       rows that cross the keep-out start at its east side
rails cut short beside the obstruction      rows within 1.08 um of the keep-out are cut too
==========================================  ================================================

The placed top (05:16) has 19,487 cells besides the macros, clk_f at +171.9 ps and clk_q at +675.8 ps with no
negative slack. The placer pulls the arbiter's FIFOs towards the centre of the band, where the eight partitions'
``out_`` pins meet, rather than to the east end beside ``dm_``. The ``dm_`` paths still meet their budget.

.. image:: alabaster_dfe_placed.png

3. Partition timing view
========================

The first ``write_timing_model`` of the placed partition gave no arcs on the ``ctl_``, ``tc_`` and ``out_``
pins, because clk_q is a generated clock on an inner pin, which the model writer drops. The model sessions now
delete the generated clocks, so every port is timed against the clk_f pin, as the top's multicycles assume.

4. Not checked
==============

The clock tree, routing, hold and IR drop were not run here; the slack is with ideal clocks.
