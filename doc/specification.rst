===========================
Alabaster-DFE specification
===========================

1. Design
=========

Alabaster-DFE is the upstream digital front end for one RF port of a cable
headend chip. It takes the direct-sampled upstream band (to 396 MHz) as one
real 14-bit sample every clk_f cycle (1.125 GS/s), translates eight ATDMA
channels on arbitrary centres to baseband, and decimates each to two samples
per symbol at any rate from 160 to 5,120 ksym/s for the burst demodulator. The
chip carries four such blocks, for 32 channels. The block is built in ASAP7 and
closes its 1.125 GHz clock at the slow corner (SS, 0.63 V, 100 C).

The design has two levels. Each channel is one hardened partition, and the top
holds the sample spine, the configuration and burst logic, the memories and the
output arbiter. The two levels are listed below.

=========  =================  ======================  ==================  =======================  =====================================
Level      Module             Placed                  Cells (plan)        Cells (first synthesis)  Limits file
=========  =================  ======================  ==================  =======================  =====================================
partition  ``dfe_channel``    8 instances, R0 and MX  26,000 each         43,171 each              ``signoff/dfe_channel.limits.toml``
top        ``alabaster_dfe``  once                    14,000 and 9 SRAMs  18,861 and 9 SRAMs       ``signoff/alabaster_dfe.limits.toml``
=========  =================  ======================  ==================  =======================  =====================================

The whole block was planned at about 222,000 placed cells, and the first
synthesis gives about 364,000. The partition instances are ``u_channel_0`` to
``u_channel_7``, and channel k is ``u_channel_k``. Every instance is the same
block with no parameter override. The north row is placed R0 and the south row
MX, so the pins of one LEF face the band in both rows.

Samples enter at the west edge beside the PLL keep-out and reach all eight
partitions and the top's own clock divider through a pipelined spine of equal
depth. Each partition mixes its channel to baseband, decimates it by a power of
two, resamples it by a fractional ratio to eight samples per symbol and halves
it twice more to two samples per symbol. The top collects the symbols and sends
them to the demodulator at the east edge, one symbol per beat. Configuration
packets enter at the north edge, and timing corrections from the demodulator
enter at the east edge.

The filter structures (nonrecursive and recursive CIC stages, cubic B-spline
transposed Farrow resampler with prefilter) follow N. Michael, A. P. Vinod, C.
Moy and J. Palicot, "Design of Multistandard Channelization Accelerators for
Software Defined Radio Handsets", IEEE Transactions on Signal Processing, vol.
59, no. 10, October 2011.

2. Channel partition
====================

2.1 Datapath
------------

Each partition accepts one sample every clk_f cycle without stall and has no
ready toward the spine. A sample with ``in_valid`` low enters the datapath as
zero. Only the CIC ratio and the resampler step change with symbol rate. The
units are listed below in data-flow order, with their word widths in bits,
their latencies in edges of their own clock, and their cells in the first
synthesis against the plan. Words are two's complement, I and Q have separate
paths from the mixer on, and right shifts of signed values are arithmetic.

===============  =====  ==============  ============  ================================================  ======  =====
Unit             Clock  Input           Output        Latency                                           Cells   Plan
===============  =====  ==============  ============  ================================================  ======  =====
input mask       clk_f  14              14            1
NCO              clk_f  32 (frequency)  16 (I and Q)  4                                                 2,055   3,000
mixer            clk_f  14 x 16         16            3                                                 2,757   2,500
halving stage 1  clk_f  16              21            5 to the first tap                                1,484   2,500
halving stage 2  clk_h  21              18            1 capture and 5 to the first tap                  2,014   2,000
CIC              clk_q  18              20            1 capture, output 1 after the decimation edge     6,501   4,000
prefilter        clk_q  20              16            8                                                 2,559   1,800
resampler        clk_q  16              17            5                                                 12,435  5,000
halfband         clk_q  17              17            2 after the pair's second sample leaves the FIFO  1,689   1,500
shaping FIR      clk_q  17              17            SHAPING_TAPS / 2 + 4 after the halfband output    9,288   4,000
control          clk_q                                                                                  1,114   700
output gain      clk_q  17              16            18 after the mid-symbol sample                    1,266
===============  =====  ==============  ============  ================================================  ======  =====

The first synthesis of the partition (Yosys, flat, ASAP7 LVT at SS) gives
43,171 cells with 6,021 flip-flops and 5,708 um2 of cell area, against the
26,000 cells planned. The unit figures come from a hierarchical run of the same
script and add up to 43,919, with 85 cells more in the divider, the reset
release and the glue. The resampler, the shaping FIR and the CIC take 28,000 of
them. About 5,100 cells are inverters behind the flip-flops, because the kit's
flip-flops that have a scan version have only an inverted output, and 1,750 are
buffers.

The first synthesis was run with the planned ``SHAPING_TAPS`` of 32. The length
was then set to 24, the accepted length that comes nearest 26,000 cells, and at
24 taps the flat synthesis gives 41,595 cells (5,470 um2), still 60% over the
plan. The excess is in storage and multipliers that the function needs, and
both levels stay inside the size limits (1.5 times 52,000 and 28,000 cells).

2.2 Symbol rates
----------------

For a symbol rate S in ksym/s the decimation from clk_f to the resampler output
at eight samples per symbol is D = 1,125,000 / (8 S). Its power-of-two part
P = 2^floor(log2 D) is taken by the two halving stages and the CIC, so the CIC
ratio is R = P / 4. The resampler takes the rest, r = D / P, and is programmed
with its reciprocal STEP = P / D. Over the rate range D spans 27.47 to 878.9,
so P is 16 to 512 and R is 4 to 128.

P changes where D is a power of two, at 274.66, 549.32, 1,098.63, 2,197.27 and
4,394.53 ksym/s. Just below such a boundary r is close to 1, and just above it
r is close to 2. The following table gives the settings for a representative
set of rates. The STEP register holds round(2^24 x P / D). Intervals are in
clk_q cycles, with one CIC output every R cycles, one resampler output every
D / 4 cycles and one output sample every D cycles (two samples per beat).

==========  =======  ===  ===  =========  ========  ========  ============  =============  =============
S (ksym/s)  D        P    R    CIC_RATIO  r         STEP      STEP (Q1.24)  Resampler out  Output sample
==========  =======  ===  ===  =========  ========  ========  ============  =============  =============
160         878.906  512  128  7          1.716614  0.582542  0x095217D     219.73         878.91
320         439.453  256  64   6          1.716614  0.582542  0x095217D     109.86         439.45
640         219.727  128  32   5          1.716614  0.582542  0x095217D     54.93          219.73
1,280       109.863  64   16   4          1.716614  0.582542  0x095217D     27.47          109.86
2,560       54.932   32   8    3          1.716614  0.582542  0x095217D     13.73          54.93
4,394       32.004   32   8    3          1.000121  0.999879  0x0FFF814     8.00           32.00
4,395       31.997   16   4    2          1.999787  0.500053  0x080037F     8.00           32.00
5,120       27.466   16   4    2          1.716614  0.582542  0x095217D     6.87           27.47
==========  =======  ===  ===  =========  ========  ========  ============  =============  =============

The rates 4,394 and 4,395 ksym/s lie on either side of the boundary at 4,394.53
ksym/s and are the test points for a change of P. At 5,120 ksym/s a channel
emits one sample every 27.47 clk_q cycles.

