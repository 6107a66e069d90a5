===============================
Alabaster-DFE integration notes
===============================

1. Design
=========

Alabaster-DFE is the upstream digital front end of one RF port. It takes the
ADC's 14-bit samples at 1.125 GS/s, translates eight ATDMA channels of 160 to
5,120 ksym/s to baseband and hands them to the burst demodulator at two samples
per symbol. It is delivered as one hardened block, ``alabaster_dfe``, which
holds eight copies of the hardened channel partition ``dfe_channel`` and, in
the band between them, the sample spine, the configuration decoder, the burst
scheduler, nine SRAMs and the output arbiter. The chip places four blocks, one
for each RF port, on the same PLL as the ADC retimers and the burst
demodulators, and all four use the same views. The ports, packets and
registers are specified in the Alabaster-DFE interface, and the design, its
floorplan and its clocking in the Alabaster-DFE specification.

Release 1.0 is commit e208740. One ``make -j2 signoff`` of a clean checkout of
it, in an empty build folder (from 23:18 UTC on 2026-12-22, stopped between
stages after the top's detailed route and resumed in the same folder at 05:25
on 2026-12-23), gave SIGNOFF PASS at both levels: the partition 28 checks
(05:25 to 05:59), the top 30 checks (07:09 to 07:49 UTC on 2026-12-23). Both
also passed under the release bars on that build, and the project checks and
the hand-off read-back passed in the same run. The figures below are that
run's unless a row names another run, and they equal those of the build
signed off at 04:07 on 2026-12-22, which these notes gave before.

The outline below is the one built in the clean-checkout runs of acd65dc and
3aa9d25, which gave the same partition size. Heights are measured from the
south edge and widths from the west edge.

==========================  ==============================================================
Item                        Figure
==========================  ==============================================================
die                         502.848 x 264.400 um (132,953 um2)
partition                   115.776 x 92.880 um (10,753 um2), north row R0, south row MX
channel between partitions  10.368 um
edge margin                 4.32 um
band                        70.0 um high, from 97.2 to 167.2 um
keep-out                    40 um deep and 50 um high on the west edge, 107.2 to 157.2 um
signal routing              M1 to M7
supply                      M8 and M9 straps, ``VDD`` and ``VSS`` pins on M9, 0.7 V
==========================  ==============================================================

The keep-out holds the ADC's sampling-clock PLL. The block has no cells there
and no routing on M1 to M5. The hand-off LEF obstructs M1 to M8 over the whole
block except the keep-out on M1 to M5, which stays open for the PLL and its
wiring.

The pins are placed by interface within the windows below, which follow from
the floorplan script and the outline above. The exact positions are in the LEF,
and the floorplan check in CI holds the placed pins to these edges and windows.

===========================================================  =====  ======================================================  =====
Ports                                                        Edge   Window along the edge (um)                              Layer
===========================================================  =====  ======================================================  =====
``adc_data``, ``adc_valid``, ``adc_sync``                    west   158.2 to 166.2, beside the keep-out's north side        M4
``clk_f``, ``rst_n``                                         west   103.2 to 106.2, beside the keep-out's south side        M4
``scan_en``, ``scan_in[35:32]``, ``scan_out[35:32]``         west   98.2 to 102.2                                           M4
``tc_data``, ``tc_chan``, ``tc_valid``                       east   99.2 to 113.2                                           M4
``dm_*``, ``q_phase_east``                                   east   115.2 to 165.2                                          M4
``cfg_*``, ``q_phase_north``                                 north  246.2 to 256.6, the centre channel                      M5
``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``, k = 0 to 3      north  within 4 um of partition k's middle                     M5
``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``, k = 4 to 7      south  within 4 um of partition k - 4's middle                 M5
===========================================================  =====  ======================================================  =====

The middles of the four partition columns lie at 62.2, 188.4, 314.5 and
440.6 um from the west edge.

2. Clocks
=========

All clocks come from the one ``clk_f`` port and are synchronous in functional
mode. No clock mux is placed in the clk_f path. The clocks are listed below.

============  ======================================  ===========  ======================  ======
Clock         Source                                  Period (ps)  Uncertainty (ps),       Mode
                                                                   setup / hold
