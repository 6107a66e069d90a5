=======================
Alabaster-DFE interface
=======================

1. Design
=========

Alabaster-DFE has two levels, each with its own ports. The block
``alabaster_dfe`` is what the chip connects. Its ports carry the ADC samples
in, the symbols to the burst demodulator out, the demodulator's timing
corrections in, and configuration packets both ways. The partition
``dfe_channel`` is placed eight times inside the block, and its ports are
driven only by the top. Both are specified here fully enough to verify from.
The design itself is described in the Alabaster-DFE specification.

2. Block ports
==============

The ports of ``alabaster_dfe`` are listed below by interface. Budgets are
counted from the mean clock arrival at the port registers.

=================  ===  =====  =====  ========  ===================  =============================================
Port               Dir  Width  Edge   Clock     Budget (ns)          Function
=================  ===  =====  =====  ========  ===================  =============================================
``clk_f``          in   1      west                                  1.125 GHz clock, scan_clk in shift mode
``rst_n``          in   1      west   async     0.889 maximum delay  block reset, active low
``adc_data``       in   14     west   clk_f     input 0.400          ADC sample, two's complement
``adc_valid``      in   1      west   clk_f     input 0.400          sample valid, an invalid sample is taken as 0
``adc_sync``       in   1      west   clk_f     input 0.400          divider sync pulse
``dm_data``        out  64     east   clk_q     output 1.78          one symbol, format in section 4.2
``dm_valid``       out  1      east   clk_q     output 1.78          beat valid
``dm_ready``       in   1      east   clk_q     input 1.78           beat accepted by the demodulator
``dm_chan``        out  3      east   clk_q     output 1.78          channel of the beat
``dm_sob``         out  1      east   clk_q     output 1.78          first beat of a burst
``dm_eob``         out  1      east   clk_q     output 1.78          last beat of a burst
``dm_abort``       out  1      east   clk_q     output 1.78          burst cut short, set on its closing beat
``tc_data``        in   16     east   clk_q     input 1.78           timing correction, signed
``tc_chan``        in   3      east   clk_q     input 1.78           channel of the correction
``tc_valid``       in   1      east   clk_q     input 1.78           correction valid
``cfg_in_data``    in   32     north  clk_q     input 1.42           configuration packet word
``cfg_in_valid``   in   1      north  clk_q     input 1.42           packet word valid
``cfg_in_ready``   out  1      north  clk_q     output 1.42          packet word accepted
``cfg_out_data``   out  32     north  clk_q     output 1.42          response word
``cfg_out_valid``  out  1      north  clk_q     output 1.42          response word valid
``cfg_out_ready``  in   1      north  clk_q     input 1.42           response word accepted
``q_phase_north``  out  1      north  clk_f     output 0.355         clk_q phase for ``cfg_``
``q_phase_east``   out  1      east   clk_f     output 0.355         clk_q phase for ``dm_`` and ``tc_``
``scan_en``        in   1      west                                  scan shift enable, ICG test enable
``scan_in``        in   36            scan_clk  input 4.0            chain inputs
``scan_out``       out  36            scan_clk  output 4.0           chain outputs
=================  ===  =====  =====  ========  ===================  =============================================

Scan bits [4k+3:4k] belong to partition k and sit on its north or south edge,
and bits [35:32] are the top's own chains at the west edge with ``scan_en``.
The scan budgets apply in shift mode. In functional mode the chains stay wired
and their ports are timed on clk_f (0.400 ns in, 0.355 ns out). ``rst_n`` is
bounded by a maximum delay of one clk_f period (10 ns in shift mode) and has no
hold check.

3. Timing reference
===================

Times at the block ports are counted from edge S, the clk_f edge at which the
port register captures the ``adc_sync`` that phases the block. This is the
first ``adc_sync`` captured at least one clk_f edge after the reset
synchronizer has released ``rst_n``.

The top's clk_q rising edges are numbered from the block's reset release.
q-edge n is clk_f edge S + 13 + 4n, and cycle n is the clk_q cycle that starts
at q-edge n. The clk_q edge at S + 9, the first of the new phase, falls inside
the block reset and has no number. TIMESTAMP holds n in cycle n. It counts
every clk_q cycle, wraps at 2^32 and is reset only by the block reset. An input
on a port in cycle n is sampled at q-edge n + 1, and a transfer in cycle n is
one whose valid and ready are both high when sampled at q-edge n + 1.

A signal listed on clk_q at the block ports is launched and captured at these
edges. Each of them is the clk_f rising edge that ends a cycle in which
``q_phase_north`` (for ``cfg_``) or ``q_phase_east`` (for ``dm_`` and ``tc_``)
is high.

