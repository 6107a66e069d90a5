==============================================
Full rebuild and sign-off with the clock trunk
==============================================

1. Run
======

``make -k -j2 signoff THREADS=8 CHECK_THREADS=8`` ran on a clean clone of acd65dc in an empty build folder and an
empty HOME, from 16:01 UTC. It is the first full rebuild with the top's placed clk_f trunk and the aligned tree of
7e5235a. The clone lay outside the folder that holds the specification's lock, so sign-off's lock check was not
applicable in this run. CI compares the lock on every landing.

==========================  =============  ==================================================================
Step                        Finished       Result
==========================  =============  ==================================================================
partition synthesis         16:05          41,371 cells (sign-off's count)
partition placement         16:13          clk_f +2.3 ps with ideal clocks, 57.0%
partition tree and repair   16:24          clk_f +9.4, clk_q +26.8 ps
partition global route      16:36          clk_f +10.4, clk_q +25.5 ps, no overflow
partition detailed route    17:35          0 router violations
partition final and GDS     17:39          clk_f +31.2, clk_h +217.7, clk_q +42.3 ps (flow's extraction)
partition views             17:41          LEF, and Liberty at SS, TT and FF, one session each
partition sign-off          17:57          SIGNOFF OPEN: slack open (shift-mode hold)
top placement               17:50          19,761 cells, clk_f +77.0, clk_q +79.9 ps with ideal clocks
top tree and repair         18:03          hold buffers: 333 shift, 1,950 at SS, 5,381 at FF
top global route            18:13          clk_f +11.8, clk_q +17.3 ps at SS, no overflow
top detailed route          20:42          0 violations after 7 passes (10,717, 1,701, 1,094, 49, 11, 11, 0)
top ECO                     20:44          setup +29.6, hold -108.0 ps (both corners loaded), no repair
top final and GDS           20:48          clk_f +29.6, clk_q +58.2 ps at SS (flow's extraction)
top sign-off                21:48          SIGNOFF FAIL: slack failed; gatesim, clocks, electrical, levels, record open
==========================  =============  ==================================================================

The partition's figures equal those of the run of f652e56 to the last digit, since none of its inputs changed, and
its sign-off passed the record check against ``runs/signoff.csv``.

2. Partition
============

The sign-off command passed 25 checks and left slack open, on the pending row of the shift-mode hold miss.

.. code-block:: text

   OPEN  slack        29 of 30 items passed, 196 s
           fail hold/shift/FF: -0.002449 ns (at least 0), tc_data[6] to correction[6]$_DFF_P_/D; 3 of 11450
           endpoints miss, by 0.004467 ns in all
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF OPEN dfe_channel (not signed off): 25 passed; open: slack

The fix of that miss (bd59e45, ``shift_mode_repair.rst``) came after this run started. A run of the partition with
it, from the same synthesized netlist on 6 threads, passed every check but the two below. The first is the pending
row of the miss, which is now removed, and the second is the record row, which holds this run's power.

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 426 s
           fail pending/hold/shift/FF: nothing fails under the pending row dfe_channel:slack:hold/shift/FF:
           remove the row
   FAIL  record       13 of 14 items passed, 0 s
           fail power_mw: 10.331, recorded as 10.615 (within 0.212)
   SIGNOFF FAIL dfe_channel (not signed off): 24 passed; failed: slack, record

The figures of both partitions are listed below.

========================================  ==========================  ==========================
Figure                                    acd65dc, clean checkout     bd59e45, 6 threads
========================================  ==========================  ==========================
setup slack, func, SS                     +31.2 ps                    +36.8 ps
hold slack, func, FF                      +7.6 ps                     +8.5 ps
hold slack, shift, FF                     -2.4 ps (3 endpoints)       +8.5 ps
clock skew, all clocks together           83.7 ps                     82.7 ps
clock slew at TT                          27.2 ps                     27.1 ps
utilization                               59.7%                       59.1%
cell area                                 6,117.5 um2                 6,050.9 um2
IR drop                                   0.122%                      0.122%
power at 5,120 ksym/s                     10.62 mW                    10.33 mW
router violations, drc                    0, pass (22,182 markers)    0, pass (22,218 markers)
coverage, lines and branches              99.6%, 96.1%                99.6%, 96.1%
mutants, all and control                  100%, 95%                   100%, 95%
========================================  ==========================  ==========================

3. Top
=======

The trunk held its shape through routing. The flow's extraction put the eight partitions' clk_f pins at 272.5 to
278.2 ps at SS (258.7 to 336.9 ps in the run of f652e56), and the top's clk_q and clk_f registers 69.4 and 46.5 ps
apart. Setup was met at both clocks in the flow (+29.6 ps clk_f, +58.2 ps clk_q at SS), where the run of f652e56
missed by 206.3 ps on the scan_out ports. The detailed route took seven passes, from 18:13 to 20:42, on 8 threads
beside the partition's sign-off and two experiments.

The top's sign-off results at the time of writing are listed below. Each failure is a row in ``signoff/pending``.

.. code-block:: text

   PASS  size, structure, design, bench, coverage, equiv, placement, crossings, grid, rtl, parasitics, corners,
         power, mutants, macros, exceptions, constrained, sdc, lvs
   OPEN  gatesim      19 of 20 items passed
           fail synth/test=sync: fails from seed1, seed3: BENCH FAIL edge 13: channel 6: beat outside a burst
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 33 pins over; worst _29586_/A 0.8835 ns (at most 0.32)
   FAIL  slack        36 of 44 items passed
           fail pending/output_setup/*: nothing fails under the pending row alabaster_dfe:slack:output_setup/*
           fail pending/output_hold/shift/*: nothing fails under the pending row alabaster_dfe:slack:output_hold/shift/*
           fail hold/func/FF: -0.020238 ns (at least 0), u_scheduler.channel[0].u_queue.entry_start[0][8]$_DFF_P_/QN
                to u_scheduler.channel[1].u_queue.write_pointer[0]$_SDFFE_PP0P_/SI; 867 of 14204 endpoints miss
           fail hold/shift/SS: -0.040681 ns (at least 0), cfg_in_data[15] to u_decoder.assembly_data[15]$_DFF_P_/D;
                92 of 14204 endpoints miss
   OPEN  clocks       11 of 13 items passed
           fail slew/func/TT: 114.46 ps (at most 60), q_phase_east$_DFF_P_/CLK; 45 of 6450 pins over
   PASS  ir           2 of 2 items passed, 1296 s
   PASS  routing      6 of 6 items passed, 1352 s

The rest of the top's sign-off reported after the lines above were first written:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3531 s
   OPEN  levels       0 of 1 items passed
           fail dfe_channel: build/signoff/dfe_channel/report.json says OPEN
   PASS  goals        1 of 1 items passed
   OPEN  record       0 of 1 items passed
           error run: runs/signoff.csv has no row for alabaster_dfe
   SIGNOFF FAIL alabaster_dfe (not signed off): 23 passed; failed: slack; open: gatesim, clocks, electrical,
   levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The verdicts of this run are SIGNOFF OPEN for ``dfe_channel`` and SIGNOFF FAIL for ``alabaster_dfe``. The deck of
the drc check ran on 276 of the die's 1,377 windows. The static IR drop was 9.28 mV on VDD and 9.58 mV on VSS (1.33%
and 1.37% of 0.7 V, against the top's 2.0%). As built, the partition is 115.776 x 92.880 um (10,753.3 um2) and the
die 502.848 x 264.400 um (132,953.0 um2).

Against the run of f652e56, output setup (-207.4 ps) and the q_phase output hold (-65.8 ps) now pass, and their
pending rows are removed. Functional hold at FF is -20.2 ps on scan-chain links (-55.4 ps before), and the clock slew
miss fell from 208.4 ps on 135 pins to 114.5 ps on 45. The electrical and shift-mode misses are the ones that
bd59e45 addresses (``shift_mode_repair.rst``).

The gatesim failure is the testbench fault fixed in c3ebe73, which came after this run started. A bench built from
c3ebe73's testbench with the same flattened netlists passed test sync and test workload from random starts 1 to 8
and from all ones, on both the synthesized and the final netlist, where the run's own bench fails sync from starts
1 and 3.

4. Project checks
=================

The checks were started by hand at 20:52 in the same clone, on the sign-off outputs that both levels had written by
then. The run's own checks step, which follows the top's sign-off on the same inputs, had reported only the flat
timing at SS (the same FAIL, -23.9 and -11.3 ps) when the run was stopped at 21:52, so it printed no closing
verdict lines; the results below are those of the hand-started checks.

Their results are listed below. The four-state check started at 19:17, on the synthesized netlists.

=========================================  ====================================================================
Check                                      Result
=========================================  ====================================================================
flat timing, SS                            FAIL: setup -23.9 ps, hold -11.3 ps
flat timing, FF                            FAIL: setup +185.8 ps, hold -26.5 ps
crossing report                            FAIL: 76 clock pairs (``runs/crossing_report.rst``)
top slack on partition pins against flat   FAIL: 856 of 3,904 pin checks over 20 ps, up to 233.4 ps
clock tree, partition                      PASS at SS and FF
clock tree, top                            FAIL at SS: skew at crossing registers 125.7 ps; PASS at FF
clock tree, flat                           FAIL at SS: clk_f skew 109.5 ps, crossing registers 125.7 ps; PASS at FF
scan shift, partition                      PASS: 4 chains, 5,718 flops
scan shift, top                            PASS: 36 chains, 52,191 flops (20:52 to 21:24)
four-state, both levels                    PASS on RTL and on the synthesized netlists
layout, both levels                        PASS: SLVT 0.1%, partition utilization 59.7%, channels 10.368 um
=========================================  ====================================================================

Every flat setup miss is a functional-mode path from a top ``scan_in`` port to the first flop of a partition chain
(``u_shaping_fir.line_i[7][0]``, -17.7 to -23.9 ps in the eight copies). The flat clk_f skew at SS spans the top's
own clk_f registers (403.4 ps) to the partitions' (up to 512.9 ps), and the worst crossing pair is the top's
clk_q ``channel_reset[1]`` into the spine's clk_f capture register. With the stock tree of f652e56 the same checks
read -338.1 ps of setup, 330.8 ps of flat clk_f skew and 284.7 ps at crossing registers.

5. Still open
=============

* Functional hold at the top on scan-chain links (-20.2 ps at FF), which needs a routed hold ECO one corner a
  session.
* The top with bd59e45 routed and signed off, for its slew and shift-mode fixes.
* Clock slew at TT on 45 top clock pins, the flat clk_f skew at SS and the crossing-register skew.
* The gap between the top's slack on the partition pins and the flat figures (R1).