2.3 NCO and mixer
-----------------

The NCO adds the frequency word F to its 32-bit phase every clk_f cycle. F is
NCO_FREQ plus the modem's frequency offset times 2^10 from the burst's start
on. The channel centre is NCO_FREQ / 2^32 x 1,125 MHz (a step of 0.262 Hz), and
the offset has a step of 268.2 Hz and a range of plus or minus 137.3 kHz. The
accumulator is split into two 16-bit halves. The low half and its carry are
registered at one edge and the upper half one edge later, so that the carry
chain closes at clk_f. The accumulator is cleared by the reset.

Only the upper 16 bits of the phase address the sine path, as the quadrant
q = [15:14], the table address [13:7] and the fine phase f = [6:0]. The table
holds T[i] = round(32767 sin((i + 0.5) pi / 256)) in 128 entries of 15 bits and
is read at i and 127 - i to give S and C. The fine phase corrects them
linearly, with pi taken as 201 / 64:

* s = ((2f - 127) x 201 + 32) >> 6
* sin = ((S << 11) + (C >> 5) x s + 1024) >> 11
* cos = ((C << 11) - (S >> 5) x s + 1024) >> 11

The quadrant then selects the NCO outputs as listed below. The peak is 32767.
Over all 65,536 phases each component is within 1.68 LSB of
32767 e^(-j (theta + 1/2)) and within 2.85 LSB of 32767 e^(-j theta), with
theta in units of 2 pi / 2^16.

========  ========  ========
Quadrant  I         Q
========  ========  ========
0         cos       -sin
1         -sin      -cos
2         -cos      sin
3         sin       cos
========  ========  ========

The sample captured at edge n is mixed with the phase
theta(n) = Phi(n - 4) >> 16, where Phi(m) is the sum modulo 2^32 of the
frequency words before edges 0 to m - 1 and edge 0 is the partition's release
edge. The mixer forms x cos and -x sin, each rounded as (x c + 2^12) >> 13, and
registers the products of sample n at edge n + 4. A frequency word that is
first on the NCO's input at q-cycle k is first used in the phase step from
sample 4k + 1 to sample 4k + 2, counted without a sync since the release. A
write of NCO_FREQ captured on ``ctl_`` at q-cycle c is on the NCO's input at
q-cycle c + 3.

2.4 Decimator
-------------

The two halving stages each compute (1 + z^-1)^5 and keep every second output.
The first runs on clk_f in full precision, from 16 to 21 bits. The second runs
on clk_h and shifts its sum right by 8 bits (floor) to 18 bits.

The CIC is a fifth-order recursive CIC with ratio R from 4 to 128, set by
CIC_RATIO as log2 R (codes 0 and 1 act as 2). Its input is shifted left by 5
log2(128 / R) bits (0 to 25), so that its gain is 128^5 = 2^35 at every ratio
and every ratio fills the word pruned for R = 128. A full-scale ADC tone at the
channel centre gives a magnitude of 0.99986 x 2^18 at the 20-bit output for
every R, which is half of full scale and leaves one bit of headroom for the
stages before the gain. The pruning follows Hogenauer for R = 128, 18 input
bits and 20 output bits. The bits dropped before each stage are listed below.

=====  ===================  ============  =====
Stage  Dropped LSBs before  Width (bits)  Note
=====  ===================  ============  =====
I1     0                    53
I2     7                    46
I3     13                   40
I4     19                   34
I5     24                   29
C1     27                   26
C2     28                   25
C3     29                   24
C4     30                   23
C5     30                   23            output = C5 >> 3, bits [52:33] of the full word
=====  ===================  ============  =====

All CIC arithmetic wraps. The integrators are registered one after another,
each adding the previous stage's registered value, and comb 1 takes I5 as
registered before the decimation edge. Combs 1 and 2 run at the decimation
edge, and combs 3 to 5 and the output register one edge later. The newest
sample in the CIC input captured at a q-edge is the one captured 22 clk_f edges
earlier, in the sense of section 2.3. The CIC restarts at every edge
while its reset is high, at every edge up to q-edge 10 after the release, and
one edge after the ratio it captures changes. Any change of the code restarts
the CIC, also between codes 0, 1 and 2. A restart clears the integrators,
the decimation and output counters and the comb strobe, so an output in flight
is dropped. Its first 5 outputs after a restart hold samples from before it and
are discarded. After a restart at edge r the decimation edges are r + R(i + 1),
and output i is valid after edge r + R(i + 1) + 1, so the first kept output is
valid after edge r + 6R + 1.

The datapath registers before the CIC are not reset. The first CIC input free
of data from before the release is captured at q-edge 10, which is why the CIC
is held in restart until then. After the release the first output is therefore
valid after q-edge 6R + 11 (35 at R = 4, 779 at R = 128). A ratio first seen by
the CIC at q-cycle k restarts it at edge k + 1, the last output at the old
ratio comes at edge k + 1 at the latest, and the first at the new ratio is
valid after q-edge k + 6R + 2. A write of CIC_RATIO captured on ``ctl_`` at
q-cycle c reaches the CIC at q-cycle c + 2.

2.5 Prefilter and resampler
---------------------------

The prefilter takes the CIC output shifted right by 4 bits (16 bits) and is one
fixed symmetric FIR of 7 taps. It combines the correction of the CIC droop with
the cubic B-spline prefilter 6 / (z + 4 + z^-1), fitted by least squares up to
0.1 cycles per sample. The taps h0 (outer) to h3 (centre) are -100, -74, 472
and 769 with an LSB of 2^-10, each with at most three signed digits, and they
sum to 1365, a DC gain of 4/3. The output is sat16((sum + 2^9) >> 10). The taps
are generated by the model into ``rtl/channel/dfe_filter_constants.vh``.

The resampler is a transposed Farrow structure with four cubic B-spline
polynomial branches and separate I and Q multipliers, seven in all. It works on
the fractional interval mu (12 bits, Q0.12) with 16-bit products:

* p1 = x mu >> 12, mu2 = mu mu >> 12, p2 = x mu2 >> 12, p3 = p1 mu2 >> 12
* b0 = x - 3 p1 + 3 p2 - p3, b1 = 4 x - 6 p2 + 3 p3
* b2 = x + 3 p1 + 3 p2 - 3 p3, b3 = p3

The branch sums b0 to b3 are added into four banks of 21 bits, which wrap. The
output is bits [19:3] of bank 0 (17 bits), and the DC gain is 0.75 r.

The fractional accumulator counts in output periods. It is signed, 27 bits wide
with an LSB of 2^-24 output period, and holds values in [-4, 4). mu is bits
[23:12] of the accumulator. At each clk_q edge the accumulator first forms a
base value. The base is the load value at a burst start, and otherwise the
accumulator plus any correction (``tc_data`` shifted left by 9 bits). When a
prefilter output is present, STEP is added to the base to give s, and the
outputs and the new accumulator follow from s as listed below. Without an input
the accumulator takes the base, saturated to [-4, 4).

==============  =======  =================
s               Outputs  New accumulator
==============  =======  =================
below 0         0        0
0 to below 1    0        s
1 to below 2    1        s - 1
2 to below 3    2        s - 2
3 or more       2        1 - 2^-24
==============  =======  =================