4. Transfers at the block ports
===============================

4.1 ADC samples and sync
------------------------

The block takes one sample every clk_f cycle and has no ready. ``adc_sync`` is
a pulse of one clk_f cycle. A sync held high for up to four clk_f cycles acts
as one captured at its last edge, and a longer one is not allowed. After the
sync captured at edge S, every divider loads phase 0 at edge S + 5, and the
first clk_q rising edge of the new phase is at S + 9, inside the block reset. A
later sync that falls a multiple of four clk_f cycles after S is in phase and
changes nothing. One that does not re-phases every divider at once and
stretches one clk_q period to 5, 6 or 7 clk_f cycles. For such a sync captured
at edge S', clk_q edges of the old phase can still occur up to edge S' + 5, and
from S' + 9 on every fourth clk_f edge is a clk_q edge.

4.2 Demodulator stream
----------------------

A beat transfers in a cycle in which ``dm_valid`` and ``dm_ready`` are both
high. The output register is loaded only while ``dm_valid`` is low or
``dm_ready`` is high, so a beat and its tags are held until they transfer. Each
beat carries one symbol in the format below.

=======  ==============================
Bits     Field
=======  ==============================
[63:48]  on-time sample I, signed
[47:32]  on-time sample Q, signed
[31:16]  mid-symbol sample I, signed
[15:0]   mid-symbol sample Q, signed
=======  ==============================

A burst of N symbols is N beats, the first with ``dm_sob`` and the last with
``dm_eob``, and a burst of one symbol has both on one beat. A burst that is cut
short ends with a closing beat instead, which has ``dm_eob`` and ``dm_abort``
set, ``dm_sob`` clear and zero data. A burst is cut by a dropped beat, by a
channel reset, or by the next burst start on its channel while it is still open
(section 4.3).

Beats of one channel leave in order. Channels are served round robin. The next beat comes from the first requesting
channel after the channel of the previous beat, starting with channel 0 after
the block reset. A channel requests while its FIFO holds a beat and it is not
in reset, or while a closing beat is due. A beat that a partition puts out in
cycle t can leave on ``dm_`` in cycle t + 3 at the earliest.

4.3 Output FIFOs
----------------

Each channel has a FIFO of four beats. A beat captured from a partition in a
cycle c while its channel is not in reset is handled by the first rule below
that applies.

#. It is dropped if a closing beat is pending for the channel.
#. It is dropped if the channel is discarding and the beat has no ``dm_sob``.
#. It is dropped if the FIFO holds four beats at the start of cycle c. A beat
   leaving in cycle c makes no room.
#. Otherwise it is written to the FIFO.

Every dropped beat increments the channel's drop counter and sets its overflow
bit. After a dropped beat the channel discards until a beat is written, unless
the dropped beat had ``dm_eob``. If a beat is dropped while the channel's burst
is open (its first beat was written and its last was not), a closing beat
becomes pending and is sent once the FIFO is empty. A first beat that reaches
the head of its FIFO while the previous burst of its channel is open on
``dm_`` is preceded by a closing beat for that burst. A channel reset replaces
a pending closing beat with one for the burst that is open on ``dm_``, if any. A stall of ``dm_ready`` for 150 cycles with all
eight channels at 5,120 ksym/s drops no beat.

4.4 Timing corrections
----------------------

``tc_`` has no ready and takes one correction per clk_q cycle. ``tc_data`` is
signed with an LSB of 2^-15 output period (one output period is one eighth of a
symbol) and is added once to the resampler accumulator of channel ``tc_chan``.
A correction on the port in cycle u is forwarded to the partition in cycle
u + 1, which captures it at q-edge u + 2, when all of the following hold:

* corrections are enabled for the channel in cycle u,
* the channel is not in reset,
* cycle u is not the start cycle of a burst of the channel (section 7).

Corrections for a channel are enabled from the cycle after the one in which the
first beat (``dm_sob``) of its latest burst transfers on ``dm_``. The first beat
of an earlier burst does not enable them. They are disabled from
the start cycle T of the channel's next burst on, and by a channel or block
reset. The last correction that can reach a burst is on the port in cycle
T - 1. A correction on the port in the cycle of the first beat's transfer is
dropped, and every correction that is not forwarded is dropped without a
response. The loop latency from the q-edge that samples a correction at the
port to the resampler output it steers is 7 clk_q cycles.

4.5 Configuration
-----------------

