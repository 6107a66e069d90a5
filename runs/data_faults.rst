==========================================================
Three data faults: first sample, correction enable, commit
==========================================================

1. Faults
=========

Three faults were met with legal input at the block ports of bd7a72b. Each is
mended at its cause in 87938ca and has a testbench case that fails on
bd7a72b's RTL and passes on 87938ca.

The faults and their causes in bd7a72b:

* A BURST_START just before the open burst's first beat paired the new burst
  from the old samples. The output stage began pairs on any gained sample
  with the first-sample flag, and the cut burst's flag was still in the
  halfband, shaping FIR or gain stage (``dfe_output.v``, ``begin_pairs``).
* The first beat of a cut burst enabled corrections for the burst that cut
  it. ``first_beat_sent`` rose on any ``dm_sob`` transfer, so a first beat of
  the earlier burst still in the FIFO or the output register enabled the
  next burst's corrections (``dfe_output_arbiter.v``).
* A channel reset lost a coefficient commit that STATUS already showed as
  done. The partition's reset cleared ``commit_pending`` before the output
  boundary, while the top had cleared the channel's load bit in the cycle it
  wrote COEF_COMMIT (``dfe_shaping_fir.v``).

2. Mends
========

* The resampler gives every first-sample flag a current bit, which travels
  with it through the halfband, shaping FIR and gain stage, and every burst
  load clears the bit in every register of that path at the same edge. A
  flag made at the load edge is current. The output stage begins pairs only
  on a current flag. The halfband and FIR restart their phases on every flag
  as before.
* The arbiter marks a captured beat current unless its channel started a
  burst in that cycle or the four before it, since the partition takes
  BURST_START at q-edge T + 3. A burst start or a channel reset clears the
  marks of the channel's held beats and of the ``dm_`` output register, and
  only a current first beat enables corrections.
* The partition keeps a taken commit through any reset. The reset clears
  ``busy``, so the set becomes active by the reset's second edge.

The first mend was drawn as a one-bit burst tag that the resampler toggles at
each load. That tag aliases: bursts of one channel may start 4 cycles apart,
and when two more loads come while an old flag is in flight, the old flag
carries the newest burst's parity. The three-burst part of ``partition_cut``
fails on the one-bit tag (beat 12 at edge 5680: got ``f9e7d284015cd217``,
expected ``015cd2170915d2bf``), so the current bit replaced it before 87938ca.
A first beat held in the ``dm_`` register through its channel's reset would
still have enabled corrections after the release with the first form of the
top's mend, so a channel reset clears that mark too; the unit bench's ``cut``
scenario covers it.

The model changed first: an exact burst identity for the flag and for the
top's beats, no enable from a first beat held through its channel's reset,
and coefficient sets and commits that carry across reset segments. Every
earlier case regenerates unchanged.

3. Tests
========

The new cases and their result on each RTL (``signoff run --only bench``,
the unit bench run directly):

=====================  ============  ======================================================  ==========
Case                   Bench         bd7a72b                                                 87938ca
=====================  ============  ======================================================  ==========
``partition_cut``      partition     FAIL: beat 0 launched at edge 845, expected 957; 20     pass
                                     errors
``cut_corrections``    top           FAIL: channel 0 beat 1 at edge 2449, expected 2465;     pass
                                     channel 2 the same at 4141; 14 errors
``commit_reset``       top           FAIL: channel 0 beat 7 and channel 1 beat 18 carry the  pass
                                     old set; 12 errors
``cut`` (unit)         top unit      FAIL: a channel 0 correction forwarded at cycle 342     pass
=====================  ============  ======================================================  ==========

On 87938ca the partition bench passed 10 of 10 items (seven runs) and the top
bench 15 of 15 (twelve runs). Coverage and mutants on 87938ca (3 threads):
partition lines 99.67%, branches 96.13%, mutants 100% and 95%; top 99.71%,
96.89%, 100% and 95%. Two control mutants survived: the resampler's
``out_current`` stuck at 1 (partition) and ``pair_first`` inverted in channel
6's shaping FIR (top).

Partition synthesis (Yosys, flat): 41,371 cells on bd7a72b, 41,806 with the
one-bit tag, 41,482 with the current bit (5,735 flip-flops).