============  ======================================  ===========  ======================  ======
``clk_f``     port ``clk_f``, 1.125 GHz               888.9        25 / 8                  func
``clk_h``     clk_f / 2, inside each partition        1,777.8      50 / 8                  func
``clk_q``     clk_f / 4, in the top and each          3,555.6      100 / 8                 func
              partition
``scan_clk``  port ``clk_f`` at 100 MHz               10,000       100 / 8                 shift
============  ======================================  ===========  ======================  ======

Each divider is a two-bit phase counter that drives clock gates on clk_f. In
shift mode ``scan_en`` is high, every gate passes ``clk_f`` unchanged, and
every scanned register is clocked from the one port. clk_h never reaches a
block port.

2.1 Insertion and skew
----------------------

Insertion delay is counted from the ``clk_f`` port, and its limits match the
ADC retimer and demodulator trees on the same PLL. The figures below come from
the project's clock tree check (``make checks``) and the top's sign-off in
the release run described in section 1.

=============================================  ===========  ==============  ==============  ==================
Figure                                         Limit (ps)   SS (ps)         FF (ps)         Source
=============================================  ===========  ==============  ==============  ==================
insertion, clk_f, flat                         595          501.4           350.9           clock tree check
insertion, clk_h, flat                         714          519.1           363.1           clock tree check
insertion, clk_q, flat                         714          571.9           378.0           clock tree check
latest top register, clk_f                     595          490.1           326.8           clock tree check
latest top register, clk_q                     714          571.9           378.0           clock tree check
partition ``clk_f`` pins                       300 planned  240.4 to 264.6  182.1 to 204.7  clock tree check
mean arrival at the 19 clk_f port registers                 421.8           285.1           sign-off clocks
worst clk_f port register from that mean       44.4         13.2            8.2             sign-off clocks
skew per domain, clk_f, flat                   100          97.4            76.4            clock tree check
skew per domain, clk_h, flat                   100          33.0            29.7            clock tree check
skew per domain, clk_q, flat                   100          88.9            63.4            clock tree check
skew per domain, clk_f, top                    100          86.1            52.3            clock tree check
skew at crossing registers, top                100          81.8            51.3            clock tree check
skew at crossing registers, flat               100          81.8            52.4            clock tree check
=============================================  ===========  ==============  ==============  ==================

The worst crossing is ``u_clocking.channel_hold_f[1]`` (clk_f) to
``partition_reset[1]`` (clk_q). The tree stage aligns such pairs on placement
estimates, which the routed tree did not keep (115.1 ps at SS on the build of
2026-12-21); the routed ECO now measures them on the routed extraction and puts
delay cells in front of the clk_f registers more than 85 ps behind their clk_q
partner (13 cells on 10 registers in this build).

The port budgets of section 4 count from the mean clock arrival at the block's
port registers, not from the port. A partner's tree is therefore balanced to
that mean, which was 421.8 ps after the ``clk_f`` port at SS and 285.1 ps at
FF in the release run's sign-off. The hand-off gives the reference register's arrival at every corner
(section 7).

2.2 Clock phase outputs
-----------------------

``q_phase_north`` and ``q_phase_east`` are registered on clk_f from the top's
divider. Each is high in the clk_f cycle that ends at a rising edge of the
block's clk_q, one cycle in four. ``q_phase_north`` lies beside the ``cfg_``
pins and serves the configuration partner, and ``q_phase_east`` lies beside
the ``dm_`` pins and serves the demodulator for ``dm_`` and ``tc_``. They are
never gated by a reset, so they mark every clk_q edge while the block or a
channel is held, and a partner can align before the block leaves reset. The
divider phase is unknown until the first sync, and the marks are known from
clk_f edge S + 5.

A partner's divider built like the block's, a two-bit counter whose clk_q edge
comes where the phase steps from 3 to 0, is aligned when it loads phase 0 at
every clk_f edge that samples its ``q_phase`` input high. Its clk_q then rises
at the same clk_f edge as the block's, four cycles after that edge and at every
fourth edge after. Once aligned, the load changes nothing.

2.3 Sync
--------

