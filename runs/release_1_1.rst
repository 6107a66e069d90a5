===========
Release 1.1
===========

Release 1.1 is the design with the three data faults mended (``runs/data_faults.rst``), laid out anew and
signed off at both levels. It is declared on commit 661dbda.

1. Run
======

The release is one ``make -j2 signoff`` of 661dbda, started at 22:48:58 UTC on 2026-12-24 in the clone and build
folder of the run of 4aa48aa (``runs/mended_layout.rst``, section 6.3). That clone was made from main at 86a94df
into ``/var/cache/alabaster/release/rW`` with an empty build folder at 16:09:57, make was started again at
16:25:53 at 87f1756 and the clone brought to 4aa48aa at 16:53, before the top's routed ECO, and the makes of that
day built both levels to GDS. For the release the clone was fast-forwarded to 661dbda, whose changes from 4aa48aa
are records, the README, the specification's wording and ``runs/signoff.csv`` (the top's figures renewed by
``signoff run --record`` on that build, ca876a0). No flow, constraint, RTL or test input differs.

A stage is redone when the content of its inputs changes. The release make redid the partition's routed ECO,
whose ``eco_access.tcl`` had changed at 4aa48aa after that stage had run (16:40); its ``eco.odb`` came out
byte-equal, so nothing after it ran again. It then ran both sign-offs, the project checks and the hand-off views.
Every other stage's result is the one made in that folder from the same files. The environment is ``env -i``
with ``PATH``, ``HOME`` (an empty folder), ``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT``, at ``nice 5``, and
the Makefile's thread counts. The make ended at 00:40:00 on 2026-12-25 with these lines:

.. code-block:: text

   signoff dfe_channel: PASS
   signoff alabaster_dfe: PASS
   project checks: PASS
   hand-off views: PASS
   signoff: PASS

The whole log holds 292 ``PASS`` lines and no ``FAIL``.

2. Sign-off
===========

Partition, 22:49:48 to 23:06:44 on 3 threads:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: synth_cells=41482 die_area_um2=10753 core_area_um2=10307 cell_area_um2=6074.2 wire_length_um=1.3463e+05
   power_mw=10.36 period_ns=0.8889 setup_slack_ns=0.031483 hold_slack_ns=0.007175 timed_endpoints=23110 exceptions=4
   excepted_endpoints=8 multicycles=3
   SIGNOFF PASS dfe_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, 23:06:44 to 23:28:52 on 12 threads:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_out_interval_x100=2746 synth_cells=19171 die_area_um2=1.3295e+05 core_area_um2=1.3127e+05
   cell_area_um2=5021.5 wire_length_um=4.3289e+05 power_mw=108.87 period_ns=0.8889 setup_slack_ns=0.042435
   hold_slack_ns=0.003562 timed_endpoints=28960 exceptions=14 excepted_endpoints=2034 max_delays_ns=10.889
   multicycles=10
   SIGNOFF PASS alabaster_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same build, each in its own folder: the partition from 23:05:36 to 23:24:05 on 3
threads and the top from 23:45:41 to 00:24:58 on 6 threads, both **SIGNOFF PASS** with ``"release": true`` in
their reports. Their figures equal the make's, apart from the RTL simulation time, and the sign-off's own proof of the on-time mutant
(``dfe_output.v:151``) finished in the partition's run under ``--release``, which then caught 19 of 20 control
mutants (95%) against 18 of 20 in the make.

The figures that the targets table of the README takes are listed below. The top's slack, IR drop and power rest
on the SRAMs' typical-only views and are estimates.

