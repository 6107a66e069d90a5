===========================
Alabaster-DFE design review
===========================

1. Findings
===========

The architecture plan was reviewed twice before design work, each time against
the requirements alone. Each finding is a failing case worked through the plan
step by step, and each fix is part of the design as given in the Alabaster-DFE
specification. Rows R1 to R11 come from the first review and rows S1 to S6 from
the second. A run in the last column is a testbench run, selected by
``+test=NAME`` and read from ``tests/cases/NAME``. The findings are listed
below.

===  ================================================  ========  ================================================  ======================================
ID   Failing case                                      Severity  Fix, or the reason for none                       Covered by
===  ================================================  ========  ================================================  ======================================
R1   The partition's Liberty view times its clk_q      high      The multicycles are set by direction. ``ctl_``    Crossing report of
     pins against its clk_f pin. One multicycle pair             and ``tc_`` get setup 4 and hold 3 with           ``check-flat-timing`` at SS and FF,
     of setup 4 and hold 3 without a direction moves             ``-end``, and ``out_`` gets setup 4 and hold 3    with the pin-by-pin comparison against
     the hold check on ``ctl_`` and ``tc_`` back by              with ``-start``. The top's slack on these pins    the top's slack. Runs ``sync`` and
     three clk_q periods to -8,000 ps, where it                  must agree with flat timing.                      ``partition_sync`` (ports cycle-exact
     checks nothing, and fails hold on every ``out_``                                                              after every sync) and the divider's
     pin by about 5 ns while allowing 11.5 ns of                                                                   RTL assertion.
     setup.
R2   ``cfg_``, ``dm_`` and ``tc_`` run on clk_q, but   high      The block puts out ``q_phase_north`` beside       Run ``sync`` (``q_phase_north`` and
     the block put out only clk_f. A partner whose               ``cfg_`` and ``q_phase_east`` beside ``dm_``,     ``q_phase_east`` checked every clk_f
     divider comes up one or two clk_f cycles off                registered on clk_f and high in the cycle that    cycle, syncs in and out of phase, in
     leaves 1,147 ps or 258 ps of the 2,036 ps inside            ends at each clk_q edge. Inside the block the     reset and running), and every other
     the block, so the 1.42 ns budgets hold in one               phase at a partition follows from ``in_sync``.    top run.
     phase out of four.