Because the step is added per input, mu needs no division by r. A second output
from one input can occur only with a correction and R of 8 or more.

A burst start loads the accumulator with the modem's timing offset (12 bits,
LSB 2^-12 output period, shifted left by 12 bits) less the time since the last
resampler input. That time is counted by adding STEP >> log2 R at the input's
own edge and at each later edge up to the one before the load, j increments in
all, each with the STEP and CIC_RATIO that the partition holds before that
edge, up to 2.0. With no input since a reset, the count starts at 0 at the
partition's release edge. The first input after the load therefore finds the
timing offset plus (R - j) / R x STEP, where j is the number of edges since the
last input, up to the truncation of STEP >> log2 R. The sampling instant does
not depend on where the burst starts against the CIC output.

2.6 Halfband and shaping FIR
----------------------------

Resampler outputs leave on the input that completes them, so the stages after
the resampler see whole input intervals rather than the mean rate. Each of
these stages has a two-entry input FIFO, is sized for the mean interval and
takes one output per input interval without a stall. The intervals at 5,120
ksym/s are listed below in clk_q cycles.

==================================  =======  =======  =====
Point                               Minimum  Maximum  Mean
==================================  =======  =======  =====
resampler output, halfband input    4        8        6.87
halfband output, shaping FIR input  12       16       13.73
shaping FIR output                  24       28       27.47
==================================  =======  =======  =====

The halfband has the fixed taps [-1 0 9 16 9 0 -1] / 32 and keeps every second
output, with the centre tap on the first sample of each pair. Its output is
sat17((y + 16) >> 5).

The shaping FIR is a symmetric root-raised-cosine filter of ``SHAPING_TAPS``
taps (24, accepted 24 to 48) that keeps every second output. It has separate I
and Q multiply lanes, 18-bit pair sums, 34-bit products and a 39-bit
accumulator that wraps, and its output is sat17((acc + 2^14) >> 15). It
finishes an output every SHAPING_TAPS / 2 edges, within the 24-cycle minimum
interval at every accepted length, and never holds an arrival. The coefficients
are signed Q1.15 and are written into a shadow set. COEF_COMMIT makes the
shadow set active at the next output boundary, so an output uses wholly the old
or wholly the new set. A commit that the partition has taken is kept through a
reset, which ends the running output, so the set becomes active at once. A set
of 24 or 32 taps takes one coefficient store word and a set of 48 taps takes
two. The coefficient registers are not reset, and outputs computed before the
first commit are undefined. The default set is a root-raised-cosine with a
roll-off of 0.25 at two samples per symbol and unit DC gain, generated by
``model/coefficients.py``.

Corrections that add more than about one output period per four resampler
inputs can still overrun these stages. The halfband FIFO then drops a sample
written while it is full, and the shaping FIR skips an output that would start
while another is running. If the lost sample is the first of a burst, the burst
gives no beats until the next BURST_START.

2.7 Gain, bursts and output beats
---------------------------------

A burst is started by a write of BURST_LENGTH and then of BURST_START, which
carries the modem's context word. At the edge after BURST_START is captured,
the resampler accumulator is loaded as in section 2.5, a correction captured
with it is discarded, the frequency offset and the gain are latched, and the
beat counter is loaded with BURST_LENGTH. A burst still open at that edge stops
at once without ``out_eob``. The first resampler output whose input is
processed from that edge on is the first sample of the burst. Each load makes
every first-sample flag still in flight stale, and the beat pairing begins
only on a flag made since the latest load. The halfband,
shaping FIR and beat pairing restart their phases with it, so it starts the
first halfband pair, that pair's output starts the first shaping FIR pair, and
that FIR output is the on-time sample of the first beat.

The output gain is the modem's gain (unsigned Q1.9, 1.0 is 512) times STEP,
formed serially at burst start as min(floor(gain x STEP / 2^18), 0xFFFF), an
unsigned Q1.15 value. It is loaded 11 edges after BURST_START is captured and
used for every beat of the burst. Each output sample is
sat16((y x gain + 2^14) >> 15). The prefilter (4/3), resampler (0.75 r) and
halfband (1) together have a DC gain of r, which STEP = 1 / r cancels, so the
DC gain from the CIC output to the beat is the modem's gain times the DC gain
of the shaping set, at every rate. A full-scale ADC tone at the channel centre
gives a level of 16,382 (0.99986 x 2^14) at a gain of 1.0 with a shaping set
of unit DC gain, at every rate once the first beats have passed.

Each output beat carries one symbol as the on-time and mid-symbol samples, each
as 16-bit I and Q. The first beat of a burst carries ``out_sob`` and beat
number BURST_LENGTH carries ``out_eob``, both on one beat for a burst of one
symbol. Samples before the first sample of a burst are not paired into beats,
no beat follows beat BURST_LENGTH until the next BURST_START, and a
BURST_LENGTH of 0 gives a burst without beats. The filters are not cleared at a
burst start, so the first beats carry the filter history of the samples before
it. In the model at 5,120 ksym/s with 32 taps the first beat leaves about 94
q-cycles after BURST_START is captured, and 24 taps shorten the shaping FIR's
latency by four edges.

2.8 Pipeline and loop latency
-----------------------------

The clk_q part of the pipeline is listed below, in clk_q edges from the edge k
at which a CIC output is registered.

=============================  ====================================================
Step                           Edge
=============================  ====================================================
CIC output                     k
prefilter output register      k + 8
resampler output register      k + 13
halfband FIFO write            resampler output + 1
halfband output                pair's second sample read from the FIFO + 2, at least
                               resampler output + 4
shaping FIR write              halfband output + 1
shaping FIR output register    write of the pair's second sample + SHAPING_TAPS / 2 + 3
beat register                  FIR output of the mid-symbol sample + 18
=============================  ====================================================

The demodulator's timing loop assumes at most 7 clk_q cycles from the later of
a correction's arrival and an output's last input sample to that resampler
output. The cycles are counted from the clk_q edge that first samples a
correction at the block's ``tc_`` port, as listed below with the partition
q-cycle t at which the partition captures it.

==========  ==============  =======================================================
clk_q edge  Partition edge  Stage
==========  ==============  =======================================================
1           t - 1           top input register beside the east pins
2           t               partition input register
3           t + 1           fractional accumulator and mu
4           t + 2           mu squared, I and Q times mu
5           t + 3           I and Q times mu squared and mu cubed
6           t + 4           branch sums of the four polynomial branches
7           t + 5           resampler output register
==========  ==============  =======================================================

The loop latency L is 7 clk_q cycles. A correction captured at q-cycle t
changes the first resampler output at edge t + 5 if a prefilter output is in
its register in the same cycle, and otherwise the output of the next input. A
sample in the prefilter output register at edge s reaches the resampler output
register at edge s + 5. The reference model applies each correction at L, so
the testbench compares outputs cycle for cycle, and an assertion in the RTL
checks the bound.

A correction is applied only after the current burst's first beat has left on
``dm_``, because the last corrections for one burst would otherwise steer the
next. The top drops a correction that arrives before that, and the partition
discards one captured with a BURST_START.

2.9 Registers
-------------

The partition registers are written by the top on ``ctl_`` and cannot be read
back. The following table names the unit each one drives. Their fields, reset
values and timing are given in the Alabaster-DFE interface, section 9.