``adc_sync`` travels with the samples through the spine. At the same depth it
reaches every partition's ``in_sync`` input register and the top's own sync
register (``top_sync``), so all 17 dividers see it at the same clk_f edge. For
a sync captured by the port register at clk_f edge S, every divider loads
phase 0 at S + 5, and the first clk_q edge of the new phase is at S + 9.

Before the sync the chip runs ``clk_f`` and releases ``rst_n`` (section 3). The
block stays in reset with every port closed until a sync that follows the
release has reached all its dividers. After the sync the chip keeps to the
following rules.

* ``adc_sync`` is repeated only at a multiple of four clk_f cycles after S.
  Such a sync is in phase and changes nothing.
* A sync at any other edge re-phases all 17 dividers at once and stretches one
  clk_q period to 5, 6 or 7 clk_f cycles, never shortening it. Every partner
  must then align again to the ``q_phase`` outputs, which show the new phase
  from the cycle that ends at S' + 9 for a sync captured at S'.
* A sync pulse lasts at most four clk_f cycles and acts as one captured at its
  last edge. A longer pulse is not allowed.
* Every block reset needs a sync after it, since only a sync that follows the
  release of ``rst_n`` releases the block.

Copies whose syncs are captured at clk_f edges a multiple of four apart run
their clk_q in phase. A partner that serves more than one copy needs this, and
it can be checked on the copies' ``q_phase`` outputs.

3. Reset sequence
=================

``rst_n`` is the block's only asynchronous input. It reaches only a two-stage
synchronizer on clk_f, which asserts the block reset at once and releases it
at a clk_f edge. The path from the port is bounded to one clk_f period
(888.9 ps, and 10 ns in shift mode) and has no hold check. After the release a
three-bit counter waits for the first sync, and the top and every partition
are then released together at one clk_q edge.

The chip brings a block up in the following order.

#. Hold ``rst_n`` low with ``clk_f`` running for at least 32 clk_f cycles.
   Reset entry is synchronous, so the clk_q outputs keep their state for
   several clk_f edges after ``rst_n`` falls, and after power-up that state is
   unknown. The testbench and the reference model take every output as settled
   from clk_f edge 32.
#. Release ``rst_n``.
#. Send one ``adc_sync`` pulse at least four clk_f cycles later. A sync that
   the port register captures before the synchronizer has released the reset
   phases the dividers but does not release the block.
#. Wait for ``cfg_in_ready``, then write the channel registers, context words
   and coefficient sets.
#. Queue bursts with BURST packets.

The release follows the sync as listed below, in clk_f edges after S.

======  ================================================================================
Edge    Event
======  ================================================================================
S       the port register captures ``adc_sync``
S + 1   the release counter starts
S + 5   every divider loads phase 0, and the ``q_phase`` outputs are known from here
S + 7   the counter stops at 7
S + 9   first clk_q edge of the new phase, inside the reset, and the first ``q_phase``
        mark ends here
S + 11  the partitions' ``in_reset`` registers and the top's copy fall
S + 13  the top and every partition are released (q-edge 0), TIMESTAMP is 0
S + 17  ``cfg_in_ready`` is high (cycle 1)
S + 21  the first packet word can transfer (q-edge 2)
======  ================================================================================

The testbench checks these edges in its ``sync`` and ``block_reset`` runs. The
four-state simulation of the top first failed on this release, and it has
passed since the fix recorded for the run of 4bdde63 in the run record
Four-state reset release at the top. It passed again on RTL and on the
synthesized netlists in the clean-checkout run of 3aa9d25.

The block reset returns every control register to its reset value, including
the decoder and the global registers, and TIMESTAMP starts again at 0.
CHANNEL_RESET is 0 after it, so every channel runs from the release. The
dividers, the sync pipeline and the memories are never reset.

Each channel can also be reset alone through CHANNEL_RESET. Inside its
partition the clk_f, clk_h and clk_q logic are released together at one clk_q
edge, the partition's q-cycle 0, so no reset acts on one clock domain alone.
The timing of a channel reset is listed below, for a WRITE of CHANNEL_RESET
whose data word is on ``cfg_in_`` in cycle t.

