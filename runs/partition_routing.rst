=====================================
Partition clock tree, routing and sign-off
=====================================

1. Clock tree
=============

The first tree balanced each gated branch alone. clk_q, two gates deep behind the divider's clock gates, came out
at 310 to 347 ps against 144 to 156 ps for clk_f, a spread of 203 ps between the two at crossing registers. The
tree stage now moves the divider's gates and phase register beside the clk_f pin, swaps the ICGs to ICGx4 (the
ICGx1 gave a 90 ps slew at the divider), and adds BUFx12f at the root of the clk_f and clk_h register branches
until their mean latency is within 30 ps of clk_q's. Clock wires are estimated on M5.

=============  =================================  ==============  ==================
Clock          SS latency min / mean / max (ps)   SS skew (ps)    FF latency (ps)
=============  =================================  ==============  ==================
clk_f          206.2 / 212.9 / 228.6              22.5            121.6 to 130.0
clk_h          245.0 / 249.4 / 256.1              11.1            176.5 to 185.4
clk_q          243.6 / 261.0 / 274.5              30.9            177.9 to 197.6
=============  =================================  ==============  ==================

These are the routed tree with extracted parasitics. The spread between clk_f and clk_q registers is 68.4 ps at
SS and 76.0 ps at FF, inside the 100 ps target, and every insertion is inside the partition's 260 ps (clk_f) and
300 ps (divided) shares.

2. Routing
==========

The stages and their worst slack (setup at SS, hold at FF, ps) are given below.

================  ================================  =====================  ========  =====
Stage             Setup clk_f / clk_h / clk_q       Hold clk_f / h / q     Overflow  DRC
================  ================================  =====================  ========  =====
placed, ideal     +16.1 / +252.1 / +277.9
tree and repair   +10.3 / +216.0 / +33.4            +10.2 / +10.6 / +9.9
global route      +10.3 / +211.3 / +29.9            +10.0 / +11.7 / +10.1  0
detailed, RCX     +33.2 / +233.4 / +39.8            +10.1 / +10.9 / +7.2   0         0
================  ================================  =====================  ========  =====

The repair after the tree added 1,613 hold buffers for the fast corner. The detailed router went from 9,328 to 0
markers in four iterations (27 minutes on 8 threads). The worst setup path is still the mixer's first product stage
(``u_front.sample`` to ``u_front.u_mixer.product_*``, 24 cell levels).

3. Sign-off
===========

The first sign-off run failed ``routing`` (15,942 M2 minimum-area markers) and ``lvs`` (7 M2 stubs). The routed ECO
stage had extracted parasitics and then written its database, which drops the router's patches. Extraction now
runs in a session of its own. The second run (07:29 to 07:50, ``build/signoff/dfe_channel``) gave:

.. code-block:: text

   SIGNOFF FAIL dfe_channel: 25 passed; failed: slack, record
   slack hold/shift/FF: -0.005211 ns, tc_data[4] to correction[4]$_DFF_P_/D; 40 of 11450 endpoints miss
   record: runs/signoff.csv has no row for dfe_channel

The hold misses are in shift mode at FF, on ``tc_`` and ``ctl_`` inputs whose delay counts from the scan clock's
mean arrival. The shift-mode hold repair ran before routing on estimated parasitics, and the routed ECO timed only
the functional mode. drc (36 of 120 windows), lvs, routing, ir (fed over the 21 M6 pin shapes of each rail) and
power (10.32 mW) passed. Not yet done: a routed ECO that repairs shift-mode hold, and a ``--record`` run.