==========  ==============  ====================================================
Address     Name            Drives
==========  ==============  ====================================================
0x00        NCO_FREQ        NCO phase increment
0x01        CIC_RATIO       CIC ratio and input shift, restarts the CIC
0x02        STEP            resampler step and output gain
0x03        BURST_LENGTH    beat count of the next burst
0x04        BURST_START     burst start, timing offset, frequency offset, gain
0x08..0x13  COEF_SHADOW     shaping FIR shadow coefficients
0x14        COEF_COMMIT     shadow set becomes active
==========  ==============  ====================================================

3. Top
======

3.1 Units
---------

The top contains the units below. All but the spine run on the top's clk_q. The
cell counts are from a synthesis of the top's own logic (Yosys, ASAP7 RVT at
SS, with the partitions and SRAMs as black boxes) and hold 6,448 flip-flops and
101 clock gates. The flow's first synthesis of the top gives 18,861 cells,
against the 14,000 planned.

=====================  ============================================================================  ======
Unit                   Function                                                                      Cells
=====================  ============================================================================  ======
sample spine           ``adc_`` to all eight partitions and the top's divider, clk_f, equal depth    219
reset and divider      reset synchronizer, block reset hold, the top's clk_q divider, phase outputs  77
correction router      ``tc_`` to its channel by tag, gated per channel                              100
configuration decoder  packets on ``cfg_in_``, responses on ``cfg_out_``, registers, read-back       3,939
burst scheduler        32-bit timestamp, four bursts queued per channel                              4,536
memory interface       context SRAMs, coefficient store, staging, load engine, ``ctl_`` registers    3,945
output arbiter         per-channel FIFOs of four beats, round robin onto ``dm_``                     5,542
total                                                                                                18,358
=====================  ============================================================================  ======

3.2 Sample spine
----------------

The spine carries ``adc_data``, ``adc_valid``, ``adc_sync`` and the reset
request of each channel on clk_f. Its registers are listed below, counted in
clk_f edges from edge E, at which the port register captures a sample.

=========================================  ========  ==============================
Register                                   Edge      Placed
=========================================  ========  ==============================
port register                              E         beside the west pins
keep-out stage                             E + 1     at the keep-out's east side
column-pair stage                          E + 2     one for each pair of columns
column stage                               E + 3     one for each column
partition ``in_`` register, top's sync     E + 4     in each partition, in the top
=========================================  ========  ==============================

The column stage of column c (0 to 3) drives channels c and c + 4, and the
column-pair stage p drives columns 2p and 2p + 1. The top's own divider takes
its sync through a register at the same depth as the partitions' ``in_``
registers, so all 17 dividers load phase 0 at the same clk_f edge.

3.3 Configuration decoder
-------------------------

The decoder takes one packet at a time from ``cfg_in_`` and answers every
packet on ``cfg_out_``. It writes global and channel registers, context words
and coefficient words, queues bursts and coefficient loads, and reads back
registers and context words. Channel registers are read from the top's copies
of what it wrote. The decoder is not reset by a channel reset and never stalls
on one. The packet format is given in the Alabaster-DFE interface, section 5.

3.4 Burst scheduler
-------------------

The scheduler keeps a 32-bit timestamp (TIMESTAMP) that counts clk_q cycles
from the release of the block reset. A BURST packet names the modem, the length
in symbols and the start timestamp. It is checked at acceptance against a
minimum lead of 8 clk_q cycles and queued, four deep per channel. When the
entry at the head of a queue reaches its start time, the scheduler reads the
modem's context word from the channel's context SRAM and writes BURST_LENGTH
and then BURST_START to the partition on ``ctl_``. The partition starts the
burst K = 3 clk_q cycles after the cycle of the timestamp match. The head is
not examined while its channel is held or in the three cycles after a start on
its channel, so bursts of one channel start at least four cycles apart.

Start times are compared as the signed 32-bit difference of start and
timestamp, so the comparison holds across the wrap of the timestamp. An entry
whose start has passed while it waited behind another is dropped at the head.
An unsigned comparison would hold such an entry until the timestamp wraps,
which blocks the channel for 2^32 clk_q cycles (15.3 s). The exact rules are
given in the Alabaster-DFE interface, section 7.

3.5 Memories
------------

The memories are kit macros behind wrappers, as listed below. Both kinds are
single-port and have no write mask.

====================  ===================  =====  ============  ==========================================
Memory                Macro                Count  Size (um)     Content
====================  ===================  =====  ============  ==========================================
context               ``fakeram7_256x32``  8      8.36 x 42.0   one word per modem, one SRAM per channel
coefficient store     ``fakeram7_64x256``  1      33.25 x 46.8  one symmetric set of up to 32 taps per word
====================  ===================  =====  ============  ==========================================

A burst-start read has priority on a context SRAM, and a configuration access
to the same SRAM in that cycle waits one cycle. The kit's behavioural model of
``fakeram7_256x32`` combines a write with the old word by OR, so simulation
uses a model in which a write replaces the word, as the macro's function does.

Coefficient words are assembled in a staging register of seven 32-bit slices
and written to the store, together with the eighth slice, in one cycle. A store
word is busy from the first slice written to it to its last, and a load of a
busy set waits. One load engine copies a set into a partition's shadow
registers over ``ctl_`` and then commits it, and a store write to the set
during the load restarts it. The partition commits a loaded set at an output
boundary, so a load delivers the whole old or the whole new set. The details
are given in the Alabaster-DFE interface, section 6.4.

3.6 Correction router
---------------------

The router captures ``tc_`` in the top's input register beside the east pins.
``tc_data`` goes to all eight partitions from one register, and ``tc_chan`` is
decoded into one strobe per channel. A correction is forwarded to partition k
only while corrections are enabled for channel k. They are enabled from the
cycle after the first beat (``dm_sob``) of that channel's latest burst
transfers on ``dm_``, and disabled from the start cycle of that channel's next
burst, so the last correction for a burst reaches the partition before the next
BURST_START. The arbiter marks a captured beat as current unless its channel
started a burst in that cycle or the four before it, because the partition
takes BURST_START at q-edge T + 3 and its beats up to cycle T + 3 belong to the
earlier burst. A burst start or a channel reset clears the mark of every held
beat of the channel, and only a current first beat enables corrections.

3.7 Output arbiter
------------------

The arbiter captures each partition's ``out_`` signals in a plain register and
keeps a FIFO of four beats per channel, served round robin onto ``dm_``. The
depth is derived from a stall of ``dm_ready`` for up to 150 clk_q cycles with
all eight channels at 5,120 ksym/s. Beats of one channel are then at least 48
clk_q cycles apart (two shaping FIR outputs at the 24-cycle minimum), so at
most four arrive during such a stall and none is lost.

When a FIFO is full, the arriving beat is dropped and counted, the channel's
overflow flag is set, and the rest of that burst is discarded. If the burst is
open, a closing beat with ``dm_eob`` and ``dm_abort`` set and zero data follows
once the channel's FIFO is empty. A burst cut short by the next burst start on
its channel, or by a channel reset, gets the same closing beat. A channel
reset replaces a pending closing beat with one for the burst that is open on
``dm_``, if any, and that beat is sent while the channel is held. The exact
rules are given in the
Alabaster-DFE interface, section 4.3.

The top's register banks (FIFO and queue entries, staging slices, ``ctl_``
registers, wide copies, packet registers and the ``dm_`` data register) are
loaded through clock gates whose test enable is ``scan_en``, instead of through
multiplexers.