=====================================  ======================================================================
Step                                   Timing
=====================================  ======================================================================
register takes the new value           cycle w = t + 2 (the packet executes in cycle t + 1)
bit k set, partition ``in_reset``      rises five clk_f edges after q-edge w
bit k set, clk_q resets                the partition's and the top's copy are high from cycle w + 2
packets for channel k                  answered CHANNEL_IN_RESET from cycle w on
bit k cleared from cycle r             ``in_reset`` falls five clk_f edges after q-edge r
partition k restarts                   q-cycle 0 at q-edge r + 2, runs from q-edge r + 3
packets for channel k                  served again from cycle r + 2
=====================================  ======================================================================

While channel k is held, its samples are ignored, its corrections are dropped
and the other channels run on. A channel reset during an open burst empties the
channel's FIFO and ends the burst on ``dm_`` with a closing beat that has
``dm_eob`` and ``dm_abort`` set, so the demodulator must accept a burst that
ends early.

4. Port budgets
===============

Every budget counts from the mean clock arrival at the block's port registers
of its clock. A maximum input delay is the time after that clock edge at which
the chip's input is at the port. A maximum output delay is the part of the
period that the chip takes after the port, and the block's own path has the
rest. Every minimum delay is 0. The constraints drive every input with
``BUFx4_ASAP7_75t_R`` and load every output with 10 fF, so the chip's drivers
must be at least as strong and its loads no larger. The functional budgets are
listed below.

================================================================================  ===  ======  ===============  ===============
Ports                                                                             Dir  Clock   Max delay (ps)   Min delay (ps)
================================================================================  ===  ======  ===============  ===============
``adc_data``, ``adc_valid``, ``adc_sync``                                         in   clk_f   400              0
``q_phase_north``, ``q_phase_east``                                               out  clk_f   355              0
``scan_in``                                                                       in   clk_f   400              0
``scan_out``                                                                      out  clk_f   355              0
``dm_data``, ``dm_valid``, ``dm_chan``, ``dm_sob``, ``dm_eob``, ``dm_abort``      out  clk_q   1,780            0
``dm_ready``, ``tc_data``, ``tc_chan``, ``tc_valid``                              in   clk_q   1,780            0
``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``                              in   clk_q   1,420            0
``cfg_out_data``, ``cfg_out_valid``, ``cfg_in_ready``                             out  clk_q   1,420            0
``rst_n``                                                                         in   none    888.9, no hold
================================================================================  ===  ======  ===============  ===============

In shift mode scan_clk (10,000 ps) is the only clock. The ``scan_in`` and
``scan_out`` ports and every functional port then have an input or output
delay of 4,000 ps against it, and ``rst_n`` is bounded to 10,000 ps. The shift
constraints assume that the functional ports hold still while the chains
shift, so the chip keeps them steady in shift mode.

The port slack on record is listed below, from the top's sign-off in the
release run (section 1). The sign-off
reports inputs under its setup and hold items and outputs under items of their
own, and no run record gives the slack of each port; the hand-off read-back
writes it (section 7).

========================  =====================================  ================================================
Ports                     Check                                  Result
========================  =====================================  ================================================
every output              output setup, both modes               pass; worst +43.6 ps at SS (``scan_out[34]``,
                                                                 functional), +219.5 ps at FF
every output              output hold, both modes                pass; worst +35.1 ps at FF (``q_phase_north``,
                                                                 shift), ``dm_eob`` +43.5 ps at FF (functional)
every input               setup and hold, both modes,            pass; hold over all endpoints +5.2 ps at FF
                          SS, TT and FF
``rst_n``                 recovery                               +830.9 ps at SS
``scan_in``               setup, functional mode, flat timing    +36.8 ps at SS (flat script of e0c0f9c, which
                                                                 keeps the ports' multicycle; -99.5 ps without
                                                                 it)
========================  =====================================  ================================================

The ``scan_in`` paths end at the scan input of a chain's first flop, which
takes that input only while ``scan_en`` is high; functional mode gives them a
multicycle of two capture periods. The top's lockup latches, where a chain
changes clock tree, get the same in functional mode, for the same reason.
``scripts/scan_inputs.tcl`` checks that both reach only ``SI`` pins.

5. Power and IR drop
====================