===============================  ==========================================  ===========================================
Item                             Partition                                   Top
===============================  ==========================================  ===========================================
setup slack, SS / TT / FF        +31.5 / +282.0 / +334.5 ps                  +42.4 / +159.2 / +225.1 ps
hold slack, func, SS / TT / FF   +12.4 / +12.7 / +8.3 ps                     +5.6 / +7.7 / +3.6 ps
hold slack, shift, SS / TT / FF  +27.7 / +15.3 / +7.2 ps                     +5.6 / +7.7 / +3.6 ps
signal slew, worst               0.2441 ns at SS (``_67607_/A1``)            0.3009 ns at SS (``place3803/A``)
clock slew at TT                 28.7 ps, 0 of 5,736 pins over 60            49.9 ps (``copy_frequency[61]``), 0 of 6,515
port skew at SS                  clk_f 3.4, clk_h 3.5, clk_q 14.3 ps         clk_f 13.7 (bar 44.4), clk_q 30.4 ps
mean clock arrival at SS         clk_f 213.4, clk_h 268.6, clk_q 289.2 ps    clk_f 461.0, clk_q 530.1 ps
clock skew, all clocks           94.0 ps                                     101.7 ps
utilization                      59.3%                                       73.0% with the macros
IR drop, VDD / VSS               0.103% / 0.108% (0.754 mV)                  1.167% / 1.338% (9.37 mV)
power at 5,120 ksym/s (TT)       10.36 mW                                    108.87 mW (104.35 mW partitions and SRAMs)
router violations, DRC           0, pass                                     0, pass (156,793 stock markers not judged)
LVS                              0 of 42,959 nets open                       0 of 35,024 nets open
coverage, lines and branches     99.7% and 96.1%                             99.7% and 96.9%
mutants, all and control         100% and 90% (18 of 20)                     100% and 95% (19 of 20)
die area                         10,753 um2 (goal 11,000)                    132,953 um2 (goal 135,100)
output interval at 5,120 ksym/s                                              2,746 (at most 2,750)
===============================  ==========================================  ===========================================

The partition's two control survivors are ``u_resampler.out_current`` stuck at 1 (``dfe_resampler.v:310``) and the
on-time capture's condition stuck at 1 (``dfe_output.v:151``). ``tests/mutants/stale_flag_proof.sh`` and
``tests/mutants/on_time_proof.sh`` prove that neither changes an output. The top's survivor is the inverted
``pair_first`` of channel 6's shaping FIR, which no case of 661dbda reaches (``runs/mutants.rst``, section 6.2).

3. Project checks
=================

The checks ran one at a time on 3 threads, 23:28:52 to 00:40:00, beside the hand-off views. Every line passed:

* flat timing (both netlists, sign-off's SPEF): SS setup +31.5 ps, hold +5.6 ps; FF setup +240.4 ps, hold
  +3.6 ps; crossing report 76 pairs; partition pins 3,904 checks, largest difference 17.8 ps (tolerance 20).
* clock skew per domain at SS / FF, limit 80 ps in the partition and 100 ps above: partition clk_f 17.6 / 7.1,
  clk_h 12.2 / 8.5, clk_q 38.4 / 29.0 ps; top clk_f 37.7 / 34.2, clk_q 78.9 / 62.7 ps; flat clk_f 57.9 / 50.1,
  clk_h 20.4 / 16.7, clk_q 78.9 / 69.3 ps. Skew at crossing registers 79.6 / 46.0 ps (top) and 87.8 / 58.8 ps
  (flat). Flat insertion clk_f 505.8 / 353.5, clk_h 524.6 / 364.9, clk_q 574.4 / 386.5 ps (limits 595 and 714).
* scan shift: partition 4 chains, 5,735 flops; top 36 chains, 52,392 flops. ``scripts/scan_inputs.tcl``: 36
  ports reach 36 endpoints and 1 lockup latch reaches 1 endpoint, all SI pins. Its failing test,
  ``tests/checks/scan_inputs_fails.sh``, run on this build after the make (00:50, 72 s), rejected the ADC data
  ports (14 of 14 endpoints not SI pins) and the correction router's registers given as lockups (16 of 24).
* four-state: the RTL of both levels, the partition's final netlist (84 s) and the top's final netlist with the
  partitions' final netlists in all three top runs (``traffic`` 1,370 s, ``channel_reset`` 1,299 s,
  ``block_reset_31`` 1,119 s), with no beat of unknown data and no unknown control cycle.
