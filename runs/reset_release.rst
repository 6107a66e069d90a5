========================================
Four-state reset release at the top
========================================

1. Failure
==========

A four-state Icarus simulation of the top with the real partitions (``tests/unit/top/run_fourstate.py``) applied
``rst_n``, one ``adc_sync`` and traffic, and failed in all seven runs:

.. code-block:: text

   traffic         FAIL: all reset_q unknown from S + 10 (5,601 cycles), 0 beats
   channel reset   FAIL: 5,601 cycles
   rst_n again     FAIL: 2,248 cycles each

2. Diagnosis
============

A partition releases its reset only after a clk_q edge has captured it (``hold_seen`` in
``dfe_reset_release``), so that even a one-cycle request resets the clk_q logic. The divider phase is unknown
until the first sync, and the top released ``in_reset`` one clk_f edge after the sync reached the partitions.
No clk_q edge with a known phase fell inside the reset, so ``hold_seen`` and every ``reset_q`` stayed unknown.
Two-state simulation hides this, because the unknown phase becomes some value.

3. Fix
======

The top keeps every partition and its own clk_q logic in reset until 7 clk_f edges after the port register
captures the phasing sync. The partition ``in_reset`` registers fall at S + 11 and every domain is released at
S + 13, the second clk_q edge of the new phase. Falls from S + 8 to S + 11 all give the same release. The
``q_phase`` outputs are no longer gated by the top's reset, since the dividers are never reset.

============================================  ======  =====
Event (clk_f edges after S)                   before  after
============================================  ======  =====
first clk_q edge of the new phase             9       9
partition ``in_reset`` registers fall         5       11
release, TIMESTAMP 0                          9       13
============================================  ======  =====

After the fix all seven runs pass, and the eight unit scenarios of the top match the model. A sync pulse of up
to 4 cycles passes; a 5-cycle pulse fails as predicted. Not run: a second sync within 3 edges of the first.