A word transfers on ``cfg_in_`` in a cycle in which ``cfg_in_valid`` and
``cfg_in_ready`` are both high, and on ``cfg_out_`` in a cycle in which
``cfg_out_valid`` and ``cfg_out_ready`` are both high. A packet whose last word
transfers in cycle t executes in cycle t + 1, and its first response word is on
``cfg_out_`` from cycle t + 3. Packets execute one per cycle, except that a
response of two words holds the response stage for two cycles, so after a READ
or CONTEXT_READ that executes in cycle n the next packet executes in cycle
n + 2 at the earliest. Every packet gets a response, and responses leave in
packet order, one word per cycle.

The decoder stalls only when a context packet waits one cycle for a burst-start
read (section 11). ``cfg_in_ready`` is a register. It is low in cycle 0 after
the block reset, and otherwise low only in the cycle after a complete packet
had to wait in the input register. That happens when the response path is full
(a queue of three words and one response in the response stage, with
``cfg_out_ready`` held low), when a following packet completes while a context
packet waits, or in a run of packets with two-word responses. A word leaving a
full queue makes room for the stage's word from the next cycle.

4.6 Clock phase outputs
-----------------------

``q_phase_north`` and ``q_phase_east`` are registered on clk_f from the top's
divider. Each is high in the clk_f cycle that ends at a q-edge, one cycle in
four. They are not gated by any reset, so they also mark every clk_q edge while
the block or a channel is held, and the first mark after a sync is in the clk_f
cycle that ends at S + 9. The demodulator can therefore align to them before
the block leaves reset. The demodulator aligns its own divider to
``q_phase_east`` so that its clk_q rises at the same clk_f edge as the block's,
and the configuration partner aligns to ``q_phase_north`` in the same way.

4.7 Latencies through the top
-----------------------------

The latencies from the block ports to the partition pins and back are listed
below. A value on a partition's clk_q pins in cycle t is captured by the
partition at q-edge t + 1.

=====================================================  ============================================================
Path                                                   Latency
=====================================================  ============================================================
``adc_`` port register to partition ``in_`` register   4 clk_f edges
CHANNEL_RESET to partition ``in_reset`` register       5 clk_f edges
WRITE of 0x10 to 0x12, last word in cycle t            ``ctl_`` in cycle t + 3
burst start in cycle T                                 BURST_LENGTH on ``ctl_`` in cycle T + 1, BURST_START in
                                                       cycle T + 2
COEF_LOAD, last word in cycle t                        with the engine idle and rested, COEF_SHADOW[i] on ``ctl_``
                                                       in cycle t + 5 + 2i, then COEF_COMMIT one cycle after the
                                                       last (cycle t + 16 for 24 taps, t + 20 for 32)
``tc_`` on the port in cycle u                         partition ``tc_`` in cycle u + 1
partition ``out_`` in cycle t                          ``dm_`` in cycle t + 3 at the earliest
packet, last word in cycle t                           first response word in cycle t + 3
=====================================================  ============================================================

5. Configuration packets
========================

Every packet starts with a header word, laid out as below.

=======  ==========  ================================================
Bits     Field       Use
=======  ==========  ================================================
[31:28]  opcode      operation (table below)
[27]     reserved    written 0
[26:24]  channel     channel 0 to 7
[23:16]  address     register, modem or coefficient set
[15:0]   immediate   slice or burst length
=======  ==========  ================================================

The operations are listed below with the number of words that follow the
header. A channel is held while its bit in CHANNEL_RESET is set and until its
partition has left reset (section 10.2).

======  =============  =====  ============================================  ====================================================  ========
Opcode  Name           Words  Effect                                        Checks, in order                                      Response
======  =============  =====  ============================================  ====================================================  ========
0x1     WRITE          1      writes a global register, or the top's copy   global address: 0x01, 0x02 and 0x04 to 0x07 OK,       1 word
                              of a channel register, which is then sent on  others BAD_REQUEST. Channel address (0x10 on): held
                              ``ctl_``                                      CHANNEL_IN_RESET, 0x10 to 0x12 OK, others
                                                                            BAD_REQUEST
0x2     READ           0      reads a global register or the top's copy of  global address: 0x00 to 0x08 OK, others BAD_REQUEST.  2 words
                              a channel register                            Channel address: held CHANNEL_IN_RESET, 0x10 to 0x12
                                                                            OK, others BAD_REQUEST
0x3     CONTEXT_WRITE  1      writes the context word of modem ``address``  held CHANNEL_IN_RESET                                 1 word
                              in the channel's context SRAM