4. Clocks
=========

4.1 Clock domains
-----------------

All clocks are synchronous in functional mode. Their names and figures are
given below.

============  ================================  ===========  =====================  ======
Clock         Source                            Period (ps)  Uncertainty (ps)       Mode
                                                             setup / hold
============  ================================  ===========  =====================  ======
``clk_f``     port ``clk_f``, west edge         888.9        25 / 8                 func
``clk_h``     clk_f / 2, in each partition      1,777.8      50 / 8                 func
``clk_q``     clk_f / 4, in each partition      3,555.6      100 / 8                func
              and in the top
``scan_clk``  port ``clk_f`` at 100 MHz         10,000       100 / 8                shift
============  ================================  ===========  =====================  ======

4.2 Dividers
------------

Each partition divides clk_f into clk_h and clk_q, and the top divides it into
its own clk_q, which makes 17 dividers in all. A divider is a two-bit phase
counter on clk_f that drives clock-gate cells (ICG) on clk_f, and the two
dividers of a partition share one counter. The counter counts up every clk_f
cycle and loads 0 on a sync. The clk_q gate is enabled while the phase is 3 and
the clk_h gate while the phase is odd, so clk_h and clk_q are gated pulses of
clk_f with 25% and 12.5% duty. A clk_q rising edge comes at the clk_f edge at
which the phase goes from 3 to 0. The generated clocks ``clk_h`` and ``clk_q``
are defined on the gate outputs. A divided clock is thus one gate from the same
clk_f root as the clk_f sinks, which keeps the divider's latency inside the
skew and insertion targets. The counters are never reset, and no clock mux is
placed in the clk_f path.

4.3 Sync
--------

``adc_sync`` travels with the samples through the spine to all 17 dividers at
equal depth. For a sync captured at the port at clk_f edge S, every divider
loads phase 0 at edge S + 5, and the first clk_q rising edge after the sync is
at edge S + 9.

A sync that finds a divider in phase changes nothing. A sync that finds it out
of phase only stretches the current period, never shortens it. The clk_q period
in which the sync lands lasts 5, 6 or 7 clk_f cycles and the clk_h period at
most 3, so no register sees a period shorter than its clock's.

``q_phase_north`` and ``q_phase_east`` are registered on clk_f from the top's
divider and are high in the clk_f cycle that ends at each clk_q rising edge
(while the phase is 3). Like the dividers they are never reset, so they mark
every clk_q edge, during a reset too, and the first mark after a sync is in the
clk_f cycle that ends at S + 9. They give the ``cfg_`` and ``dm_``/``tc_``
interfaces the phase of their clock at the block boundary. Inside the block,
the phase at each partition's clk_q ports follows from ``in_sync``.

4.4 Scan clock
--------------

In shift mode ``scan_clk`` is driven on the ``clk_f`` port at 100 MHz. The
gates' test enable is ``scan_en``, so every divider passes clk_f unchanged
during shift and every scanned register is clocked from the one port.

5. Resets
=========

5.1 Block reset
---------------

``rst_n`` is the only asynchronous input. A two-stage synchronizer on clk_f in
the top asserts the block reset at once and releases it on clk_f. A three-bit
release counter on clk_f is cleared by the block reset, starts counting at the
edge after the port register holds the first ``adc_sync`` (edge S + 1) and
stops at 7 (edge S + 7). The block is held until the counter has stopped. Until
then the top holds every partition in reset, keeps every port closed and keeps
its own clk_q logic in reset. The block therefore leaves reset only after its
first sync, with all 17 dividers in phase.

The reset request of channel k enters the spine at the keep-out stage. It is
set while the block is held or bit k of CHANNEL_RESET is set, and it travels at
the spine's depth to the partition's ``in_reset`` register and to a copy in the
top. After the first sync the partitions' ``in_reset`` pins fall at edge S + 10
and their ``in_reset`` registers and the top's copy at edge S + 11. The top
releases its clk_q logic from the copy by the same rule as a partition (section
5.3), so the top and every partition are released at clk_f edge S + 13 (q-edge
0), hold their reset state in cycle 0 and run from q-edge 1.

The request falls at S + 11 so that the partition's release sees the first
clk_q edge of the new phase (S + 9) with its hold still set. Every fall from
S + 8 to S + 11 gives the same release, and S + 11 also keeps a known clk_q
edge inside the reset when the sync lasts up to four clk_f cycles or a second
sync follows within three edges. The same timing holds after every later block
reset, counted from that reset's phasing sync.

The dividers and the sync pipeline are never reset, neither by ``rst_n`` after
the synchronizer nor by a channel reset, so a sync is never lost in a reset.
The memories keep their contents through every reset.

5.2 Channel reset
-----------------

A channel reset is set and cleared by configuration (CHANNEL_RESET). It resets
one partition through its ``in_reset`` pin, and the top's logic for that
channel (output FIFO, burst queue, correction enable, ``ctl_`` registers,
pending writes and coefficient loads) in the same way as the block reset. A
channel reset during an open burst first queues the closing beat described in
section 3.7. The configuration decoder is not reset by a channel reset and
never stalls on one. It answers a packet for a channel in reset with an error
response and consumes its payload.

5.3 Release in a partition
--------------------------

Inside a partition, one reset register on clk_f drives one reset register in
each domain. The clk_f register is set one edge after ``in_reset`` is captured
high, and cleared at the first edge at which the divider phase is 2, the
divider does not load phase 0 at that edge, and a clk_q edge has already seen
it set. The last condition keeps the
clk_q reset high for at least one clk_q cycle, even for an ``in_reset`` of one
clk_f cycle. The clk_f, clk_h and clk_q resets are plain captures of it on
their own clocks. Assertion therefore waits for no phase, and all three resets
fall together at the next edge, which is a clk_q edge. That edge is the
partition's release edge (q-cycle 0). The logic sees the reset at the release
edge and runs from the next edge of its clock. After the block reset the
release edge is clk_f edge S + 13, so partition q-cycle k is the top's q-edge
k. The divider, the sync path, the input registers and the datapath pipelines
are not reset. They are flushed by the data, and the CIC restart keeps their
contents from before the release out of every kept output. No reset acts on one
clock domain alone, and there is no reset of clk_f, clk_h or clk_q logic by
itself.

No port accepts a transfer while the logic behind it is in reset. The effect of
each reset at the ports, with its timing, is given in the Alabaster-DFE
interface, section 10.

6. Modes and scan
=================

The modes are ``func`` and ``shift``. Every register is scanned except the two
stages of the reset synchronizer. ASAP7 has no scan flop with an asynchronous
reset, so every other register has a synchronous reset or none. Clock gates are
ICG wrappers with ``scan_en`` as their test enable. The RTL holds plain
flip-flops, and the flow swaps each for the scan flip-flop of the same drive
and threshold voltage at the floorplan, with ``scan_en`` on its scan enable.
The kit's scan flip-flops have only an inverted output.

