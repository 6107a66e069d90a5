#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# channel.py  Reference model of the whole channel partition
# ----------------------------------------------------------------------------
"""Bit-exact and cycle-exact model of dfe_channel: the front model followed by
the back model.

Time base as in channel_front: clk_f edge 0 is the partition's reset release
edge and clk_q edge 0. adc[n] is in_data before clk_f edge n; ctl_ and tc_
events are given at q-cycles (captured at that clk_q edge).

Example:

    from model import channel
    beats = channel.run(adc, ctl=[(1, 0x02, 0x951B41), (2, 0x01, 2), ...], tc=[(900, -40)], taps=24)
    # beats: [(q_cycle, data64, sob, eob)], q_cycle = clk_q edge that sets out_valid

The control registers depend only on ctl_, so they are played first to give the
front its nco_freq and cic_log2_ratio inputs.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import channel_back, channel_front  # noqa: E402


def control_inputs(ctl, cycles):
    """nco_freq and cic_log2_ratio port values as [(q_cycle, value)] steps."""
    ctl_at = {int(k): (int(a), int(d)) for k, a, d in ctl}
    control = channel_back.Control()
    nco_freq = [(0, control.nco_freq)]
    ratio = [(0, control.cic_log2_ratio)]
    for q_cycle in range(cycles):
        reset = q_cycle == 0
        strobes = control.decode(reset)
        control.edge(reset, strobes, ctl_at.get(q_cycle), None)

        # a register loaded at edge k is on the port at q-cycle k + 1
        if control.nco_freq != nco_freq[-1][1]:
            nco_freq.append((q_cycle + 1, control.nco_freq))
        if control.cic_log2_ratio != ratio[-1][1]:
            ratio.append((q_cycle + 1, control.cic_log2_ratio))
    return nco_freq, ratio


def run(adc, valid=None, sync=None, ctl=(), tc=(), taps=channel_back.DEFAULT_TAPS, kept=None, trace=None):
    """Beats [(q_cycle, data64, sob, eob)] over the clk_q edges covered by adc.
    kept carries the shaping FIR's coefficient registers from one reset
    segment to the next, and trace is called after every edge, both as in
    channel_back.run."""
    # the clk_q edges depend only on the syncs
    edges = channel_front.run(adc, valid=valid, sync=sync, trace=True)["quarter_edges"]
    cycles = len(edges)
    nco_freq, ratio = control_inputs(ctl, cycles)
    front = channel_front.run(adc, valid=valid, sync=sync, nco_freq=nco_freq, cic_log2_ratio=ratio)

    # cic_valid high after edge q is captured by the back half at edge q + 1
    cic = [(int(q) + 1, int(i), int(q_value))
           for q, i, q_value in zip(front["q_cycle"], front["cic_i"], front["cic_q"])
           if int(q) + 1 < cycles]
    return channel_back.run(cycles, cic, ctl, tc, taps, trace=trace, kept=kept)