0x4     CONTEXT_READ   0      reads the context word of modem ``address``   held CHANNEL_IN_RESET                                 2 words
0x5     COEF_WRITE     1      writes slice immediate[2:0] into the staging  address[7:6] or immediate[15:3] not 0 BAD_REQUEST.    1 word
                              register, and slice 7 together with the       The channel field is ignored.
                              staging register into store word
                              address[5:0]
0x6     COEF_LOAD      0      sets the channel's pending load of set        held CHANNEL_IN_RESET, address[7:6] not 0             1 word
                              address[5:0]                                  BAD_REQUEST
0x7     BURST          1      queues a burst of modem ``address`` with      held CHANNEL_IN_RESET, immediate 0 BAD_REQUEST, four  1 word
                              immediate symbols, starting at the timestamp  queued QUEUE_FULL, start - now below 8 LATE
                              in the data word
other   unknown        0      none                                          always BAD_REQUEST                                    1 word
======  =============  =====  ============================================  ====================================================  ========

The first response word has the layout below. A READ or CONTEXT_READ always
adds the data as a second word, which is 0 when the status is not OK.

=======  ==========  =========================
Bits     Field       Value
=======  ==========  =========================
[31:28]  opcode      echoed from the header
[27]                 0
[26:24]  channel     echoed
[23:16]  address     echoed
[15:4]               0
[3:0]    status      table below
=======  ==========  =========================

The status codes are listed below.

======  ================  ===================================================================
Status  Name              Meaning
======  ================  ===================================================================
0       OK                done, or queued for COEF_LOAD and BURST
1       CHANNEL_IN_RESET  the channel is held, the payload was consumed and nothing changed
2       QUEUE_FULL        the channel's burst queue holds four bursts
3       LATE              the burst's start is less than 8 cycles after the execute cycle
4       BAD_REQUEST       unknown opcode, address or field
======  ================  ===================================================================

6. Registers
============

6.1 Global registers
--------------------

The global registers are reached by WRITE and READ at addresses 0x00 to 0x08.
The channel field is ignored for them, and they are served while any channel is
held. The block reset clears every global register but ID.

=======  ===============  =======  ==================  ================================================================
Address  Name             Bits     Access              Function
=======  ===============  =======  ==================  ================================================================
0x00     ID               [31:0]   RO                  0xDFE00818: [31:16] 0xDFE0, [15:8] 8 channels, [7:0] SHAPING_TAPS (24)
0x01     CHANNEL_RESET    [7:0]    RW                  bit k holds channel k in reset, 0 after the block reset
0x02     STATUS           [7:0]    write 1 to clear    overflow per channel, sticky
                          [15:8]   write 1 to clear    late burst per channel, sticky
                          [23:16]  RO                  coefficient load pending or running, per channel
                          [31:24]  RO                  channel held, per channel
0x03     TIMESTAMP        [31:0]   RO                  TIMESTAMP in the READ's execute cycle
0x04     DROP_COUNT_LOW   [31:0]   RO, write clears    dropped beats, 8 bits per channel, channel 0 in [7:0] to 3 in [31:24]
0x05     DROP_COUNT_HIGH  [31:0]   RO, write clears    dropped beats, channels 4 to 7
0x06     LATE_COUNT_LOW   [31:0]   RO, write clears    bursts dropped late at the queue head, channels 0 to 3
0x07     LATE_COUNT_HIGH  [31:0]   RO, write clears    bursts dropped late at the queue head, channels 4 to 7
0x08     COEF_STATUS      [8]      RO                  the staging register is busy
                          [5:0]    RO                  store word of the last COEF_WRITE
=======  ===============  =======  ==================  ================================================================

The counters saturate at 255, and any write to a counter register clears its
four counters. A sticky bit that is set and cleared in the same cycle stays
set, and a counter that is cleared in a cycle with an event reads 0. A BURST
answered LATE at acceptance sets neither the late bit nor the late counter.

6.2 Channel registers
---------------------

Each channel register is reached at 0x10 plus its partition address. The top
keeps a copy of each for READ and sends it to the partition on ``ctl_``.

=======  ==============  ==================
Address  Name            Partition register
=======  ==============  ==================
0x10     NCO_FREQ        0x00
0x11     CIC_RATIO       0x01
0x12     STEP            0x02
=======  ==============  ==================

A WRITE marks its register pending, and a pending register is sent with the
copy's value at the time it is sent, NCO_FREQ first, then CIC_RATIO, then STEP.
Two writes to one register before it is sent give one ``ctl_`` write with the
newer value. Unblocked, a WRITE whose data word is on ``cfg_in_`` in cycle t is
on ``ctl_`` in cycle t + 3 and captured by the partition at q-edge t + 4.
``ctl_`` carries one write per cycle and channel, with the burst start first,
then register writes, then coefficient loads. A channel reset returns the
copies to the partition's reset values. BURST_LENGTH and BURST_START are
written only by the burst scheduler, and the coefficient registers only by
COEF_LOAD.