Each partition has four scan chains on ``scan_in[3:0]`` and ``scan_out[3:0]``
at its north or south edge. The top has 36 chain ports, in which bits [4k+3:4k]
belong to partition k and bits [35:32] are the top's own chains at the west
edge. The flow stitches the chains after global placement. Each scan
flip-flop's inverted output drives the next scan input, and a lockup latch
(transparent low, clocked by the launching tree) is placed where a chain passes
from one clock tree to another. The flow records every chain's order, length
and inversions in ``build/LEVEL/scan_chains.json`` for the scan shift
simulation. In the current layout the partition's four chains hold 1,435,
1,424, 1,430 and 1,429 flip-flops, and the top's own four chains 1,611 or 1,612
each.

7. Crossings
============

Every path among clk_f, clk_h and clk_q, including the top's clk_q against each
partition's clk_q, is timed as synchronous at both corners (SS and FF). There
is no false path or clock group among them. A crossing goes register to
register with no logic between and is timed in one clk_f period.

In the partition's Liberty view its clk_q ports are timed against its clk_f
pin, so the top's constraints give those pins a multicycle by direction. The
pins captured inside the partition (``ctl_``, ``tc_``) get setup 4 and hold 3
with ``-end``, and the pins launched inside it (``out_``) get setup 4 and hold
3 with ``-start``. The reason is that all dividers are in phase, which a
testbench assertion checks after every sync. A single pair without a direction
would leave hold on the input pins unchecked and fail hold on every output pin.
The flat timing script times the true clocks without these multicycles and
writes the crossing report, and the top's slack on those pins must agree with
it.

The constraints define ``clk_h`` and ``clk_q`` as generated clocks on the gate
outputs, with the clk_f edges 1, 2 and 5 for clk_h and 1, 2 and 9 for clk_q.
Timing uses an on-chip variation derate of 5% on cells and nets, and of 10% on
the SRAMs, whose timing views are typical only. In shift mode ``scan_en`` is
set to 1 and ``scan_clk`` is defined on the ``clk_f`` port, and in functional
mode ``scan_en`` is set to 0.

8. Floorplan
============

8.1 Partition outline
---------------------

The partition is sized from its synthesis for 58% utilization. Its core area is
the cell area after the scan flip-flops are swapped in, divided by 0.58, in the
proportions 5:4 of the planned 100 x 80 um block. The core height is rounded up
to whole groups of four rows (1.08 um) and the width to a multiple of 0.432 um,
so that the block lands on the top's sites and signal tracks. A margin of 1.08
um surrounds the core. The flow recomputes the outline from the synthesized
area at every run, and the current synthesis gives the figures below.

====================================================  ==================================
Quantity                                              Value
====================================================  ==================================
cell area after the scan swap                         5,883.3 um2
core area at 58%                                      10,143.6 um2
core height, sqrt(area / 1.25) rounded up to 1.08 um  90.720 um (84 groups of four rows)
core width, 1.25 x height rounded up to 0.432 um      113.616 um
partition, core and 1.08 um margin                    115.776 x 92.880 um
core utilization                                      57.1%
====================================================  ==================================

After placement the flow adds the clock tree, the hold buffers of both modes
and the setup repairs, so the figure rises by the end of the flow. The figures
of the runs are listed below. Utilization counts standard cells, taps and
macros over the core area, without fill. The figures of the floorplan, the
tree and the shift-mode repair were measured on the stage databases of the run
of acd65dc, and that of the routed hold ECO follows from its cell counts. The
others come from the stage reports and the run records.

===================================  ===========  ===========  ===================================
Stage                                Partition    Top          Run
===================================  ===========  ===========  ===================================
floorplan, with taps                 57.3%        71.9%        acd65dc, clean checkout
placement                            57.0%        72.0%        acd65dc, clean checkout
clock tree                           57.8%        72.2%        acd65dc, clean checkout
shift-mode hold repair               58.5%        72.2%        acd65dc, clean checkout
functional setup and hold repair     59.7%        72.6%        acd65dc, clean checkout
global route and its repair          59.7%        72.6%        acd65dc, clean checkout
final, without fill                  59.7%        72.6%        acd65dc, clean checkout
routed hold ECO (983 delay cells)                 72.7%        6ee5ca4 on the routed top of acd65dc
placement                            57.1%                     c4df15a flow
final, without fill                  59.1%                     c4df15a flow
global route                                      72.7%        3aa9d25, clean checkout
final, without fill                  59.1%                     3aa9d25, clean checkout
===================================  ===========  ===========  ===================================

The outline is never rounded down, so the cells fill at most 58% of the core
before the taps. Rounding the height up to a group of rows also widens the core
through the aspect ratio, and with the width's own rounding the core can be up
to 2.8% larger than the sizing asks, which gives 56.4%. The taps add 0.4 point,
and the port buffers and resizing of placement moved the figure by 0.3 point in
the run of acd65dc (57.3% to 57.0%). A placed partition must therefore lie from
56% to 59%, which the floorplan check enforces. After placement the tree alone
adds 0.8 point, and the tree, hold buffers and repairs together added 2.0
points (c4df15a) and 2.8 points (acd65dc). The final layout must therefore lie
from 57% (the lowest placement plus the tree) to 62% (the highest placement
plus 3 points), which the layout check enforces. A final figure above that
window means that the repairs add more than any routed run has. The shift-mode
repair with a 25 ps margin, which was tried and dropped, would have added about
4.3 points with its 6,059 buffers. The top's figure is mostly macros (90,391 of
95,329 um2 at the end of the run of acd65dc), so the top has no window.

The partition's pins are on its south edge, which faces the band in the north
row (R0) and again in the mirrored south row (MX). They follow the data flow
from west to east: ``in_`` over 4% to 40% of the width, ``clk_f`` at the middle
on M5, ``ctl_`` and ``tc_`` over 56% to 76%, and ``out_`` over 78% to 98%. The
scan ports are on the north edge, over 40% to 60%. Signals are routed on M2 to
M6 and the clock on M4 to M6.

8.2 Block outline
-----------------

The die is a rectangle of about 2:1 with the partitions in two rows of four and
the top's band between them. Four partitions and three channels across, and two
partition rows and the band, make the die, with an edge margin around them. The
channel is the planned 10 um rounded up to the 0.432 um grid. The figures are
listed below.

==============================================  ====================================================================
Item                                            Figure
==============================================  ====================================================================
channel between partitions                      10.368 um (24 x 0.432 um, limit 12 um)
edge margin                                     4.32 um
band                                            70.0 um high, from 97.2 to 167.2 um
die width, 2 x 4.32 + 4 x 115.776 + 3 x 10.368  502.848 um
die height, 2 x 4.32 + 2 x 92.880 + 70.0        264.400 um
aspect                                          1.90:1
keep-out                                        40 um deep, 50 um high, centred on the west edge (107.2 to 157.2 um)
==============================================  ====================================================================

Column c holds channel c in the north row (R0) and channel c + 4 in the south
row (MX). The keep-out holds the ADC's sampling-clock PLL and lies inside the
band. It has a hard placement blockage and routing obstructions on M1 to M5, so
nothing below M6 crosses it.

8.3 Band and memories
---------------------

The SRAMs block M1 to M4 over their whole area and have all pins on one 42.0 or
46.8 um edge, so they are placed R0 or MY only, straddling the band's centre
line. The band holds the keep-out (50 um) and the SRAMs on its centre line, and
leaves 11.6 um of rows above and below the coefficient store (46.8 um) and 14.0
um above and below the context SRAMs (42.0 um) for the spine stages and the
top's logic.

