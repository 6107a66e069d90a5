==================
Mutants at the top
==================

1. First run
============

``signoff run signoff/alabaster_dfe.toml --only mutants`` (05:25, 590 s) passed its bars but left six survivors:

.. code-block:: text

   survivor 2 (all): rtl/top/dfe_output_arbiter.v:225: u_arbiter.channel[5].u_fifo.push stuck at 1 in 'push[k] & capture_sob[k]'
   survivor 3 (all): rtl/top/dfe_burst_queue.v:49: u_scheduler.channel[4].u_queue.slot[2].modem[2] stuck at 1
   survivor 17 (all): rtl/channel/dfe_front.v:44: bit 11 of a constant inverted in 'valid_capture ? data_capture : 14'd0'
   survivor 94 (control): rtl/channel/dfe_shaping_fir.v:80: the value after 'pair_first <= in_first;' inverted
   survivor 106 (control): rtl/channel/dfe_resampler.v:58: 'total < 29'sh2000000' stuck at 1
   survivor 108 (control): rtl/top/dfe_burst_queue.v:68: 'guard == 2'd0' stuck at 1

2. Better tests
===============

Each survivor was made by hand in a scratch copy of the RTL, passed the old runs, and fails the extended run.
The design was not changed.

========  =================  ==========================================================================
Survivor  Run extended       What now exposes it
========  =================  ==========================================================================
2         ``backpressure``   a burst dropped from its first beat must vanish whole, with no closing beat
3         ``late``           a third burst on channel 4 lands in slot 2 with a modem whose neighbour differs in bit 2
17        ``sync``           channel 7 runs a burst across the ``adc_valid`` gap
94        ``loop_high``      corrections before a second burst make an odd gap inside a FIR pair
106       ``late``           full-scale corrections on channel 5 make one input give two outputs
108       ``late``           two bursts two cycles apart on channel 1, the second inside the start guard
========  =================  ==========================================================================

The same runs now also saturate both drop counters and reset two channels while their FIFOs drain.

3. Result
=========

The run from a clean clone at 0c456bb caught 30 of 30 mutants over all modules and 20 of 20 in control logic at
the top. At the partition it caught 30 of 30 and 19 of 20, with one survivor in the control draw:

.. code-block:: text

   survivor 94 (control): rtl/channel/dfe_output.v:140: 'begin_pairs | take_on_time' stuck at 1 as the
   condition of 'on_time <= sample;', in the logic of u_output.on_time

This mutant changes no output. ``on_time`` is read only at an ``emit`` edge, and the only write to ``sample``
between the on-time capture and that edge is the mid-symbol sample, written one edge before it, so the mutant's
``on_time`` still holds the on-time sample there. A hand-made copy of it passed all sixteen runs. An earlier run of
the same draw (05:16) proved it equivalent in 9.7 s; in the run at 0c456bb the proof stopped at its CPU limit
with the machine loaded, and the mutant was counted as a survivor. No test can catch it, so none was added. The
bars hold either way (95% against 70%).

4. The partition's control survivor, proved
===========================================