6.3 Context word
----------------

Each channel's context SRAM holds one 32-bit word per modem (256 modems), read
at the start of each of the modem's bursts. Its fields are given below.

=======  ================  ========  =========================================================
Bits     Field             Format    Use
=======  ================  ========  =========================================================
[31:20]  timing offset     unsigned  LSB 2^-12 output period, loads the resampler accumulator
[19:10]  frequency offset  signed    added to NCO_FREQ as offset x 2^10 from burst start on
[9:0]    gain              Q1.9      output gain, multiplied by STEP at burst start
=======  ================  ========  =========================================================

The SRAM contents are kept through every reset.

6.4 Coefficient store and loads
-------------------------------

Each of the 64 store words holds one symmetric set of up to 32 taps as 16
coefficients of 16 bits (signed Q1.15), and a set of 24 taps uses slices 0 to
5. Slice i of a word is bits [32i+31:32i] and holds coefficient 2i in [15:0]
and coefficient 2i + 1 in [31:16]. Coefficient 0 is the outer tap pair and
coefficient SHAPING_TAPS / 2 - 1 the centre pair. The store contents are kept
through every reset.

COEF_WRITE of slices 0 to 6 fills the staging register (224 bits) one slice at
a time. A COEF_WRITE of slice 7 writes its own data and the staging register to
the store word in its execute cycle, and slice 7 is never staged. A write of
slices 0 to 6 marks that store word busy, and the write of slice 7 clears it.
A set of 48 taps is busy while either of its words is. The staging slices are
not reset.

One load engine serves every channel. When idle, it takes the lowest channel
with a pending load that is not held and whose set is not busy. For each i from
0 to SHAPING_TAPS / 4 - 1 it reads store word set + floor(i / 8) in one cycle
and writes its slice i mod 8 to COEF_SHADOW[i] on ``ctl_`` in the next, or
reads again if ``ctl_`` is taken. It then writes COEF_COMMIT. A set of 24 taps
takes 12 cycles of shadow writes and the commit, and a set of 32 taps 16. A
store write to a word of the set being loaded restarts the load at slice 0
until the engine has written its last COEF_SHADOW word. From the COEF_COMMIT on,
the set already written is committed. A store write has priority over an engine
read. After each commit the engine
rests SHAPING_TAPS / 2 + 2 cycles before the next load. A load therefore always
commits wholly the old or wholly the new set.

A set of 48 taps takes store words ``address`` and ``address`` + 1. Busy covers
one word at a time, so the host writes the two words in order and does not load
the set between them.

7. Bursts
=========

A BURST packet is accepted when start - now, taken as a signed 32-bit number,
is at least 8, where now is TIMESTAMP in the packet's execute cycle. Each
channel queues four bursts in the order of their packets.

The scheduler examines the head of each queue every cycle, except while the
channel is held and in the three cycles after a start on that channel. It takes
d = start - TIMESTAMP as a signed 32-bit number. At d = 0 the burst starts, at
d above 0 it waits, and at d below 0 it is dropped as late, with its channel's
late bit set and its late counter incremented. One entry per channel is dropped
per cycle. Bursts of one channel must therefore start at least four cycles
apart, and a later one that does not is dropped as late.

A burst that starts in cycle T (TIMESTAMP = start) reads the modem's context
word in that cycle. BURST_LENGTH is on ``ctl_`` in cycle T + 1 and is captured
by the partition at q-edge T + 2, and BURST_START follows in cycle T + 2 and is
captured at q-edge T + 3. The burst-start latency K from the timestamp match to
the partition's start is therefore 3 clk_q cycles.

8. Partition ports
==================

The ports of ``dfe_channel`` are listed below. Every input is registered first
inside the partition, and every output is a register. The budgets are the
partition's own. They leave 40% of each period to the logic outside, the same
share as the block's 1.42 ns budget on ``cfg_``, and are counted from the mean
clock arrival. In functional mode the scan ports are timed on clk_f at 0.355
ns.