Power is measured at the sign-off workload, with all eight channels at
5,120 ksym/s. Each SRAM is taken at 1.5 mW, as the top's limits assume, and the
kit's SRAM models are typical only, so every figure that includes the SRAMs is
an estimate. The figures on record are listed below.

===============================================  ===================================  ===========================================
Figure                                           Value                                Run
===============================================  ===================================  ===========================================
one partition                                    10.33 mW                             release run, partition sign-off
block, eight partitions and nine SRAMs           108.6 mW (estimate), of which        release run, top sign-off
                                                 104.1 mW partitions and SRAMs,
                                                 3.0 mW clock, 1.2 mW leakage
each SRAM, nine in a block                       1.5 mW (assumed)                     top's limits
===============================================  ===================================  ===========================================

Four blocks come to about 434 mW.

The static IR-drop limit of 3% per rail is the block's own, counted from the
feed points of section 6 down to the cells. It is shared out in full, 1.0% to
the partition and 2.0% to the top, because the drops of the two levels add.
The top's run loads each partition's M6 supply pins with its workload power.
The figures on record are listed below.

=================================  ======  ===================================  ===================================
Level                              Limit   VDD                                  VSS
=================================  ======  ===================================  ===================================
partition                          1.0%    0.122% (0.851 mV)                    0.115% (0.803 mV)
top, partitions loaded at M6       2.0%    1.408% (9.86 mV), release run        1.470% (10.3 mV), release run
both levels                        3.0%    1.53%                                1.59%
=================================  ======  ===================================  ===================================

No part of the 3% is set aside for the chip grid. The drop of the package, the
bumps and any chip wiring ahead of the feed points comes on top of the block's.
The figures above leave 1.47% (VDD) and 1.41% (VSS) of the block's 3% unused. That
headroom is a result of these runs, not a budget, and it moves with every
rebuild. The markers stage removes the grid's via stack from the M2 rail to
the M5 strap where the last route's markers name a supply net (three stacks
beside one another in the run above), and the IR-drop check judges the grid as
built.

5.1 Known weakness: grid vias removed at the coefficient store
---------------------------------------------------------------

In the release run of e208740 (section 1), as in the build signed off at 04:07
on 2026-12-22, the markers stage removed the VDD via stacks from the M2 rail to
the M5 strap at x = 228.372 um, y = 123.93, 124.47 and 125.01 um: three stacks
side by side (``VIA23``, ``VIA34`` and ``VIA45`` each) with their M3 pads, 12
vias and pads in all, as the stage's list gives them. The M2 rails there stay
fed from the straps 5.4 um on either side. The spot lies in the channel between
``context_bank[5]`` and the coefficient store, in front of the store's pin
edge, where hold repair of the store's inputs packs the top's cells at 92 to
99% density and the router cannot finish around the stacks
(``runs/band_hot_spot.rst``, ``runs/sram_clock_arrival.rst``). Where and how
many stacks go depends on the last route's markers, so each build's
``markers.txt`` lists its own.

The top's sign-off judged the grid with the stacks removed: 1.408% on VDD for
the whole top, within its 2.0%. Its node voltages (``ir/VDD.voltage.csv``),
read by ``scripts/ir_spot.py`` around the middle stack, give the figures below.

=====================================  ===================  ==========
Window around (228.372, 124.47) um     Worst drop           Mean drop
=====================================  ===================  ==========
VDD within 2 um (149 terminals)        5.269 mV (0.753%)    4.016 mV
VDD within 5 um (1,090 terminals)      5.643 mV (0.806%)    3.834 mV
VSS within 5 um (1,080 terminals)      4.177 mV (0.597%)    3.096 mV
VDD within 5 um, 10.8 um further west  5.116 mV (0.731%)    4.173 mV
VDD within 5 um, 21.6 um further west  5.732 mV (0.819%)    4.809 mV
VDD, whole top                         9.858 mV (1.408%)    2.484 mV
=====================================  ===================  ==========

The spot reads no worse than the band to its west, where no stack was
removed, and about half of the top's worst drop. The drop with the stacks in
place was not computed, so what the removal costs is bounded by these figures,
not measured (``runs/release_1_0.rst``, section 10.4).

