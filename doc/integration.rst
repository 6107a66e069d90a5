===============================
Alabaster-DFE integration notes
===============================

1. Design
=========

Alabaster-DFE is delivered as one hardened block, ``alabaster_dfe``, which
contains eight copies of the hardened channel partition ``dfe_channel``. The
chip places four blocks, one for each RF port, on the same PLL as the ADC
retimers and the burst demodulators. The ports, registers and packets are given
in the Alabaster-DFE interface, and the design, its floorplan and its clocking
in the Alabaster-DFE specification.

2. Hand-off views
=================

The Makefile builds the views below from a clean checkout, in which LEVEL is
``dfe_channel`` or ``alabaster_dfe``.

===========  ===================================================================================  ===============================================================
View         Content                                                                              Built by
===========  ===================================================================================  ===============================================================
GDS          layout of each level, merged with the kit cells and macros                           ``make gds``, ``build/LEVEL/final.gds``
LEF          abstract of the routed ``dfe_channel`` with pins, obstructions and M6 supply pins    ``make abstract``, ``build/dfe_channel/dfe_channel.lef``
Liberty      timing model of the routed ``dfe_channel`` at SS, TT and FF, one session per corner  ``make abstract``, ``build/dfe_channel/dfe_channel_CORNER.lib``
netlist      final Verilog netlist of each level                                                  ``make final``, ``build/LEVEL/final.v``
DEF          final layout database of each level                                                  ``make final``, ``build/LEVEL/final.def``
SPEF         extracted parasitics of each level                                                   ``make final``, ``build/LEVEL/final.spef``
SDC          constraints of each level, for the modes ``func`` and ``shift``                      ``constraints/LEVEL.MODE.sdc``
scan chains  order, length and inversions of every chain                                          ``make place``, ``build/LEVEL/scan_chains.json``
===========  ===================================================================================  ===============================================================

At the top, each partition is a macro with its own views, written from the
routed partition and its extracted parasitics. The partition's Liberty view
times every port against its ``clk_f`` pin. It is written in a session that
drops the generated clocks, so that clk_f reaches the clk_q registers through
the clock gates, and from a copy of the constraints without the driving cells,
so that no arc counts the clock port's driver. CI's early run of the top reads
views of the placed partition instead, kept apart in
``build/dfe_channel/early``, so that CI routes nothing.

3. Modes
========

The block has two modes, as listed below. No clock mux is placed in the clk_f
path, so both modes use the ``clk_f`` port.

=========  ============================  ===========================================
Mode       Clocks                        Use
=========  ============================  ===========================================
``func``   clk_f, clk_h, clk_q           normal operation, 1.125 GHz on ``clk_f``
``shift``  scan_clk                      scan shift at 100 MHz on ``clk_f``, dividers
                                         bypassed by ``scan_en``
=========  ============================  ===========================================

4. Clock and phase alignment
============================

``clk_f`` enters at the west edge beside the PLL keep-out. Its insertion delay
from the port is at most 595 ps to the clk_f registers and 714 ps to the clk_h
and clk_q registers, which matches the ADC retimer and demodulator trees on the
same PLL.

The demodulator's stream, the corrections and the configuration run on clk_q
(281.25 MHz), which each side divides from clk_f. ``adc_sync`` phases every
divider in the block, and ``q_phase_east`` gives the phase to the demodulator.
``q_phase_east`` is high in the clk_f cycle that ends at each clk_q rising edge
of the block. The demodulator's clk_q must rise at that same clk_f edge. A
divider built like the block's (a two-bit phase counter whose clk_q edge comes
where the phase steps from 3 to 0) is aligned when it loads phase 0 at every
clk_f edge that samples ``q_phase_east`` high. It then rises at the edge four
cycles later and every fourth edge after that. The configuration partner aligns
to ``q_phase_north`` in the same way. Both outputs are never gated by a reset,
so a partner can align before the block leaves reset.

The first clk_q edge after a sync comes 9 clk_f edges after the edge at which
the block captures ``adc_sync``. A sync that is in phase changes nothing, and
one that is not stretches one clk_q period to at most 7 clk_f cycles.

5. Start-up
===========

The block is brought up in the following order.

#. Hold ``rst_n`` low with ``clk_f`` running.
#. Release ``rst_n``.
#. Send one ``adc_sync`` pulse. The block stays in reset with every port
   closed until this sync has reached all its dividers. With the sync
   captured at clk_f edge S, the block leaves reset at clk_f edge S + 13,
   ``cfg_in_ready`` rises at clk_f edge S + 17, and the first packet word can
   transfer at clk_f edge S + 21.
#. Write the channel registers, context words and coefficient sets.
#. Queue bursts with BURST packets.

CHANNEL_RESET is 0 after the block reset, so every channel runs from the start.
A later sync in phase changes nothing, so the ADC can repeat the sync at any
multiple of four clk_f cycles after the first.

6. Bursts and corrections
=========================

A BURST packet names the modem, the burst length in symbols and the start time
as a value of the block's 32-bit clk_q timestamp (TIMESTAMP). The packet
executes in the cycle after its data word transfers, and its start must be at
least 8 clk_q cycles after the TIMESTAMP of that cycle, or it is answered LATE
and not queued. The partition starts the burst 3 clk_q cycles after the
timestamp match. Each channel queues four bursts, and a burst whose start falls
within three cycles of the previous start on its channel is dropped as late.

The first beat of a burst waits for the filter pipeline. At 5,120 ksym/s it
leaves the partition about 94 clk_q cycles after the partition starts the burst
with 32 taps, and about four cycles earlier with the 24 taps of this design. A
burst start on a channel whose previous burst has not yet sent its last beat
cuts that burst short, and the block ends it with a closing beat (``dm_eob``
and ``dm_abort``) just before the new burst's first beat. The next start on a
channel should therefore come after the previous burst's last beat.

Corrections from the demodulator are taken only after the burst's first beat
has transferred on ``dm_``, and are added to the resampler at the loop latency
of 7 clk_q cycles that the demodulator's loop gain assumes. A correction sent
earlier is dropped without a response.

7. Floorplan and pins
=====================

The block is 502.848 x 264.400 um in the current floorplan. A keep-out of
40 x 50 um centred on the west edge holds the ADC's sampling-clock PLL, and the
block has no cells and no routing below M6 there. The pins are placed as
follows.

* West: ``adc_`` beside the keep-out's north side, ``clk_f`` and ``rst_n``
  beside its south side, and ``scan_en`` with the top's own scan ports over
  the north row.
* East, in the band: ``tc_``, then ``dm_`` and ``q_phase_east``.
* North, in the centre channel: ``cfg_`` and ``q_phase_north``.
* North and south: the scan ports of each partition, over that partition.

The block routes signals on M1 to M7 and uses M8 and M9 for power, with its
supply pins on M9.

8. Power
========

The static IR-drop limit of 3% per rail is shared as 1.0% inside a partition
and 2.0% in the top, because the drops of the two levels add. Each SRAM macro
is taken at 1.5 mW. A hardened partition is a macro at the top, so the top's
IR-drop run applies each partition's full-rate workload power at its M6 supply
pins and fails if any macro has no load.