=============  ===  =====  ========  ===========  ===============================================================
Port           Dir  Width  Clock     Budget (ns)  Function
=============  ===  =====  ========  ===========  ===============================================================
``clk_f``      in   1                             clock, scan_clk in shift mode
``in_data``    in   14     clk_f     input 0.355  ADC sample, two's complement
``in_valid``   in   1      clk_f     input 0.355  sample valid, an invalid sample enters the datapath as 0
``in_sync``    in   1      clk_f     input 0.355  divider sync pulse
``in_reset``   in   1      clk_f     input 0.355  reset request, block or channel, synchronous
``ctl_valid``  in   1      clk_q     input 1.42   register write strobe, no ready
``ctl_addr``   in   6      clk_q     input 1.42   register address (section 9)
``ctl_data``   in   32     clk_q     input 1.42   write data
``tc_valid``   in   1      clk_q     input 1.42   timing correction strobe
``tc_data``    in   16     clk_q     input 1.42   signed correction, LSB 2^-15 output period
``out_valid``  out  1      clk_q     output 1.42  one beat (one symbol), high for one cycle per beat
``out_data``   out  64     clk_q     output 1.42  beat, same format as ``dm_data``, valid only with ``out_valid``
``out_sob``    out  1      clk_q     output 1.42  first beat of a burst
``out_eob``    out  1      clk_q     output 1.42  last beat of a burst
``scan_en``    in   1                             scan shift enable, ICG test enable
``scan_in``    in   4      scan_clk  input 4.0    chain inputs
``scan_out``   out  4      scan_clk  output 4.0   chain outputs
=============  ===  =====  ========  ===========  ===============================================================

The partition has no read-back port. Its clk_q ports take the phase of its own
divider, which follows from ``in_sync``.

The partition counts its own q-cycles from its reset release. q-cycle k is the
k-th clk_q rising edge after the release edge, and q-cycle 0 is the release
edge itself. An event at q-cycle k on a clk_q port means that the value is on
the port before edge k and that the partition's input register captures it at
edge k. After the block reset the partition and the top are released at the
same edge (S + 13), so partition q-cycle k is the top's q-edge k, and a value
on the partition's ``ctl_`` or ``tc_`` pins in the top's cycle t is captured at
q-edge t + 1. After a channel reset the partition counts from its own release
(section 10.2).

9. Partition registers
======================

``ctl_`` and ``tc_`` are captured every clk_q cycle by plain input registers. A
write captured at q-cycle c acts at edge c + 1, and is ignored if the partition
is still in reset in the cycle after edge c, so a write at q-cycle 0 is the
first one taken. ``ctl_`` takes one write per cycle, and a write to an address
not listed is ignored. The registers are listed below.

==========  ==============  ===============  ===========  ==================================================================
Address     Name            Bits             Reset value  Function
==========  ==============  ===============  ===========  ==================================================================
0x00        NCO_FREQ        [31:0]           0            channel centre phase increment, centre = value / 2^32 x 1,125 MHz
0x01        CIC_RATIO       [2:0]            7            log2 R, 2 to 7 (R = 4 to 128, codes 0 and 1 act as 2), any change restarts the CIC
0x02        STEP            [24:0]           0x1000000    resampler step P / D, unsigned Q1.24, in (0.5, 1.0]
0x03        BURST_LENGTH    [15:0]           0            beats in the next burst, 0 gives a burst without beats
0x04        BURST_START     [31:0]                        the modem's context word, starts the burst
0x08..0x13  COEF_SHADOW[i]  [15:0], [31:16]  not reset    shadow coefficients 2i and 2i + 1, signed Q1.15
0x14        COEF_COMMIT                                   shadow set becomes active at the next shaping FIR output boundary
==========  ==============  ===============  ===========  ==================================================================

The effects of a write captured at q-cycle c are timed as follows.

==============  ==========================================================================================
Register        Effect
==============  ==========================================================================================
NCO_FREQ        The NCO uses the new word, plus the burst's offset x 2^10, from q-cycle c + 3.
CIC_RATIO       The CIC captures the ratio at q-cycle c + 2 and restarts at edge c + 3, also between codes 0, 1 and 2.
STEP            The accumulator and the elapsed count first add the new STEP at edge c + 2. The output gain of
                later bursts takes it.
BURST_START     At edge c + 1 the accumulator is loaded, the offset, gain and BURST_LENGTH are latched and a
                correction captured at edge c is discarded. The NCO uses the offset from edge c + 2. The output
                gain is loaded at edge c + 11 from STEP as it is in cycles c + 2 to c + 11. A burst whose STEP
                changes in those cycles gets an undefined gain.
COEF_SHADOW     Word i writes coefficients 2i ([15:0]) and 2i + 1 ([31:16]). Words from SHAPING_TAPS / 4 on are ignored.
COEF_COMMIT     The shadow set becomes active at the next output boundary, at an edge from c + 2 to c + 1 + SHAPING_TAPS / 2.
==============  ==========================================================================================