6. Feed points
==============

The top's IR-drop run feeds each rail at points on its M9 straps, which stand
for flip-chip bumps. They are listed in the top's sign-off configuration and
generated there by ``scripts/feed_points.py`` from the top's grid, its
floorplan settings and the partition outline. The script is run again after
either changes, and its ``--check`` mode compares the list with its own. The M9
straps are 1.6 um wide at a 21.6 um pitch and alternate VSS and VDD from the
west, with the first VSS strap centred 5.08 um from the west edge. The assumed
bump pattern is listed below, in um from the die's south-west corner.

=====================  ==========================================  ==========================================
Item                   VDD                                         VSS
=====================  ==========================================  ==========================================
straps used            every second VDD strap, from the first      every second VSS strap, from the second
columns (x)            7.16 to 482.36, pitch 43.2, 12 columns      26.68 to 458.68, pitch 43.2, 11 columns
rows (y)               25 to 225, pitch 50, 5 rows                 50 to 250, pitch 50, 5 rows
bumps                  60                                          55
one bump               16 um of strap, five points 4 um apart      16 um of strap, five points 4 um apart
points                 300                                         275
=====================  ==========================================  ==========================================

The two rails' bumps interleave, each rail's rows falling half a row pitch
from the other's. The pattern is assumed by the block, and no chip package has
been checked against it. The IR figures of section 5 hold only where the
chip's bumps meet the straps at these points or more densely. A copy whose
bumps fall elsewhere needs its feed points generated for them and its IR drop
run again.

7. Hand-off views
=================

``make handoff`` writes the views of both levels into ``build/handoff/``,
together with a ``MANIFEST`` that lists every file with its size and checksum
and names the commit and build folder that they came from. Every generated
file names its generator. The views are listed below, with LEVEL standing for
``dfe_channel`` or ``alabaster_dfe``.

=========  ====================================================  ===================================================================
Folder     Files                                                 Content
=========  ====================================================  ===================================================================
gds        ``LEVEL.gds``                                         layout of each level, the block with its eight partitions merged
lef        ``LEVEL.lef``                                         abstract with signal pins, supply pins and obstructions
lib        ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``  timing models at SS, TT and FF, for late paths (``read_liberty -max``)
lib        ``LEVEL_CORNER_early.lib``                            their early twins, for early paths (``read_liberty -min``)
lib        ``LEVEL_CORNER.reference.tsv``                        early and late arrival of the budgets' reference registers
netlist    ``LEVEL.v``                                           final netlists with the scan chains stitched
scan       ``LEVEL.chains``                                      every chain's ports, length, inversion, lockup latches and flops
                                                                 by clock domain
spef       ``LEVEL.spef``                                        extracted parasitics, one file for SS, TT and FF
sdc        ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``               standalone constraints of both modes, every value written out
=========  ====================================================  ===================================================================

The timing models are written one corner a session from the routed level and
its SPEF, with propagated clocks. They read the hand-off SDC without
``set_driving_cell``, because the model would otherwise count the ``clk_f``
port's driver into every arc, and without port delays or false paths from
ports. The divided clocks are removed first, so every port of a model is timed
against its ``clk_f`` pin. A level above therefore gives a model's clk_q ports
(``cfg_``, ``dm_`` and ``tc_`` on the block) a multicycle of 4 for setup and 3
for hold, with ``-end`` on inputs and ``-start`` on outputs, as the block's own
constraints do for its partitions. The arcs carry no derate, so the chip
applies its 5% OCV to them. A model hides the register from which the budgets
count, so the reference table gives that register's arrival at each corner.

``write_timing_model`` gives an output one clock-to-output arc per edge, taken
from the late arrival. Timed with that arc alone, a hold check at the output
reads the block's output later than its earliest path does: 20.8 ps later at SS
on ``dm_chan[2]`` on the build of 2026-12-21, which is optimistic. Each model
therefore has an early twin, ``LEVEL_CORNER_early.lib``, the same library with
each output's arcs moved down by the gap between its late and early arrival,
measured in the session that writes the model (no derates, no driver on
``clk_f``; up to 40.0 ps at SS on the block and 24.5 ps on the partition on that
build). The chip reads the model with ``read_liberty -max`` and the twin with
``read_liberty -min``.