``tests/mutants/on_time_proof.sh`` (run by CI) proves the reasoning above with SymbiYosys. It builds a miter of
``dfe_output`` as written against the mutant (``if (1'b1) on_time <= sample;``), starts both from zeros, and runs
PDR, which needs no depth bound. The rounded products ``rounded_i`` and ``rounded_q`` are cut to free inputs that
both copies share, so the proof covers every value that the serial multiplier could give them, and so also the
values that it does give. A control mutant that captures only at ``begin_pairs`` must fail in the same script.

Run on 2026-12-22 at 17:28 UTC on the RTL of cd5a831:

.. code-block:: text

   PASS  on-time mutant: no output differs (PDR, 0:00:11)
   PASS  control mutant: told apart, at step 98

The script was seen to fail on a bad input: with ``out_data`` written at every ``scaled_valid`` edge in a scratch
copy of ``rtl/channel/dfe_output.v``, so that ``on_time`` is read between captures, it printed
``FAIL  on-time mutant: not proved equivalent`` and exited 1.

No bench can catch this mutant, so no test was added for it. The sign-off's mutants check proves such mutants
itself and replaces them; where its proof does not finish in about a minute (on a loaded machine), it counts the
mutant as a survivor. That is why the mutant survives some runs and not others, with the same draw; the
partition's control bar holds either way (19 of 20, against 14).

Runs that include the proof, on 2026-12-22: CI on a clean clone of d0a77d9 (17:35 to 18:09, exit 0, at nice 19
beside the release run) printed ``PASS  on-time mutant: no output differs (PDR, 0:00:04)``, and its sign-off
mutants check caught 30 of 30 and 19 of 20 at the partition, with survivor 94 as above; the partition's sign-off
in the clean-checkout run of cd5a831 (``release_1_0.rst``, section 8) gave the same 30 of 30 and 19 of 20.

5. Survivors after the data-fault mends
=======================================

The draw changed with the RTL of 87938ca. Two control mutants survived that no
case kills, and a search for one found none:

=========  ==============================================================  ================================================
Level      Mutant                                                          Why no legal input shows it (reasoning, not
                                                                           a proof)
=========  ==============================================================  ================================================
partition  ``dfe_resampler.v:310``, ``u_resampler.out_current`` stuck at   Resampler inputs are at least 4 q-edges apart,
           1                                                               so an older burst's flag inside the resampler
                                                                           at a load is always followed by a newer flag,
                                                                           which restarts the halfband's phase and drops
                                                                           the older one before the gain stage.
top        ``dfe_shaping_fir.v:87``, the value after ``pair_first <=       The inverted mux output toggles ``pair_first``
           in_first`` inverted, channel 6                                  on edges without a load, so a pair gets the
                                                                           wrong flag only when its two samples reach the
                                                                           FIR an odd number of edges apart. That needs a
                                                                           double resampler output from a correction
                                                                           before the first beat, which the top never
                                                                           forwards.
=========  ==============================================================  ================================================

Directed tries on 2026-12-24, none of them kept: four more starts in
``partition_cut`` 1 to 4 edges after the older flag was made (the model's
trace showed the flag in the resampler at each load), and a scratch run of 36
start pairs, 5 of them with double outputs from corrections, passed on the RTL
and on the resampler mutant made by hand. The FIR mutant made by hand in
channel 6, and in all eight channels, passed all 12 top runs and all 7
partition runs; every begun burst in the top's cases has its first pair 8,
12, 16, 48, 96, 192 or 512 edges apart. A partition case with corrections
right after a start could tell the FIR mutant apart at the partition, where
the draw has not picked it. Neither survivor has a formal proof such as the
on-time mutant's in section 4, so both stay listed as open. Coverage and
mutants at both levels on 87938ca (2 threads): partition 30 of 30 and 18 of
20 (survivor 93 above and the on-time mutant, ``dfe_output.v:151`` now), top
30 of 30 and 19 of 20.

6. The two survivors of section 5, settled
==========================================

Both were settled on 2026-12-24 on the RTL of 661dbda. The resampler mutant is
proved to change no output. The shaping FIR mutant is told apart by a legal
input at the top's ports, so it stays a survivor until a bench run carries
that input.

6.1 Resampler ``out_current`` stuck at 1, proved
------------------------------------------------

``tests/mutants/stale_flag_proof.sh`` proves the mutant with SymbiYosys in
three steps, each from a start of zeros with resets free. The resampler's
carries are a free input, so the proof covers every sequence of zero, one or
two outputs per input, and with it every correction, STEP and timing offset.
Loads are free as well. The proofs and their grounds are listed below.

=================  ========================================================  ==========================================
Proof              What it shows                                             Ground
=================  ========================================================  ==========================================
spacing            prefilter outputs, and so resampler inputs, are at        CIC and prefilter as written, with
                   least 4 edges apart (a cover shows gaps of exactly 4)     reset and CIC_RATIO free in every cycle
cone               between the resampler's ``out_current`` and the output    structural, on ``dfe_channel`` as written
                   stage only current bits depend on it, so valid, first
                   and data are the same in both versions there
flags              every shaping FIR output has the same valid and first     resampler, halfband and shaping FIR, with
                   bits in both versions, and the same current bit where     inputs 4 edges apart (PDR)
                   it carries a first flag
beats              the output stage reads a current bit only with a first    ``dfe_output`` as written, rounded
                   flag, so the ports match                                  products cut to shared free inputs (PDR)
=================  ========================================================  ==========================================

Two controls must be told apart: the shaping FIR's ``out_current`` stuck at 1,
where no newer flag can overtake a stale one, and the output stage with
current bits that differ on first samples. With resampler inputs allowed 3
edges apart, the flags proof also fails (frame 29), so the spacing carries
the proof. The run gave:

.. code-block:: text

   PASS  resampler inputs at least 4 edges apart (CIC and prefilter, PDR, 0:00:00)
   PASS  resampler inputs exactly 4 edges apart are reached (in step 48)
   PASS  out_current reaches only current bits before the output stage
   PASS  out_current mutant: shaping FIR outputs carry the same flags (PDR, 0:00:04)
   PASS  output stage reads the current bit only with a first flag (PDR, 0:00:11)
   PASS  control mutant (shaping FIR out_current stuck at 1): told apart, asserted in frame 30
   PASS  control: a current bit that differs with a first flag is told apart, asserted in frame 35

A first miter of the whole chain to the ports proved the mutant once in 1:53
but ran past 10 minutes on the loaded machine, so the proof was split at the
shaping FIR output. The script was seen to fail on a bad input: in a scratch
copy of the RTL whose halfband does not restart its phase on a first flag, it
printed ``FAIL  out_current mutant: shaping FIR flags not proved equal`` and
exited 1. The script proves the built length of 24 taps, and the flags proof
run by hand at 32 and 48 taps also held. Registers without a reset start at
zero in both versions.

CI on a clean clone of 049f244 (00:55 to 01:20 UTC on 2026-12-25) stopped the
output-stage proof at its 10-minute limit (exit 124, pdr at frame 809), on the
same model that had been proved in 11 s and 84 s before. sby's pdr engine runs
ABC's pdr with its anytime schedule (``-l``), whose run time depends on the
clock: on that model, eleven runs of ``scorr; pdr -l`` (with or without
``-v``) took 7 s to over 60 s, four of them over 60 s, and nineteen runs of
``scorr; pdr`` took 5 to 8 s. The script now
has sby write each miter's model with a one-step check and proves it with
``yosys-abc -c "read_aiger ...; fold; strash; scorr; pdr"``, passing only on
ABC's ``Property proved``. Four runs of the script took 19 to 21 s:

.. code-block:: text

   PASS  out_current mutant: shaping FIR outputs carry the same flags (scorr and PDR, 1 s)
   PASS  output stage reads the current bit only with a first flag (scorr and PDR, 8 s)

Each proof was seen to fail on a bad input, in scratch copies of the tree: a
halfband that does not restart its phase on a first flag gave ``FAIL
out_current mutant: shaping FIR flags not proved equal`` (ABC: output 2
asserted in frame 33), and an output stage whose ``begin_pairs`` leaves out
``scaled_first`` gave ``FAIL  output stage: current bits without a first flag
not proved unread`` (output 0 asserted in frame 35); the script exited 1 in
both.

6.2 Shaping FIR ``pair_first`` inverted, told apart
---------------------------------------------------

The reasoning of section 5 holds for corrections but misses the CIC restart.
A write of CIC_RATIO restarts the CIC (the Alabaster-DFE specification,
section 2.4), which moves the phase of the resampler inputs by any number of
q-cycles, also when the ratio stays the same (codes 1 and 2 both give R = 4,
and any change of the code restarts). When the restart falls between the burst's second and fourth
resampler outputs and moves the phase by an odd number of cycles, the first
shaping FIR pair has its two samples an odd number of edges apart, so the
mutant tags it as not first. No later sample of the burst carries a first
flag, so the mutant gives no beats for the burst at all. The top forwards the
write at any time (the Alabaster-DFE interface, section 6.2).

The input below tells it apart on channel 6 at 5,120 ksym/s. Cycles are
TIMESTAMP values, with the packets of the setup sent from the release.

=====  ====================================================================================================
Cycle  Event
=====  ====================================================================================================
0 on   set 0 into store word 0; WRITE 0x12 STEP 0x095217D, 0x11 CIC_RATIO 2 and 0x10 NCO_FREQ for channel 6;
       COEF_LOAD of set 0; CONTEXT_WRITE of modem 1 (0x05500200); BURST of modem 1, 3 symbols, start 400
400    burst start, BURST_START on channel 6's ``ctl_`` in cycle 402
406    WRITE header 0x16110000 (0x11, channel 6) on ``cfg_in_``
407    data word 0x00000001 on ``cfg_in_``, CIC_RATIO on ``ctl_`` in cycle 410, CIC restart at edge 414
417    first resampler output of the burst, the next in 425, first halfband output in 429
447    resampler inputs resume 3 cycles later in phase (447, 451, ... against 400, 404, ... before)
464    second halfband output, 35 cycles after the first
480    first shaping FIR output: first flag set as written, clear in the mutant
529    as written, ``dm_sob`` beat of channel 6 on ``dm_``, then beats in 585 and 637 (``dm_eob``)
=====  ====================================================================================================

The mutant gives no beat of the burst on ``dm_``. The data word 3 (R = 8, a
change of rate) tells it apart in the same way. A WRITE of either value with its
data word in cycle 407, 409, 411, 413, 415 or 417 kills the mutant. One in
the even cycles between them, or in the other cycles tried (396 to 424), does
not. The RTL as written matched the model in every one of these
scratch runs, with the mutant made in channel 6 alone and also in all eight
channels. At the partition the same write, captured 5 to 15 q-cycles (odd)
after BURST_START, kills it as well.

The top's ``sync`` run now carries this input. Its case adds a burst of three
symbols on channel 6 at cycle 400 and a WRITE of CIC_RATIO 1 whose header is on
``cfg_in_`` in cycle 410, with the data word in 411. The same write also falls
early in the run's existing bursts of channel 1 (header in 311, start 300) and
channel 4 (header in 1902, start 1900), so that a draw of the mutant in either
of those channels is caught too. The killing cycles differ by channel because
each channel's setup leaves its own CIC phase. Scratch variants of the case,
with the header 4 cycles before to 24 cycles after each start, killed the
mutant with the header in the even cycles 406 to 416 on channel 6, in the odd
cycles 303 to 317 on channel 1, and in cycles 1898 to 1900, 1902 and 1904 on
channel 4. The RTL as written passed all 29 variants. Channel 7's beats, which
cross the ``adc_valid`` gap, are unchanged, and the run still ends at edge
11,000. The model already restarted the CIC as the specification states, so
only the case generator changed, and ``python3 model/cases.py sync`` rewrote
the files of that case alone.

The checks below were run from the clone's root on the RTL of 661dbda with the
extended case, each as ``nice -n 10 signoff run signoff/alabaster_dfe.toml -j 3``
with the options shown.

.. code-block:: text

   --only bench --out build/signoff/case-bench
   PASS  bench        15 of 15 items passed, 19 s
   --only coverage --out build/signoff/case-coverage
   PASS  coverage     3 of 3 items passed, 21 s
   lines pass 99.707 % (at least 90), 1360 of 1364 covered
   branches pass 96.893 % (at least 90), 655 of 676 covered
   --only mutants --out build/signoff/case-mutants
   PASS  mutants      2 of 2 items passed, 503 s
   all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   94,control,caught,test=sync,rtl/channel/dfe_shaping_fir.v:87: the value after
   'pair_first <= in_first;' inverted, in the logic of u_channel_6.u_shaping_fir.pair_first

The draw left no survivor. In three scratch copies of the clone, a second copy
of ``dfe_channel`` and ``dfe_shaping_fir`` held the mutant as
``pair_first <= ~((in_valid & ~input_phase) ? in_first : pair_first);``, and
only one instance used it. The same bench command failed the ``sync`` run alone
in each copy, and the other eleven runs passed.

.. code-block:: text

   u_channel_6  FAIL  bench        14 of 15 items passed, 16 s
                BENCH FAIL edge 11000: channel 6: 0 of 3 expected beats arrived
   u_channel_1  FAIL  bench        14 of 15 items passed, 18 s
                BENCH FAIL edge 11000: channel 1: 0 of 40 expected beats arrived
   u_channel_4  FAIL  bench        14 of 15 items passed, 19 s
                BENCH FAIL edge 11000: channel 4: 0 of 10 expected beats arrived

The gate-level runs of the changed case and the partition's sign-off were not
run again. The partition's cases did not change.