A COEF_SHADOW write after a COEF_COMMIT and before the commit has taken effect
goes into the set being committed. The top therefore leaves
SHAPING_TAPS / 2 + 1 q-cycles (25 at 48 taps) after a COEF_COMMIT before the
next COEF_SHADOW write.

A COEF_COMMIT that has acted is kept through a reset of the partition. The
reset ends the running output, so the set becomes active by the reset's second
edge, or by the first edge after the release of a reset one cycle long.

The corrections on ``tc_`` are timed in the same way. A correction captured at
q-cycle t is added to the accumulator at edge t + 1, unless a BURST_START was
captured at edge t, and changes the resampler output registered at edge t + 5.

The first beat of a burst, with ``out_sob``, and beat number BURST_LENGTH, with
``out_eob``, are the only marked beats. A BURST_START captured while a burst is
still open stops the open burst at once, without ``out_eob``.

10. Resets at the ports
=======================

10.1 Block reset
----------------

``rst_n`` low puts the whole block in reset. After ``rst_n`` rises, the
block stays in reset until the first sync (edge S) has reached every divider.
The partitions' ``in_reset`` registers fall at clk_f edge S + 11. The top and
every partition are released at q-edge 0 (S + 13), so their clk_q logic holds
its reset state in cycle 0 and runs from q-edge 1. ``cfg_in_ready`` and
``dm_valid`` are low in cycle 0, ``cfg_in_ready`` is high from cycle 1 (clk_f
edge S + 17), so the first packet word can transfer in cycle 1 (at q-edge 2,
clk_f edge S + 21), and beats that the top captures from the partitions in
cycle 0 are ignored.

Reset entry is synchronous. ``rst_n`` passes the reset synchronizer and the
sample spine before it reaches the top's clk_q registers, which take it at a
clk_q edge, so the clk_q outputs (``dm_``, ``cfg_out_`` and ``cfg_in_ready``)
keep their state for several clk_f edges after ``rst_n`` falls, and after power-up
that state is unknown. A sync in that time moves the clk_q edges and can
lengthen it. The testbench and the reference model take every output as settled
from clk_f edge 32 of a run that starts with ``rst_n`` low.

The block reset returns every control register of the block to its reset value,
including the decoder and the global registers, and TIMESTAMP starts again at
0. The divider counters and the sync pipeline are never reset, and the memories
keep their contents. In a four-state simulation no control output and no
partition reset is unknown from the block release on. The divider phase is
unknown until the first sync, so ``q_phase_north`` and ``q_phase_east`` are
known from clk_f edge S + 5.

10.2 Channel reset
------------------

A WRITE of CHANNEL_RESET whose data word is on ``cfg_in_`` in cycle t executes
in cycle t + 1, and the register holds its new value from cycle w = t + 2. When
the bit of channel k is set from cycle w:

* the partition's ``in_reset`` register rises five clk_f edges after q-edge w,
* the partition's clk_q reset and the top's copy of it are high from cycle
  w + 2,
* a packet for channel k that executes in cycle w or later gets
  CHANNEL_IN_RESET.

When the bit is cleared from cycle r, the partition's ``in_reset`` register
falls five clk_f edges after q-edge r, and the partition's clk_q reset and the
top's copy fall from cycle r + 2. The partition starts its q-cycle count again
with q-cycle 0 at q-edge r + 2 and runs from q-edge r + 3. A packet for channel
k that executes in cycles w to r + 1 gets CHANNEL_IN_RESET, and one that
executes in cycle r + 2 or later is served.

The top's logic for channel k is held in reset while its CHANNEL_RESET bit or
the copy of the partition's reset is set. This covers the output FIFO, the
burst state and queue, the correction enable, the ``ctl_`` registers, the
pending register writes and coefficient load, the load engine while it serves
channel k, and the copies of the channel registers. A channel reset does not
reset the configuration decoder, the global registers, the other channels, the
memories or any divider. It replaces a pending closing beat of its channel with
one for the burst that is open on ``dm_``, if any.

10.3 Ports during a reset
-------------------------

No port accepts a transfer while the logic behind it is in reset, as listed
below.

==============  =======================================  ======================================================
Port            During the block reset                   While channel k is held
==============  =======================================  ======================================================
``adc_``        samples ignored, ``adc_sync`` taken      samples ignored by partition k
``dm_``         ``dm_valid`` low                         the FIFO of channel k is emptied in the first held
                                                         cycle, beats of channel k are ignored, and a closing
                                                         beat is sent if its burst is open on ``dm_``