* layout: partition utilization 59.3% (band 57 to 62%), SLVT 0.0% and 0.1% of the cells, channels 10.368 um wide
  (limit 12); feed points 300 VDD and 275 VSS, equal to the generator's list.

4. Hand-off views
=================

23:28:52 to 00:10:52 on 12 threads, 75 ``PASS`` lines and none failing. The models agree with flat timing
without the reconvergence credit within 9.8, 7.0 and 5.1 ps (partition) and 18.4, 14.1 and 11.3 ps (block) at
SS, TT and FF; the credit, which only the netlist can take, is up to 15.9 ps on the partition and 28.4 ps on
the block at SS. Both read-backs passed (2,000 s).

5. Time per stage
=================

The stages' times come from the build folder of the run (``scripts/run_times.py``; the make logs of 16:09:57,
16:25:53 and 22:48:58 on 2026-12-24). The partition's detailed route began before the restart at 16:25:53 and is
timed from it, and its routed ECO is the release make's redo.

.. Generated by scripts/run_times.py from the run's build folder and make logs.

===========================================  ===============  ================  =========  ==========
Stage                                        Partition start  Partition length  Top start  Top length
===========================================  ===============  ================  =========  ==========
synthesis                                    16:09:56         0:01:42           16:09:56   0:00:17
link                                         16:11:39         0:00:06           16:42:44   0:00:06
floorplan                                    16:11:46         0:00:05           16:42:51   0:00:07
power grid                                   16:11:52         0:00:01           16:42:59   0:00:01
placement and scan stitching                 16:11:53         0:02:53           16:43:01   0:03:37
clock tree and repair                        16:14:47         0:04:58           16:46:40   0:06:58
global route and its repair                  16:19:45         0:02:51           16:53:38   0:05:17
hold and clock-pin slew on the global route  16:22:38         0:00:00           16:58:56   0:01:36
detailed route                               16:25:53 (r)     0:13:36           17:00:34   2:01:17
routed ECO                                   22:48:58         0:00:49           19:01:54   1:17:52
grid vias at the last route's markers        none             none              20:19:49   0:00:33
final netlist, DEF, SPEF and reports         16:40:19         0:00:25           20:20:24   0:00:46
GDS                                          16:40:22         0:01:02           20:20:34   0:02:07
views (LEF, Liberty at SS, TT and FF)        16:41:19         0:01:25
sign-off                                     22:49:48         0:16:56
sign-off                                                                        23:06:44   0:22:08
project checks                                                                  23:28:52   1:11:08
hand-off views                                                                  23:28:52   0:42:00
===========================================  ===============  ================  =========  ==========

6. The top's sign-off after the release
=======================================

7a584d0 adds ``tests/mutants/stale_flag_proof.sh`` and f5e5245 extends the top's ``sync`` case with CIC_RATIO
writes during bursts, which catch the top's survivor (``runs/mutants.rst``, section 6.2). Neither changes a design,
constraint or flow input, so the layout of 661dbda stands for them. ``signoff run -j 12`` of the top in a clone
of f5e5245 whose build folder is the release's, from 00:31:19 to 00:53:31 on 2026-12-25:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alabaster_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutants 30 of 30 and 20 of 20 in control logic, coverage 99.7% of lines and 96.9% of branches, and the ``sync``
run passes on the RTL and, in gatesim, on the synthesized and final netlists. The other figures equal the
release's, apart from the RTL simulation time. The partition's inputs did not change, and its sign-off was not run again.

7. What was not run
===================

* The release did not build every stage in one make from an empty folder. Such a build takes about six hours
  here (4 h 13 min to the top's GDS in the run of 4aa48aa, then 1 h 33 min for the top's sign-off and the
  checks), and the top's placement stage of release 1.0 had two outcomes on the same inputs. The mirroring session of f61c135 gave byte-equal placements in three runs, but
  no second full build of the mended design has been compared with this one.
* ``signoff run`` draws 36 of the partition's 120 and 276 of the top's 1,377 DRC windows, so the rest of the die
  was not checked against the deck in this run.