R3   At 5,120 ksym/s (R = 4, r = 1.7166) the           high      Each stage after the resampler has a two-entry    Runs ``workload`` (``FIGURE
     resampler's outputs are 4 or 8 clk_q cycles                 input FIFO and is sized for the mean interval.    out_interval_x100``), ``boundary``,
     apart, the halfband's 12 or 16 and the shaping              The shaping FIR has separate I and Q lanes and    ``partition_boundary`` and
     FIR's 24 or 28. Stages sized for the mean rate              finishes an output within the 24-cycle minimum    ``partition_rate_low``. 24 and 48 taps
     are overrun, and a single shared FIR multiplier             at every accepted length. The minimum intervals   in the unit bench ``tests/unit/back``.
     needs 32 cycles per output at 32 taps, which                are stated, and an input that completes two
     gives an output interval near 32.00 cycles                  outputs emits both.
     against the limit of 27.50.
R4   The CIC is pruned for R = 128 (53-bit word, the   high      The CIC input is shifted left by 5 log2(128 / R)  Runs ``loop_low`` and
     last comb keeps bits 32 to 52). With the gain               bits, so every ratio has the gain 2^35 and fills  ``partition_rate_low`` (R = 128,
     shift at its output, a full-scale signal at R =             the pruned word. The first outputs after a ratio  full-scale tone, output peak checked),
     4 lies at 2^28, below the kept bits, so the                 change are discarded.                             ``partition_rates`` (R = 16 to 64),
     output is zero, and at R = 8 about one bit is                                                                 ``workload`` and
     left.                                                                                                         ``partition_rate_high`` (R = 4),
                                                                                                                   bit-exact.
R5   With r = 1.7166 an accumulator that adds r per    medium    The accumulator counts in output periods and      Runs ``loop_low``, ``loop_high``,
     output holds the output instants (0.717, 0.433              adds STEP = P / D, in (0.5, 1], once per input,   ``boundary`` and every partition run,
     and so on), but the transposed Farrow needs mu              and each carry marks an output. Corrections and   bit-exact with corrections.
     for each input (0.583, 0.165, 0.748, 0.330).                the burst-start phase are in output periods.
     Converting takes a division by r that no cycle
     of the loop budget holds. Corrections counted in
     input samples also halve the loop gain across
     the P boundary at 4,394.53 ksym/s.
R6   The resampler is complex. Edges 4 and 5 of the    medium    I and Q have separate lanes, never shared. The    Runs ``loop_low`` and ``loop_high`` (a
     loop need mu squared and I and Q times mu, mu               resampler is budgeted at 5,000 cells, and the     correction every cycle, so L is exact)
     squared and mu cubed, and a multiplier shared               partition outline is derived from the first       and the resampler's RTL assertion.
     between I and Q puts the Q product on edge 8,               synthesis.
     past the bound. Seven multipliers do not fit the
     3,500 cells first planned.
R7   Output FIFOs of 8 beats take 8 x 8 x 66 = 4,224   medium    Four beats per channel, derived from a stall of   Run ``backpressure`` (150 cycles
     flops before their read multiplexers, against               ``dm_ready`` for 150 clk_q cycles with all        without loss, 400 cycles with drops,
     3,500 cells for the whole arbiter, and the depth            channels at 5,120 ksym/s. Beyond that a beat is   closing beats, counters and clean
     was not derived.                                            dropped, counted and flagged.                     restart).
R8   The SRAMs block M1 to M4 over their whole area    medium    Macros are placed R0 or MY only, straddling the   Floorplan check in CI (macro
     and have all pins on one long M4 edge. In a 70              centre line, each column's pair with pin edges    orientation and placement) and global
     um band every macro crosses the centre line and             facing a shared tap strip. The spine and the      routing of the top without overflow at
     cuts an M4 spine nine times, and turning a macro            clock trunk run on M6 where they cross macros.    the macro edges.
     by 90 degrees puts its pins on a horizontal edge
     with the power stripes parallel to M5.
R9   Bursts B and C follow on one channel after a      medium    A correction is applied only after the burst's    Runs ``loop_high`` (two bursts with a
     short guard. B's last symbols are still in the              first beat has left on ``dm_``. An earlier one,   2-cycle guard, ``dm_ready`` low,
     filters (the 32-tap FIR alone delays about 3.9              or one captured in the cycle of a burst-start     corrections at the first burst's end)
     symbols at 5,120 ksym/s), so the last                       load, is discarded.                               and ``partition_rate_high``.
     corrections for B arrive after C's context load
     and move C's ranging offset.
R10  A packet for a channel in reset is refused with   medium    The decoder is not reset by a channel reset and   Run ``channel_reset`` (closing beat,
     ``cfg_in_ready`` low, so the packet behind it               never stalls on one. It answers a packet for a    packets while held, first access after
     that would release the channel never enters and             channel in reset with CHANNEL_IN_RESET and        the release).
     configuration stops for every channel until                 consumes the payload. A reset during an open
     ``rst_n``. A reset in mid-burst clears the FIFO             burst sends a closing beat with ``dm_eob`` and
     after ``dm_sob``, so ``dm_eob`` never comes.                an abort flag.
R11  The coefficient store has no write mask. Writing  medium    Packets fill a 256-bit staging register that is   Run ``coefficients`` (load between
     a 256-bit word by read-modify-write per 32-bit              written in one cycle. A set is busy from its      COEF_WRITE packets, back-to-back
     packet lets a load between packets, or between              first packet to its last word write, a load of a  packets, rewrite during a load),
     the two words of a 48-tap set, deliver a set                busy set waits, and the partition takes the new   bit-exact.
     that is part old and part new, and back-to-back             set at an output boundary.
     packets lose a slice.
S1   Before the first ``adc_sync`` the 17 dividers     high      The block stays in reset, with every port         Runs ``sync`` (closed ports before the
     run in arbitrary phase, so every crossing timed             closed, until the first sync after the release    first sync, a sync while a channel is
     as synchronous is wrong while the block already             of ``rst_n`` has reached all 17 dividers. The     held), ``block_reset`` and
     accepts traffic. A sync that arrives during a               dividers and the sync pipeline are never reset,   ``partition_reset``, and the
     channel reset was lost when the reset also                  neither by the block reset after its              four-state check of the top with the
     cleared that partition's divider and sync                   synchronizer nor by a channel reset.              real partitions in ``tests/unit/top``.
     pipeline, which left the channel out of phase
     with the top.
S2   A burst-start load of the timing offset alone     medium    The accumulator is loaded with the timing offset  Runs ``boundary`` (two bursts at
     does not fix the symbol phase. The start can                plus the time to the next resampler input in      different CIC phases sample the tone
     fall anywhere in the R clk_q cycles between CIC             output periods (cycles to the next input / R x    at the same instants) and
     outputs, which moves the sampling instant by up             STEP). The halfband, shaping FIR and              ``partition_boundary``.
     to one input period, and the halfband, shaping              beat-pairing phases restart with the burst's
     FIR and beat pairing keep their phase from the              first resampler output.
     previous burst.
S3   A FIFO overflow that drops the last beat of a     high      A port ``dm_abort`` is added. A cut burst ends    Runs ``channel_reset`` and
     burst, or a channel reset that clears the FIFO              with a closing beat (``dm_eob`` and ``dm_abort``  ``backpressure``.
     together with the closing beat, leaves the                  set, zero data) from a closing-beat register per
     demodulator with a burst that never ends, and               channel, sent after the channel's queued beats.
     the demodulator cannot tell a cut burst from a              A channel reset replaces a pending closing beat
     whole one.                                                  with one for the burst open on ``dm_``, if any.
S4   The transposed Farrow resampler adds about r      medium    The output gain is the modem's gain times STEP =  Run ``boundary`` (output levels at
     inputs into each output, so its gain is r. The              1 / r, computed at burst start, so the level      4,394 and 4,395 ksym/s agree).
     output level changes with the rate and jumps by             does not depend on the resampling ratio.
     almost 6 dB across a P boundary (r near 1 just
     below, near 2 just above).
S5   A burst whose start has passed, compared without  high      A BURST packet whose start is less than the       Run ``late`` (late at acceptance, late
     sign, waits at the head of its queue until the              minimum lead away is answered LATE and not        at the head, queue full).
     32-bit timestamp wraps (2^32 clk_q cycles, 15.3             queued. At the head, start and timestamp are
     s), and every later burst of its channel waits              compared as a signed 32-bit difference, and an
     behind it.                                                  entry already past is dropped, counted and
                                                                 flagged.
S6   A hardened partition is a macro at the top. The   high      The top's IR-drop run applies each partition's    The top's IR-drop run at sign-off, not
     top's IR-drop run had no load on the partitions'            full-rate workload power at its M6 supply pins,   built yet.
     M6 supply pins, so it would leave out most of               and the run fails if any macro has no load.
     the block's current and could pass a top grid
     that fails under load.
===  ================================================  ========  ================================================  ======================================

2. Budgets that hold
====================

The first review recomputed the following budgets and found that they hold. The
figures are estimates from the plan, and the measured values are in the run
records.

=========================================  ==============================================
Budget                                     Figure
=========================================  ==============================================
clk_f trunk to the farthest partition pin  about 250 ps with x12-class repeaters
                                           (about 390 ps with BUFx4)
insertion delay, clk_f                     560 ps against 595 ps
insertion delay, divided clocks            600 ps against 714 ps
spine, longest hop                         about 285 um, about 380 ps of 889 ps
loop latency                               7 clk_q edges against 7
static IR drop                             1.0% partition and 2.0% top against 3%
die                                        about 434 x 234 um (1.85:1) with 10 um channels
=========================================  ==============================================

The ICG and buffer delays scale alike from SS to FF, so the divided clocks
track clk_f at both corners. The port budgets, the pin counts on the partition
and die edges, the re-phasing by a sync (stretch only, at most 7 clk_f cycles)
and the scan-shift bypass through the gates' test enable were also worked
through and hold.

The first synthesis has since grown the partition to 43,171 cells against the
26,000 planned, and the die to 502.848 x 264.400 um (Alabaster-DFE
specification, section 8). The trunk, spine and die figures above rest on the
planned die, and they have not yet been measured on the larger one.
