#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# channel_front.py  Reference model of the channel front end
# ----------------------------------------------------------------------------
"""Bit-exact and cycle-exact model of dfe_front (NCO, mixer, halving stages, CIC).

Time base: clk_f edge 0 is the partition's reset release edge, which is also
clk_q edge 0 (q-cycle 0). adc[n] is the sample on in_data before clk_f edge n,
captured by the input register at edge n. A clk_q input given "at q-cycle k"
is the value on the port before clk_q edge k, captured there.

Example:

    from model import channel_front
    result = channel_front.run(adc, nco_freq=[(0, 0x1C71C71C)], cic_log2_ratio=[(0, 2), (300, 7)])
    result["q_cycle"], result["cic_i"], result["cic_q"]
"""

import os

import numpy as np

# ============================================================================
# Constants shared with the RTL
# ============================================================================

TABLE_ADDRESS_BITS = 7          # quarter-wave table, 128 entries
TABLE_AMPLITUDE = 32767
SLOPE_SHIFT = 5                 # table value bits dropped before the slope multiply
SLOPE_FRACTION = 11             # fraction bits of the slope product
PI_NUMERATOR = 201              # pi as 201 / 64

MIXER_SHIFT = 13                # mixer product bits dropped, round half up
STAGE2_SHIFT = 8                # stage 2 sum bits dropped, floor

CIC_ORDER = 5
CIC_INPUT_BITS = 18
CIC_FULL_BITS = 53
INTEGRATOR_DROP = (0, 7, 13, 19, 24)     # LSBs dropped before each integrator
COMB_DROP = (27, 28, 29, 30, 30)         # LSBs dropped before each comb
OUTPUT_DROP = 33
OUTPUT_BITS = 20
DISCARDED_OUTPUTS = CIC_ORDER

# first q-cycle whose CIC input depends only on samples taken after release
CIC_SETTLE = 10

# latencies in clk_f edges
NCO_LATENCY = 4                 # phase register to NCO output register
SAMPLE_MASK_LATENCY = 1         # input register to masked sample register
MIXER_LATENCY = 3               # masked sample to mixer output register
FIRST_CLEAN_MIXER_EDGE = 7      # first mixer output free of pre-release state
COMB_LATENCY = 1                # comb 1 update to output register, clk_q edges

BINOMIAL = np.array([1, 5, 10, 10, 5, 1], dtype=np.int64)


# ============================================================================
# Utilities
# ============================================================================

def wrap(value, bits):
    """Two's complement wrap of an int64 array to a signed word of bits."""
    value = np.asarray(value, dtype=np.int64)
    mask = np.int64((1 << bits) - 1)
    half = np.int64(1 << (bits - 1))
    return ((value + half) & mask) - half


def step_values(steps, indices, default=0):
    """Value of a step function [(q_cycle, value), ...] at each index.

    An int stands for a constant. Before the first step the first value holds."""
    indices = np.asarray(indices, dtype=np.int64)
    if np.isscalar(steps):
        return np.full(indices.shape, int(steps), dtype=np.int64)
    steps = sorted((int(k), int(v)) for k, v in steps)
    if not steps:
        return np.full(indices.shape, default, dtype=np.int64)
    starts = np.array([k for k, _ in steps], dtype=np.int64)
    values = np.array([v for _, v in steps], dtype=np.int64)
    position = np.searchsorted(starts, indices, side="right") - 1
    position = np.maximum(position, 0)
    return values[position]


def ratio_decode(log2_ratio):
    """CIC_RATIO codes 0 and 1 act as 2."""
    return np.maximum(np.asarray(log2_ratio, dtype=np.int64) & 7, 2)


# ============================================================================
# NCO
# ============================================================================

def sine_table():
    """Quarter-wave table: amplitude * sin((i + 0.5) * pi / 256)."""
    index = np.arange(1 << TABLE_ADDRESS_BITS)
    step = np.pi / 2 / (1 << TABLE_ADDRESS_BITS)
    return np.round(TABLE_AMPLITUDE * np.sin((index + 0.5) * step)).astype(np.int64)


TABLE = sine_table()


def nco_outputs(phase_word):
    """(cos, -sin) of the upper 16 phase bits, as the NCO output registers hold."""
    phase_word = np.asarray(phase_word, dtype=np.int64) & 0xFFFF
    quadrant = phase_word >> 14
    address = (phase_word >> 7) & 127
    fine = phase_word & 127

    sine_base = TABLE[address]
    cosine_base = TABLE[127 - address]
    offset = 2 * fine - 127
    slope = (offset * PI_NUMERATOR + 32) >> 6

    rounding = 1 << (SLOPE_FRACTION - 1)
    sine = ((sine_base << SLOPE_FRACTION) + (cosine_base >> SLOPE_SHIFT) * slope + rounding) >> SLOPE_FRACTION
    cosine = ((cosine_base << SLOPE_FRACTION) - (sine_base >> SLOPE_SHIFT) * slope + rounding) >> SLOPE_FRACTION

    nco_i = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cosine, -sine, -cosine], sine)
    nco_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [-sine, -cosine, sine], cosine)
    return nco_i, nco_q