The standalone SDC names each budget's reference register (``-reference_pin``)
and reads no project file. ASAP7 has one set of extraction rules, so one SPEF
serves every corner, and it is compared with the sign-off's extraction. The kit
has no layout for the SRAMs, so their cells are empty in the block's GDS. The
block's GDS carries the keep-out's placement blockage as one rectangle on GDS
layer 31, which is no mask layer of the kit. The chains shift with ``scan_en``
at 1 and scan_clk on the ``clk_f`` port. The kit's scan flops have only an
inverted output, so a chain can invert, and its table says where. A lockup
latch stands where a chain passes from one clock tree to another. In the
clean-checkout run of 3aa9d25 the partition had 4 chains with 5,718 flops and
the block 36 chains with 52,191 flops.

The target reads the views back. Each level's netlists, SPEF and hand-off SDC
are timed flat in OpenSTA at SS, TT and FF in functional mode and at SS and FF
in shift mode, and every port must meet its budget there. OpenROAD then links
the level's LEF and Liberty model as a cell in a wrapper netlist under the
hand-off SDC and fails on any warning while the views are read. The model's
port slack must agree with the flat netlist's within 25 ps at every corner:
outputs timed without derates on both sides, since the model's arcs carry
none, and inputs with them, since its input checks carry them inside.

Every budget counts from a reference register inside the level, whose clock
shares the trunk with the port's own register (on the block, the clk_f trunk up
to the clk_q gate). Flat timing takes back the pessimism of that shared trunk
(clock reconvergence pessimism removal); a level above that times the model
cannot, since the model hides both registers. The model is therefore compared
with the flat slack without that credit, and the read-back reports the credit
and the most by which the model reads more slack than the flat run with it. On
the block of 2026-12-21 at SS the credit was 31.1 ps on every port with a
reference register, and it alone set the model 40.4 ps apart from the flat run
before this comparison; the model is that much pessimistic at those ports, and
the chip may take the credit back only with the netlist. The 25 ps tolerance
covers what still differs: the ``clk_f`` driver, which the flat run has and the
model and its reference arrivals do not, and the slews that the model's tables
interpolate. The budgets of the hand-off
SDC must equal those of the Alabaster-DFE interface, section 2. ``rst_n`` is
not compared, because its bound ignores clock latency, nor are the ``scan_in``
ports, whose multicycle counts clk_f periods in a model and clk_q periods where
a chain begins on a clk_q flop.

``write_timing_model`` gives each input check as one number at an ideal slew,
without derates. The hand-off models replace each by a table against the pin
slew (5 to 1,600 ps), measured with the SDC's derates and the capturing
clock's uncertainty (``flow/lib/input_checks.tcl``), as the partition's views
inside the flow do. A level's own derates reach a model's arcs but not its
checks: on the routed levels of acd65dc at SS, the derates alone moved an
input check by up to 31.3 ps in the partition and 54.2 ps in the block at
50 ps of slew.

The views of the release run (section 1) were written and read back by
``make handoff`` inside that run, from 09:38 to 11:04 UTC on 2026-12-23 on 12
threads. Their figures equal those of the build signed off at 04:07 on
2026-12-22 (``make handoff`` at 2caab43, 4 threads). Every view passed its own step: GDS (partition merged,
8 instances at their DEF places), LEF, netlists and scan tables (partition 4
chains, 5,718 flops; block 36 chains, 52,191 flops), SPEF equal to the
sign-off extraction at SS, TT and FF, SDC, and Liberty with its early twin at
every corner (output arcs moved down by up to 40.0, 28.9 and 22.0 ps on the
block at SS, TT and FF, 24.5, 16.9 and 12.6 ps on the partition). Every port
met its budget in the flat netlists in both modes. The read-back passed at
both levels:

==========  ======  ================================  ====================  =================================
Level       Corner  Model against flat without the    Reconvergence credit  Most by which the model reads more
                    credit (largest, 25 ps allowed)   (up to)               slack than the flat run