The context SRAMs of a column stand side by side under it, with their pin edges
facing each other across a 10 um strip for the column's memory logic. The north
channel's SRAM is on the west (MY, pins east) and the south channel's on the
east (R0, pins west). Column 0's pair is moved east of the keep-out with a halo
of 2 um, so its strip is centred at least 55.36 um from the west edge. The
coefficient store is placed R0 at the die centre, below the ``cfg_`` pins.

8.4 Block pins
--------------

The block's pins are placed by interface as follows.

* West: ``adc_`` beside the keep-out's north side, ``clk_f`` and ``rst_n``
  beside its south side, and the top's own scan ports over the north row.
* East, in the band: ``tc_``, then ``dm_`` and ``q_phase_east``.
* North, in the centre channel: ``cfg_`` and ``q_phase_north``.
* North and south: the scan ports of each partition, over that partition.

8.5 Spine and clock trunk
-------------------------

The spine enters beside the keep-out and runs east along the band on M6, with
its stages at the keep-out's east side, at the column pairs and at each column.
Its longest hop is about 285 um in the planned die, which takes about 380 ps of
the 889 ps period. clk_f enters on the same side, and its trunk also runs on M6
where it crosses macros.

9. Clock tree
=============

The clock targets are listed below. Insertion delay is counted from the
``clk_f`` port, and its limits match the ADC retimer and demodulator trees on
the same PLL.

=====================================================  ======
Target                                                 Limit
=====================================================  ======
skew per domain within a partition                     80 ps
skew per domain across the block                       100 ps
skew between clk_f and a divided clock at a crossing   100 ps
insertion delay, clk_f                                 595 ps
insertion delay, clk_h and clk_q                       714 ps
=====================================================  ======

The insertion limits are split between the levels as follows, in ps. The top's
trunk is balanced so that every partition's ``clk_f`` pin sees the same
latency. The margin left at the top is 35 ps for clk_f and 114 ps for the
divided clocks.

============================  =====  =========  =====  ======
Clock                         Trunk  Partition  Total  Limit
============================  =====  =========  =====  ======
clk_f                         300    260        560    595
clk_h, clk_q                  300    300        600    714
============================  =====  =========  =====  ======

In the planned die the trunk to the farthest partition pin is about 250 ps with
large or LVT repeaters (about 390 ps with BUFx4), so it needs the large
repeaters. The ICG and buffer delays scale alike from SS to FF, so the divided
clocks track clk_f at both corners.

Before the partition's tree is built, the flow swaps every clock gate for ICGx4
(LVT) and moves the divider's gates, enable logic and phase register beside the
partition's ``clk_f`` pin. The tree builder balances each gated branch alone,
and clk_q, two gates deep, came out about 200 ps later than clk_f. The flow
therefore adds BUFx12f buffers at the roots of the clk_f and clk_h branches
until their mean latency is within 30 ps of clk_q's. The partition's tree then
has the latencies below in ps, from placement parasitics. The spread between
clk_f and clk_q is 68.6 ps at SS and 80.9 ps at FF.

=====  ==========  =======  ==========  =======  ==========  ==========
Clock  SS minimum  SS mean  SS maximum  SS skew  FF minimum  FF maximum
=====  ==========  =======  ==========  =======  ==========  ==========
clk_f  223.7       230.7    245.0       21.3     130.0       139.4
clk_h  260.1       264.4    269.9       9.8      189.8       196.6
clk_q  262.8       280.1    292.3       29.4     193.5       210.9
=====  ==========  =======  ==========  =======  ==========  ==========

On the routed partition, with one extraction read for both corners, the clock
tree check gives a skew of 22.5 ps (clk_f), 11.1 ps (clk_h) and 30.9 ps (clk_q)
at SS, insertion delays of 228.6, 273.2 and 292.3 ps, and a skew at crossing
registers of 77.1 ps at SS and 49.2 ps at FF. These are previews before the
sign-off run.

The top's tree is built in two parts. The tree builder sees only the top's own
sinks, because the partitions' ``clk_f`` pins are taken off the port net before
it runs. The partitions then hang on a placed trunk of nine SLVT buffers, which
runs from the port east along the band's south side to its centre, out to the
two quarter points, and up to one tap per column in the strip between the
column's context SRAMs. Each tap drives its column's north and south pins,
35 um away. Every partition pin is therefore the same wire length and number of
buffers from the port. Each SRAM clock pin is driven by a buffer of its own
from the leaf of its nearest register, because its 25 fF pin would otherwise
slow that leaf.

The top's registers talk to registers inside the partitions, so the top's tree
is aligned with the partitions' registers, not with their pins. The flow adds
BUFx12f delay in four steps, each measured at SS on placement parasitics:

1. at the early leaves of the clk_q and clk_f register branches, until every
   leaf is within 24 ps of the latest;
2. ahead of each early clock gate, until every gated group is within 24 ps of
   the latest;
3. ahead of the divider's gate or of the clk_f register branch, until the top's
   clk_q trails its clk_f as the partition's does (48.6 ps);
4. ahead of the whole top tree, or of the trunk, until the top's clk_q
   registers are within 20 ps of the partitions' clk_q registers.

The partition's register latency is read from its routed run's clock report,
less its port driver, which its timing view leaves out. On the first trunk
(commit and run in the run records) the partition pins came out at 308.0 to
309.5 ps at SS, 8 ps over the 300 ps planned for the trunk, and the top's
registers as below, in ps.

=====  ==========  =======  ==========  ==========  =======  ==========
Clock  SS minimum  SS mean  SS maximum  FF minimum  FF mean  FF maximum
=====  ==========  =======  ==========  ==========  =======  ==========
clk_f  471.1       485.0    517.9       304.6       312.8    350.8
clk_q  518.2       541.5    578.1       398.6       416.9    459.4
=====  ==========  =======  ==========  ==========  =======  ==========

At SS the top's clk_f and clk_q registers lie within 107 ps of each other. At
FF they lie 155 ps apart, because the BUFx12f chains that delay clk_f shrink
more from SS to FF than the gate and tree of clk_q do.

The latency of a register is the mean of the early and late arrival at its
clock pin, so without the 5% derates, less the time of the clock edge, so a
divided clock counts from the ``clk_f`` port. Clock gates are part of the tree,
not sinks, and the SRAMs' clock pins count as clk_q sinks. The skew of a domain
is its largest latency less its smallest. Within a partition the limit of 80 ps
applies per domain, and across the block 100 ps applies per domain over all
partitions together, with the top's clk_q and every partition's clk_q taken as
one domain. The skew at crossing registers is the difference of capture and
launch latency over every timed path between two clocks.

10. Power
=========

Partitions route signals on M1 to M6 and the top on M1 to M7, with M8 and M9
for the top's power. The grids are listed below.

=========  ==============================================================
Level      Grid
=========  ==============================================================
partition  M1 and M2 rails, M5 straps 0.12 um wide at 2.16 um, M6 straps
           0.288 um wide at 4.32 um, which are the partition's supply pins
top        M1 and M2 rails, M5 and M6 straps, M7 straps 0.544 um wide at
           10.8 um, M8 and M9 straps 1.6 um wide at 21.6 um with the supply
           pins on M9
=========  ==============================================================