# ============================================================================
# Clocks
# ============================================================================

def divider_phase(sync_register):
    """Divider phase after each clk_f edge; phase is 0 after the release edge."""
    count = len(sync_register)
    edge = np.arange(count, dtype=np.int64)
    loads = np.where(sync_register, edge, -1)
    last_load = np.maximum.accumulate(loads)
    base = np.zeros(count, dtype=np.int64)
    base[1:] = last_load[:-1] + 1
    base[1:][last_load[:-1] < 0] = 0
    return (edge - base) & 3


def clock_edges(phase):
    """clk_h and clk_q edges (clk_f edge indices), edge 0 included in both."""
    before = np.concatenate(([3], phase[:-1]))
    edge = np.arange(len(phase), dtype=np.int64)
    return edge[(before & 1) == 1], edge[before == 3]


# ============================================================================
# Datapath
# ============================================================================

def binomial_sum(samples):
    """sum_j C(5, j) x[t - j], with zero before the array starts."""
    return np.convolve(samples, BINOMIAL)[:len(samples)]


def delayed(values, shift, fill=0):
    out = np.full(len(values), fill, dtype=values.dtype)
    if shift < len(values):
        out[shift:] = values[:len(values) - shift]
    return out


def run(adc, valid=None, sync=None, nco_freq=0, cic_log2_ratio=7, trace=False):
    """Model dfe_front from its reset release edge.

    adc            in_data before clk_f edge n (14-bit signed), n = 0 .. len-1
    valid          in_valid per edge (default all 1); an invalid sample enters as 0
    sync           clk_f edges n at which in_sync is captured high
    nco_freq       int, or [(q_cycle, value), ...] on the nco_freq port
    cic_log2_ratio int, or [(q_cycle, value), ...] on the cic_log2_ratio port

    Returns a dict of int64 arrays: q_cycle (the clk_q edge that loads cic_i,
    cic_q and raises cic_valid), cic_i, cic_q; with trace, the internal signals.
    """
    adc = np.asarray(adc, dtype=np.int64)
    edges = len(adc)
    if valid is None:
        valid = np.ones(edges, dtype=bool)
    valid = np.asarray(valid, dtype=bool)
    sync_register = np.zeros(edges, dtype=bool)
    if sync is not None:
        sync = np.asarray(sync, dtype=np.int64)
        sync_register[sync[(sync >= 0) & (sync < edges)]] = True

    # divider and clock edges
    phase = divider_phase(sync_register)
    half_edges, quarter_edges = clock_edges(phase)
    quarters = len(quarter_edges)

    # nco_freq on the port before each clk_f edge
    edge = np.arange(edges, dtype=np.int64)
    q_of_edge = np.searchsorted(quarter_edges, edge, side="left")
    frequency = step_values(nco_freq, q_of_edge) & 0xFFFFFFFF

    # phase accumulator: acc_high(t) = upper half of sum of frequency[0 .. t-2]
    total = np.zeros(edges + 1, dtype=np.int64)
    total[1:] = np.cumsum(frequency) & 0xFFFFFFFF
    acc_high = np.zeros(edges, dtype=np.int64)
    acc_high[1:] = (total[:edges - 1] >> 16) & 0xFFFF
    nco_i, nco_q = nco_outputs(delayed(acc_high, NCO_LATENCY))

    # masked sample register and mixer
    sample = delayed(np.where(valid, adc, 0), SAMPLE_MASK_LATENCY)
    rounding = 1 << (MIXER_SHIFT - 1)
    mixer_i = delayed((sample * nco_i + rounding) >> MIXER_SHIFT, MIXER_LATENCY)
    mixer_q = delayed((sample * nco_q + rounding) >> MIXER_SHIFT, MIXER_LATENCY)
    mixer_clean = edge >= FIRST_CLEAN_MIXER_EDGE
    mixer_i = np.where(mixer_clean, mixer_i, 0)
    mixer_q = np.where(mixer_clean, mixer_q, 0)

    # halving stage 1, five sections of one clk_f each
    stage1_i = delayed(binomial_sum(mixer_i), 5)
    stage1_q = delayed(binomial_sum(mixer_q), 5)
    stage1_clean = edge >= FIRST_CLEAN_MIXER_EDGE + 10

    # halving stage 2 on clk_h; the capture register takes the clk_f value held before the edge
    capture = np.maximum(half_edges - 1, 0)
    half_in_i = stage1_i[capture]
    half_in_q = stage1_q[capture]
    half_in_clean = stage1_clean[capture] & (half_edges >= 1)
    stage2_i = delayed(binomial_sum(half_in_i), 5) >> STAGE2_SHIFT
    stage2_q = delayed(binomial_sum(half_in_q), 5) >> STAGE2_SHIFT
    stage2_clean = delayed(half_in_clean, 10, False)

    # CIC input register: last clk_h value before each clk_q edge
    source = np.searchsorted(half_edges, quarter_edges, side="left") - 1
    cic_in_clean = np.where(source >= 0, stage2_clean[np.maximum(source, 0)], False)
    cic_in_i = np.where(source >= 0, stage2_i[np.maximum(source, 0)], 0)
    cic_in_q = np.where(source >= 0, stage2_q[np.maximum(source, 0)], 0)

    # CIC control: restart edges and active ratio
    quarter = np.arange(quarters, dtype=np.int64)
    ratio_code = step_values(cic_log2_ratio, quarter) & 7
    ratio_port = ratio_decode(ratio_code)
    changed = np.zeros(quarters, dtype=bool)
    changed[2:] = ratio_code[1:-1] != ratio_code[:-2]
    restart = (quarter <= CIC_SETTLE) | changed
    starts = quarter[restart]

    q_cycle = []
    out_i = []
    out_q = []
    for position, start in enumerate(starts):
        end = starts[position + 1] if position + 1 < len(starts) else quarters
        if end - start < 2:
            continue
        log2_ratio = int(ratio_port[start - 1])
        ratio = 1 << log2_ratio
        shift = CIC_ORDER * (7 - log2_ratio)
        if not np.all(cic_in_clean[start:end - 1]):
            edges_kept, _ = cic_segment(cic_in_i[start:end - 1], shift, ratio, start, end)
            if len(edges_kept):
                raise ValueError("CIC run from q-cycle %d uses data from before the release" % start)
            continue
        edges_kept, kept_i = cic_segment(cic_in_i[start:end - 1], shift, ratio, start, end)
        _, kept_q = cic_segment(cic_in_q[start:end - 1], shift, ratio, start, end)
        q_cycle.append(edges_kept)
        out_i.append(kept_i)
        out_q.append(kept_q)
    if q_cycle:
        q_cycle = np.concatenate(q_cycle)
        out_i = np.concatenate(out_i)
        out_q = np.concatenate(out_q)
    else:
        q_cycle = np.zeros(0, dtype=np.int64)
        out_i = np.zeros(0, dtype=np.int64)
        out_q = np.zeros(0, dtype=np.int64)
    result = {"q_cycle": q_cycle, "cic_i": out_i, "cic_q": out_q}
    if trace:
        result.update({
            "phase": phase, "half_edges": half_edges, "quarter_edges": quarter_edges,
            "frequency": frequency, "acc_high": acc_high, "nco_i": nco_i, "nco_q": nco_q,
            "sample": sample, "mixer_i": mixer_i, "mixer_q": mixer_q,
            "stage1_i": stage1_i, "stage1_q": stage1_q,
            "stage2_i": stage2_i, "stage2_q": stage2_q,
            "cic_in_i": cic_in_i, "cic_in_q": cic_in_q, "cic_in_clean": cic_in_clean,
            "restarts": starts,
        })
    return result