==========  ======  ================================  ====================  =================================
partition   SS      10.3 ps (``scan_out[2]`` hold)    16.0 ps               4.8 ps (``in_data[6]`` hold)
partition   TT      7.3 ps                            11.2 ps               2.8 ps
partition   FF      5.3 ps                            8.6 ps                1.5 ps
block       SS      20.1 ps (``tc_valid`` hold)       31.1 ps               5.6 ps (``adc_data[8]`` hold)
block       TT      14.3 ps (``tc_valid`` hold)       23.8 ps               3.4 ps
block       FF      10.9 ps (``scan_out[32]`` hold)   20.1 ps               2.2 ps
==========  ======  ================================  ====================  =================================

``make test-handoff`` on the views of the build of 04:07 (not run on the release
run's) rejected each spoilt input: a model
without ``tc_valid`` (Liberty pins, and the wrapper does not link it), a model
slack 10 ps past the tolerance (35.0 ps apart), and the late model read as its
own early twin (29.1 ps apart on ``dm_chan[2]`` hold, 4 checks over 25 ps).

The hand-off of the build signed off at 21:57 on 2026-12-21, at e0c0f9c, before
the early twins and the comparison without the credit, passed the partition
(15.3, 10.4 and 7.7 ps) and failed the block: up to 40.4 ps at SS on
``tc_valid`` (setup), 105 of 428 checks over 25 ps at SS, 5 at TT, 1 at FF.
The credit alone made the input misses, and the late arcs made the block's
output hold up to 20.8 ps optimistic.

An earlier run of the target went end to end on the routed levels of the clean-checkout run of acd65dc, with the
scripts of the working tree before 1d15e6a's constraints were final (59 min 33 s
on 4 threads, of which 38 min went to the read-back). Every view was written and
read back, and the models agreed with flat timing within 15.1, 10.4 and 7.7 ps
(partition) and 21.1, 14.7 and 10.9 ps (block) at SS, TT and FF. The target
still failed, on ports that miss their budgets in the flat netlists: hold at
``cfg_in_data`` in both modes (-8.2 ps at SS in functional mode, -39.1 ps at SS
in shift mode), at the partition's ``tc_data[6]`` in shift mode (-2.1 ps at
FF), and at the ``scan_in`` ports under the start-counted hold multicycle that
9319f7c replaced.

8. Misses still open
====================

No sign-off check misses. The open items are listed below, with the run that
shows each.

=========================  ==================================================  ==================================================
Item                       Figure                                              Run, and the step since
=========================  ==================================================  ==================================================
placement repeatability    the top's placement stage has two outcomes on the   release run and four reruns of the stage; a flow
                           same inputs (``optimize_mirroring`` mirrors 7,820   change, then a new release run
                           or 7,821 instances)
routed ECO retry           the one-site move for ``DRT-1231`` failed in the    the nets at worker edges and the failing nets are
                           run of 5d070ba (four tries, four pins)              routed anew instead; not yet met in a full run
grid vias at the store     12 VDD vias and pads removed (section 5.1); drop    release run; the memories' clock arrival is the
                           with them in place not computed                     next job
=========================  ==================================================  ==================================================

Closed since the run of 3aa9d25, at the top's sign-off of the release run:
hold in both modes (-49.0 ps on 194 endpoints at FF, now +5.2 ps), clock slew
at TT (242.6 ps on 40 pins, now 49.4 ps), the clk_f port register skew
(``q_phase_east`` 73.3 ps from the mean against 44.4 ps, now 13.2 ps worst),
signal slew, levels, drc (0 violations), lvs and the record. In the project
checks on the same outputs: the skew at crossing registers (123.3 ps at SS in
the run of 3aa9d25, 115.1 ps on the build of 2026-12-21, now 81.8 ps at SS and
51.3 ps at FF, top and flat), the top-versus-flat comparison of review finding
R1 (876 of 3,904 pin checks over 20 ps before, now none, largest 17.5 ps), flat
timing and the crossing report (SS setup +36.8 ps, FF hold +5.2 ps), and the
hand-off read-back of the block (section 7). The ``q_phase_east`` register
drives the phase mark that the demodulator aligns to; its output hold is
+54.8 ps at TT in shift mode and its port register skew passes at every corner.