``tc_``         corrections dropped                      corrections for channel k dropped
``cfg_in_``     ``cfg_in_ready`` low                     packets taken, CHANNEL_IN_RESET for channel k
``cfg_out_``    ``cfg_out_valid`` low                    responses as usual
``q_phase_``    unchanged, never gated                   unchanged
==============  =======================================  ======================================================

A beat already in the ``dm_`` output register when the hold starts still
transfers.

11. Requests that meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

===  ============================================  ======================================================================
No.  Case                                          Outcome
===  ============================================  ======================================================================
1    CONTEXT_WRITE or CONTEXT_READ of channel k    The burst's read wins and gets the old word. The packet waits one
     executing in the start cycle of a burst of    cycle, so a write lands one cycle later and a read returns the word
     channel k                                     after the burst's read. This is the decoder's only stall, and
                                                   ``cfg_in_ready`` drops for a cycle only if a following packet
                                                   completes while it waits.
2    Burst start, register write and coefficient   One write per cycle, in the order burst start (BURST_LENGTH, then
     load for one partition's ``ctl_`` in one      BURST_START), register writes, coefficient writes. The others wait.
     cycle
3    Two WRITEs of one channel register before it  One ``ctl_`` write with the newer value.
     is sent
4    COEF_WRITE packets and a COEF_LOAD of the     The set is busy from its first slice to its slice 7. The load stays
     same set                                      pending, the decoder goes on with the next packet, and the load runs
                                                   once the set is no longer busy.
5    Store write to a set while it is being        The store write goes first. Until the engine has written its last
     loaded                                        COEF_SHADOW word the load restarts at slice 0, and from the
                                                   COEF_COMMIT on the set already written is committed, so the
                                                   partition commits wholly the old or wholly the new set.
6    Two COEF_LOAD packets for one channel         The newer replaces the pending one if that has not started. A load
                                                   that has started completes.
7    Pending COEF_LOADs of several channels        One engine serves them, the lowest channel first.
8    COEF_COMMIT and a shaping FIR output in       The new set becomes active at the next output boundary, so every
     progress                                      output uses wholly the old or wholly the new set.
9    COEF_SHADOW write between COEF_COMMIT and     At the partition, the write goes into the set being committed. The top
     its effect                                    never does this, because its engine rests SHAPING_TAPS / 2 + 2 cycles
                                                   after each commit.
10   Packet for a held channel                     Status CHANNEL_IN_RESET. The payload is consumed and nothing changes.
                                                   Global WRITE and READ and COEF_WRITE are served as usual.
11   BURST packet that fails more than one check   The first failing check of section 5 gives the status, in the order
                                                   held, BAD_REQUEST, QUEUE_FULL, LATE.
12   Burst at the head of a queue whose start has  It is dropped, its channel's late bit is set and its late counter
     passed                                        incremented. One entry per channel is dropped per cycle.
13   Bursts of one channel less than four cycles   The later is dropped as late at the queue head.
     apart
14   Bursts of two channels with the same start    Both start in the same cycle, each from its own context SRAM and on
                                                   its own ``ctl_``.
15   Burst start while the previous burst of the   The partition stops the open burst at once without ``out_eob``. The
     channel is still open                         top sends a closing beat for it just before the new burst's first
                                                   beat.
16   Correction before the burst's first beat has  The top drops the correction.
     left on ``dm_``, in the cycle of that beat's
     transfer, or in the start cycle of the
     channel's next burst
17   Correction captured by the partition at the   The partition discards the correction. The top's gating never lets
     same edge as BURST_START                      this happen.
18   Corrections adding more than about one        The stages after the resampler can be overrun. The halfband FIFO drops
     output period per four resampler inputs       a sample written while it is full, and the shaping FIR skips an output
                                                   that would start while another is running. If the lost sample is the
                                                   first of a burst, the burst gives no beats until the next BURST_START.
19   Beats of several channels requesting          They are served round robin (section 4.2).
     together
20   Beat of a channel whose FIFO is full          The beat is dropped and counted and the overflow bit is set, and the
                                                   rest of the burst is discarded. If the burst is open, a closing beat
                                                   follows once the FIFO is empty (section 4.3).
21   Channel reset during an open burst            The FIFO is emptied and a closing beat is sent for the open burst
                                                   while the channel is held.
22   Sticky STATUS bit set and cleared in one      The bit stays set.
     cycle
23   Counter event and counter clear in one cycle  The counter reads 0.
===  ============================================  ======================================================================