def cic_segment(inputs, shift, ratio, start, end):
    """One run of the CIC between restarts at clk_q edges start and end.

    inputs[u] is the input register value before edge start + 1 + u. Returns
    the output edges and the kept outputs."""
    full = (np.asarray(inputs, dtype=np.int64) << shift)
    stage = wrap(full, CIC_FULL_BITS)
    width = CIC_FULL_BITS
    dropped = 0
    integrators = []
    for drop in INTEGRATOR_DROP:
        stage = stage >> (drop - dropped)
        width = CIC_FULL_BITS - drop
        dropped = drop
        accumulated = np.zeros(len(stage) + 1, dtype=np.int64)
        accumulated[1:] = np.cumsum(stage)
        stage = wrap(accumulated, width)
        integrators.append(stage)
        stage = stage[:-1]
    # every integrator value after edge start + m is at index m
    last = integrators[-1]
    strobes = start + ratio * np.arange(1, (end - start) // ratio + 2, dtype=np.int64)
    strobes = strobes[strobes < end]
    sampled = last[strobes - 1 - start]
    comb = sampled
    dropped = INTEGRATOR_DROP[-1]
    for drop in COMB_DROP:
        comb = wrap(comb >> (drop - dropped), CIC_FULL_BITS - drop)
        dropped = drop
        previous = np.concatenate(([0], comb[:-1]))
        comb = wrap(comb - previous, CIC_FULL_BITS - drop)
    output = wrap(comb >> (OUTPUT_DROP - COMB_DROP[-1]), OUTPUT_BITS)
    output_edges = strobes + COMB_LATENCY
    keep = (np.arange(len(strobes)) >= DISCARDED_OUTPUTS) & (output_edges < end)
    return output_edges[keep], output[keep]


# ============================================================================
# Table for the RTL
# ============================================================================

def write_table(path):
    """Writes rtl/channel/dfe_nco_table.v from TABLE."""
    lines = [
        "// ----------------------------------------------------------------------------",
        "// dfe_nco_table.v  Quarter-wave sine table, generated by model/channel_front.py",
        "// ----------------------------------------------------------------------------",
        "",
        "module dfe_nco_table (",
        "  input      [6:0]  address,",
        "  output reg [14:0] value",
        ");",
        "",
        "  always @(*) begin",
        "    case (address)",
    ]
    for index, value in enumerate(TABLE):
        lines.append("      7'd%-3d: value = 15'd%d;" % (index, value))
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    write_table(os.path.join(root, "rtl", "channel", "dfe_nco_table.v"))
