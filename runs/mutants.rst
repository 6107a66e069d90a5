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