The top joins each partition's M6 straps from M7, and each SRAM by M5 straps
over its M4 supply bars.

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add. The partition is allowed 1.0% and the top 2.0%, with each SRAM
taken at 1.5 mW. A hardened partition is a macro at the top, so the top's
IR-drop run applies each partition's full-rate workload power at its M6 supply
pins, and the run fails if any macro has no load. At most 35% of the cells of
each level are SLVT.

11. Verification
================

The reference model is written in Python with numpy. It models the partition
and the top cycle for cycle, closes the loop between them (beats out, forwarded
corrections back), and generates the test vectors in ``tests/cases``. Each
testbench is self-checking. It compares every beat of ``out_`` or ``dm_`` and
every response word with the model, at its exact edge, and checks without the
model the clock phase on every clk_f cycle, the holding of data while not
ready, the burst framing, and the closed ports in every reset. A run is
selected by ``+test=NAME``.

The partition's testbench (``tb/dfe_channel_tb.sv``) has the runs below.

========================  ===========  ================================================================================
Run                       clk_f edges  Content
========================  ===========  ================================================================================
``partition_rate_high``   5,600        5,120 ksym/s, bursts of 5, 6, 1 and 0 beats back to back, a correction in every
                                       clk_q cycle including the burst-start cycles, invalid samples, four coefficient
                                       loads and an NCO_FREQ write during a burst, writes to unused addresses
``partition_rate_low``    54,000       160 ksym/s (R = 128), full-scale tone, a correction in every cycle with leaps
                                       that give two outputs and no output per input, output peak above 90% of the
                                       model's
``partition_reset``       6,400        ``in_reset`` in mid-burst, a sync out of phase during the reset, writes and a
                                       correction in the last q-cycle of the reset (ignored) and the first after the
                                       release (taken)
``partition_sync``        4,200        syncs in phase and 1, 2 and 3 clk_f cycles late during a burst
``partition_rates``       30,400       1,280, 640 and 320 ksym/s in turn (R = 16, 32 and 64), each after a change of
                                       STEP, CIC_RATIO and NCO_FREQ, with a burst of two beats
``partition_boundary``    8,800        4,394 ksym/s (R = 8) with corrections that give two and no outputs per input and
                                       saturate the accumulator at both limits, two bursts at different CIC phases,
                                       then a change to 4,395 ksym/s (R = 4) and a burst there
``partition_cut``         20,400       5,120 ksym/s, three bursts each cut 36, 50 and 66 q-cycles after its
                                       BURST_START by the next one, while its first sample is in the halfband, the
                                       shaping FIR or the gain stage, so that only the later burst of each pair gives
                                       beats; then two BURST_STARTs 4 and 10 q-cycles apart while the first sample of
                                       the burst before them is still on its way to the output stage, at 5,120 ksym/s
                                       and, after that sample has waited for its pair samples, at 320 ksym/s
========================  ===========  ================================================================================

The top's testbench (``tb/alabaster_dfe_tb.sv``) has the runs below.

========================  ===========  ================================================================================
Run                       clk_f edges  Content
========================  ===========  ================================================================================
``workload``              47,600       all eight channels at 5,120 ksym/s, one burst of 205 beats each, ``dm_ready``
                                       high, prints the output interval of the worst channel
``loop_low``              34,000       channel 0 at 160 ksym/s, tone at 0.8 of full scale, a correction every cycle
                                       from before the burst start, with leaps for two outputs per input, and channels
                                       1 to 3 at 1,280, 640 and 320 ksym/s
``loop_high``             9,800        channels 2 and 6 at 5,120 ksym/s with corrections in alternate cycles, two
                                       bursts on channel 2 with a 2-cycle guard and ``dm_ready`` low around the change,
                                       and a second burst on channel 6 a few cycles after its first, with large
                                       corrections just before it
``sync``                  11,000       invalid samples, syncs while ``rst_n`` is low, closed ports before the first
                                       sync, syncs in phase and 1, 2 and 3 edges late during a burst, a sync while a
                                       channel is held
``block_reset``           9,600        ``rst_n`` in mid-traffic, a WRITE in the first open cycle, corrections in the
                                       first two cycles, memories kept
``channel_reset``         11,400       CHANNEL_RESET during a coefficient load and in mid-burst, packets for the held
                                       channel, global READs, the other channels bit-exact, access right after the
                                       release
``backpressure``          15,000       all channels at 5,120 ksym/s, ``dm_ready`` low for 150 cycles, then for 400
                                       cycles, then new bursts
``coefficients``          11,400       a load between the COEF_WRITE packets of its set, back-to-back packets, a
                                       rewrite during a load, bad packets, running bursts bit-exact
``boundary``              9,400        4,394 and 4,395 ksym/s side by side on one tone (levels compared), corrections
                                       for two and no outputs per input, two bursts at different CIC phases
``late``                  7,800        late BURST packets, bursts passed at the queue head, a full queue, BAD_REQUEST
                                       cases, register reads, ``cfg_out_ready`` low until the response queue fills, a
                                       CONTEXT_WRITE in a burst's start cycle
``cut_corrections``       5,000        a burst started after the previous one's first beat has left the partition and
                                       before it transfers, from the output register (channel 0) and from the FIFO
                                       while ``dm_ready`` is low (channel 2), with a correction in every cycle from the
                                       new start on
``commit_reset``          8,200        CHANNEL_RESET that reaches a partition after it has taken COEF_COMMIT and within
                                       the output that the commit waits for, written a few cycles after COEF_LOAD
                                       (channel 0) and right behind the first STATUS read that shows the load done
                                       (channel 1), bursts running; after the release only the rate registers are
                                       written again
========================  ===========  ================================================================================

The ``workload`` run prints ``FIGURE out_interval_x100 N``, where N is 100
times the worst channel's mean clk_q cycles per output sample with ``dm_ready``
high. Its limit is 2,750. Runs at 24 and 48 taps need another ``SHAPING_TAPS``
and are in the unit benches of ``tests/unit/back``.

The project's own checks measure what the sign-off command does not. They are
make targets in ``scripts/checks.mk`` and run after the sign-off of both
levels, as listed below.

=====================  ==========================================================================================
Target                 Check
=====================  ==========================================================================================
``check-flat-timing``  Links both final netlists flat with their parasitics at SS and at FF, times the true
                       clocks without the multicycles, writes the crossing report (every clock pair with its
                       worst setup and hold, and each multicycle with its reason) and compares the top's slack on
                       the partitions' clk_q pins with it.
``check-clock-tree``   Skew per domain, insertion delay and skew at crossing registers at each level and flat, at
                       SS and FF.
``check-scan``         Shifts a random pattern through every chain of the final netlists in Icarus and expects it
                       back after the chain's length, inverted where the chain inverts.
``check-fourstate``    Four-state Icarus simulation of the RTL and the final netlist of each level (scan inputs
                       held in functional mode), in which no control output may be unknown from the release on.
                       At the top the runs traffic, channel_reset and block_reset_31 each run on both.
``check-layout``       SLVT share, partition utilization (57% to 62% after the tree and repairs) and channel
                       widths on the final layout.
``test-checks``        Runs each check above on a bad input and expects it to fail.
=====================  ==========================================================================================

In the comparison of the top's slack with flat timing, the two may differ by
20 ps on every partition pin. The partition's view carries each input check as
a table against the slew at the pin, measured with the derates and the
capturing clock's own uncertainty (``flow/lib/abstract.tcl``), so no pin class
has an offset of its own.
