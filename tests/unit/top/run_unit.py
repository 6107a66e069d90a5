#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_unit.py  Top unit benches: RTL against the cycle model
# ----------------------------------------------------------------------------
"""Each scenario runs on the RTL (Icarus, or Verilator with --verilator) and
on model/top.py, both with the stand-in partition, and the two logs must be
equal line for line."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, ROOT)

from model import top as tm  # noqa: E402

BUILD = os.path.join(ROOT, 'build', 'top', 'unit')
# The model and the checks are written for 32 taps, so the RTL is built for
# 32 whatever default rtl/dfe_params.vh holds.
TAPS = 32
PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')


# ----------------------------------------------------------------------------
# Stand-in partition
# ----------------------------------------------------------------------------

class StandIn:
    """Python copy of tests/unit/top/dfe_channel_standin.v."""

    def __init__(self):
        self.ctl_q = None
        self.tc_q = None
        self.interval = 0
        self.length = 0
        self.active = False
        self.left = 0
        self.index = 0
        self.countdown = 0
        self.context = 0
        self.correction_sum = 0
        self.out = None

    def step(self, reset_q, ctl, tc):
        if ctl is not None and ctl[1] is None:
            ctl = (ctl[0], 0)
        if reset_q:
            self.interval = 0
            self.length = 0
            self.active = False
            self.out = None
            self.correction_sum = 0
        else:
            out = None
            ctl_q = self.ctl_q
            correction_sum = self.correction_sum
            if self.tc_q is not None:
                correction_sum = (correction_sum + self.tc_q) & 0xFFFF
            length = self.length
            if ctl_q is not None and ctl_q[0] == 0x00:
                self.interval = ctl_q[1] & 0xFF
            if ctl_q is not None and ctl_q[0] == 0x03:
                length = ctl_q[1] & 0xFFFF
            if ctl_q is not None and ctl_q[0] == 0x04:
                self.active = self.length != 0
                self.left = self.length
                self.index = 0
                self.countdown = self.interval
                self.context = ctl_q[1]
                correction_sum = 0
            elif self.active:
                if self.countdown == 0:
                    data = (self.context << 32) | (self.correction_sum << 16) | self.index
                    out = (data, self.index == 0, self.left == 1)
                    if self.left == 1:
                        self.active = False
                    self.index = (self.index + 1) & 0xFFFF
                    self.left = (self.left - 1) & 0xFFFF
                    self.countdown = self.interval
                else:
                    self.countdown -= 1
            self.length = length
            self.correction_sum = correction_sum
            self.out = out
        self.ctl_q = ctl
        self.tc_q = tc


# ----------------------------------------------------------------------------
# Scenario container
# ----------------------------------------------------------------------------

class Scenario:
    def __init__(self, name, cycles):
        self.name = name
        self.cycles = cycles
        self.words = []
        self.earliest = []
        self.next_earliest = 0
        self.offer = [1] * cycles
        self.cfg_out_ready = [1] * cycles
        self.dm_ready = [1] * cycles
        self.tc = [None] * cycles
        self.reset_at = -1

    def send(self, words):
        self.words.extend(words)
        self.earliest.extend([self.next_earliest] * len(words))

    def wait_until(self, cycle):
        self.next_earliest = cycle

    def stimulus_word(self, t):
        value = self.offer[t] | (self.cfg_out_ready[t] << 1) | (self.dm_ready[t] << 2)
        if self.tc[t] is not None:
            channel, data = self.tc[t]
            value |= (1 << 3) | ((channel & 7) << 4) | ((data & 0xFFFF) << 7)
        return value


def fmt32(value):
    return 'xxxxxxxx' if value is None else '%08x' % value


def format_records(records, offset):
    lines = []
    for record in records:
        t, kind = record[0] + offset, record[1]
        if kind in ('cfgin', 'cfgout'):
            lines.append('%s %d %08x' % (kind, t, record[2]))
        elif kind == 'dm':
            chan, data, sob, eob, abort = record[2:]
            text = 'x' * 16 if data is None else '%016x' % data
            lines.append('dm %d %d %d %d %d %s' % (t, chan, int(sob), int(eob), int(abort), text))
        elif kind == 'ctl':
            lines.append('ctl %d %d %02x %s' % (t, record[2], record[3], fmt32(record[4])))
        else:
            lines.append('tc %d %d %04x' % (t, record[2], record[3]))
    return lines


class Origin(int):
    """Stand-in beat data that keeps the cycle in which the partition put the
    beat out, through the model's FIFO to dm_."""

    def __new__(cls, value, cycle):
        data = super().__new__(cls, value)
        data.cycle = cycle
        return data


class TracedStandIn(StandIn):
    """StandIn whose beats carry their out_ cycle, counted from first."""

    def __init__(self, first):
        super().__init__()
        self.cycle = first

    def step(self, reset_q, ctl, tc):
        super().step(reset_q, ctl, tc)
        self.cycle += 1
        if self.out is not None:
            data, sob, eob = self.out
            self.out = (Origin(data, self.cycle), sob, eob)


def run_model(scenario, taps=TAPS):
    """Model log; a block reset after cycle reset_at starts a second epoch
    with a fresh top that keeps the SRAM contents."""
    epochs = [(0, scenario.cycles)]
    if scenario.reset_at >= 0:
        epochs = [(0, scenario.reset_at + 1), (scenario.reset_at + 1, scenario.cycles)]
    lines = []
    trace = []
    top = tm.Top(taps)
    pointer = 0
    for number, (first, last) in enumerate(epochs):
        if number:
            lines.append('reset %d' % scenario.reset_at)
            top = top.after_block_reset()
        partitions = [TracedStandIn(first) for _ in range(8)]
        words = scenario.words[pointer:]
        earliest = [max(0, cycle - first) for cycle in scenario.earliest[pointer:]]
        epoch_trace = []
        records = tm.simulate(last - first, words, partitions, offer=scenario.offer[first:last],
                              earliest=earliest, cfg_out_ready=scenario.cfg_out_ready[first:last],
                              dm_ready=scenario.dm_ready[first:last], corrections=scenario.tc[first:last],
                              taps=taps, trace=epoch_trace, top=top)
        pointer += sum(1 for record in records if record[1] == 'cfgin')
        lines += format_records(records, first)
        trace += epoch_trace
    # a block reset holds every channel in the first cycle after it
    holds = [events['hold'] for events in trace]
    if scenario.reset_at >= 0:
        holds[scenario.reset_at + 1] = 0xFF
    info = {'conflicts': sum(1 for events in trace if events['conflict']),
            'executed': [(t,) + events['executed'] for t, events in enumerate(trace) if events['executed']],
            'dropped': sum(sum(events['dropped']) for events in trace),
            'late': sum(sum(events['late']) for events in trace),
            'restarts': sum(1 for events in trace if events['restart']),
            'drop_cycles': [t for t, events in enumerate(trace) if any(events['dropped'])],
            'holds': holds,
            'sob_origins': {(t, events['dm'][0]): events['dm'][1].cycle for t, events in enumerate(trace)
                            if events['dm'] is not None and events['dm'][2] and not events['dm'][4]}}
    return lines, info


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def scenario_registers():
    s = Scenario('registers', 900)
    s.send(tm.read(0x00))
    s.send(tm.read(0x03))
    s.send(tm.write(0x10, 0x12345678, channel=2))
    s.send(tm.write(0x11, 5, channel=2))
    s.send(tm.write(0x12, 0x0C00000, channel=2))
    s.send(tm.read(0x10, channel=2))
    s.send(tm.read(0x11, channel=2))
    s.send(tm.read(0x12, channel=2))
    s.send(tm.read(0x12, channel=3))
    s.send(tm.write(0x13, 9, channel=1))
    s.send(tm.read(0x13, channel=1))
    s.send(tm.write(0x00, 1))
    s.send(tm.write(0x03, 1))
    s.send(tm.read(0x09))
    s.send([tm.header(0x0, 1, 2, 3)])
    s.send([tm.header(0xB, 1, 2, 3)])
    s.send(tm.coef_write(0x40, 0, 5))
    s.send(tm.coef_write(3, 8, 5))
    s.send(tm.coef_load(1, 0x41))
    s.send(tm.burst(4, 1, 0, 5000))
    s.send(tm.context_write(6, 200, 0xCAFEF00D))
    s.send(tm.context_read(6, 200))
    s.send(tm.context_read(6, 200))
    s.send(tm.context_write(6, 201, 0x0BADBEEF))
    s.send(tm.context_read(6, 201))
    s.send(tm.write(0x01, 0x81))
    s.send(tm.read(0x01))
    s.send(tm.write(0x10, 7, channel=0))
    s.send(tm.write(0x10, 7, channel=7))
    s.send(tm.context_read(7, 3))
    s.send(tm.read(0x02))
    s.send(tm.write(0x01, 0x00))
    for _ in range(6):
        s.send(tm.read(0x10, channel=0))
    s.send(tm.read(0x02))
    s.send(tm.read(0x08))
    # read-only back pressure
    for _ in range(20):
        s.send(tm.read(0x03))
    for t in range(300, 420):
        s.cfg_out_ready[t] = 1 if (t % 7) == 0 else 0
    for t in range(420, 470):
        s.cfg_out_ready[t] = 0
    for t in range(0, 900, 13):
        s.offer[t] = 0
    return s


def context_all(s, modems=(1, 2, 3)):
    for k in range(8):
        for modem in modems:
            s.send(tm.context_write(k, modem, (0xC0 + k) << 24 | modem << 16 | 0x1234))


def scenario_bursts():
    s = Scenario('bursts', 3000)
    context_all(s)
    for k in range(8):
        s.send(tm.write(0x10, 6 + k, channel=k))
    s.send(tm.read(0x03))
    base = 400
    for k in range(8):
        s.send(tm.burst(k, 1 + k % 3, 5, base + 3 * k))
        s.send(tm.burst(k, 2, 3, base + 300 + k))
    # late at acceptance, queue full, late behind a later entry
    s.send(tm.burst(0, 1, 2, 20))
    s.send(tm.burst(1, 1, 2, base + 600))
    s.send(tm.burst(1, 1, 2, base + 610))
    s.send(tm.burst(1, 1, 2, base + 620))
    s.send(tm.burst(2, 1, 2, base + 700))
    s.send(tm.burst(2, 3, 2, base + 650))
    s.send(tm.burst(2, 3, 2, base + 900))
    s.send(tm.read(0x02))
    # bursts one guard apart on one channel: the second is late
    s.send(tm.burst(3, 1, 1, base + 800))
    s.send(tm.burst(3, 2, 1, base + 802))
    s.send(tm.burst(3, 3, 1, base + 804))
    s.wait_until(1300)
    s.send(tm.read(0x02))
    s.send(tm.read(0x06))
    s.send(tm.write(0x02, 0xFF00))
    s.send(tm.write(0x06, 0))
    s.send(tm.read(0x02))
    s.send(tm.read(0x06))
    s.send(tm.read(0x07))
    rng = random.Random(1)
    for t in range(s.cycles):
        s.dm_ready[t] = 1 if rng.random() < 0.7 else 0
        if rng.random() < 0.3:
            s.tc[t] = (rng.randrange(8), rng.randrange(1 << 16))
        s.offer[t] = 0 if rng.random() < 0.1 else 1
    # corrections in the cycle before and in the match cycle of each second burst
    for k in range(8):
        s.tc[base + 300 + k - 1] = (k, 0x100 + k)
        s.tc[base + 300 + k] = (k, 0x200 + k)
    return s


def scenario_channel_reset():
    s = Scenario('channel_reset', 2600)
    context_all(s)
    for k in range(8):
        s.send(tm.write(0x10, 9, channel=k))
    for k in range(8):
        s.send(tm.burst(k, 1, 40, 300 + k))
    # reset channels 2 and 5 in mid-burst, packets for them while held
    s.wait_until(450)
    s.send(tm.write(0x01, 0x24))
    s.send(tm.write(0x10, 3, channel=2))
    s.send(tm.burst(2, 1, 4, 900))
    s.send(tm.context_write(5, 9, 0x55))
    s.send(tm.context_read(5, 9))
    s.send(tm.coef_load(5, 1))
    s.send(tm.read(0x11, channel=2))
    s.send(tm.read(0x01))
    s.send(tm.read(0x02))
    s.send(tm.write(0x01, 0x00))
    # first packets after the release
    s.send(tm.write(0x10, 4, channel=2))
    s.send(tm.write(0x10, 4, channel=5))
    s.send(tm.read(0x10, channel=2))
    s.send(tm.read(0x02))
    s.send(tm.context_write(2, 1, 0x77777777))
    s.send(tm.burst(2, 1, 3, 1400))
    s.send(tm.burst(5, 1, 3, 1401))
    for _ in range(20):
        s.send(tm.read(0x03))
    # reset with the closing beat stuck behind a stalled dm_
    s.send(tm.burst(6, 2, 30, 1600))
    s.wait_until(1720)
    s.send(tm.write(0x01, 0x40))
    s.send(tm.write(0x01, 0x00))
    s.send(tm.read(0x02))
    rng = random.Random(3)
    for t in range(s.cycles):
        s.dm_ready[t] = 1 if rng.random() < 0.8 else 0
        if rng.random() < 0.2:
            s.tc[t] = (rng.randrange(8), rng.randrange(1 << 16))
    for t in range(1700, 1800):
        s.dm_ready[t] = 0
    return s


def scenario_overflow():
    s = Scenario('overflow', 3400)
    context_all(s)
    # every channel at one beat per 55 cycles (5,120 ksym/s)
    for k in range(8):
        s.send(tm.write(0x10, 54, channel=k))
    for k in range(8):
        s.send(tm.burst(k, 1, 30, 300 + 7 * k))
    for _ in range(10):
        s.send(tm.read(0x03))
    for t in range(600, 750):
        s.dm_ready[t] = 0          # 150 cycles: no loss
    for t in range(1000, 1400):
        s.dm_ready[t] = 0          # 400 cycles: drops, closing beats
    s.wait_until(1500)
    s.send(tm.read(0x02))
    s.send(tm.read(0x04))
    s.send(tm.read(0x05))
    s.send(tm.write(0x04, 0))
    s.send(tm.write(0x02, 0x00FF))
    s.send(tm.read(0x02))
    s.send(tm.read(0x04))
    return s


def scenario_coefficients():
    s = Scenario('coefficients', 2400)
    context_all(s, modems=(1,))

    def set_words(word, seed):
        words = []
        for slice_index in range(8):
            words += tm.coef_write(word, slice_index, (seed << 24) | (word << 16) | (slice_index << 8) | 0x5A)
        return words

    # back-to-back coefficient packets, then loads
    s.send(set_words(3, 1))
    s.send(set_words(4, 2))
    s.send(tm.coef_load(0, 3))
    s.send(tm.coef_load(1, 4))
    s.send(tm.read(0x02))
    # a load requested while the set is being rewritten waits for the last word
    s.send(set_words(5, 3)[:8])
    s.send(tm.coef_load(2, 5))
    s.send(tm.read(0x08))
    s.send(tm.read(0x02))
    s.send(set_words(5, 3)[8:])
    s.send(tm.read(0x02))
    # load against burst starts on the same channel
    s.send(tm.burst(6, 1, 2, 200))
    s.send(tm.coef_load(6, 3))
    s.send(tm.write(0x10, 20, channel=6))
    s.send(tm.coef_load(6, 4))
    s.send(tm.coef_load(6, 5))
    # a rewrite that lands in the middle of a running load restarts it
    s.wait_until(600)
    s.send(tm.coef_load(3, 4))
    s.send(set_words(4, 4))
    s.send(tm.read(0x02))
    s.wait_until(700)
    for _ in range(20):
        s.send(tm.read(0x02))
    return s


def scenario_conflict(start_cycle=None):
    s = Scenario('conflict', 700)
    s.send(tm.context_write(0, 5, 0x11111111))
    s.send(tm.context_write(1, 6, 0x22222222))
    s.send(tm.write(0x10, 2, channel=0))
    s.send(tm.write(0x10, 2, channel=1))
    start = 200 if start_cycle is None else start_cycle
    s.send(tm.burst(0, 5, 2, start))
    s.send(tm.burst(1, 6, 2, start + 1))
    for _ in range(150):
        s.send(tm.read(0x03))
    # write and read of the same modem meet the burst-start reads
    for _ in range(8):
        s.send(tm.context_write(0, 5, 0x33333333))
        s.send(tm.context_write(1, 6, 0x44444444))
        s.send(tm.context_read(0, 5))
        s.send(tm.context_read(1, 6))
    s.send(tm.context_read(0, 5))
    s.send(tm.context_read(1, 6))
    return s


def tuned_conflict():
    # place the burst starts on the cycles where the first context writes execute
    s = scenario_conflict()
    _, info = run_model(s)
    writes = [e[0] for e in info['executed'] if e[1] == tm.OP_CONTEXT_WRITE and e[0] > 100]
    return scenario_conflict(writes[0])


# ----------------------------------------------------------------------------
# Checks that do not rest on the model
# ----------------------------------------------------------------------------

def packets_of(words):
    packets = []
    index = 0
    while index < len(words):
        op = words[index] >> 28
        size = 2 if op in tm.PAYLOAD_OPS else 1
        packets.append(words[index:index + size])
        index += size
    return packets


def responses_of(scenario, lines):
    out = [int(line.split()[2], 16) for line in lines if line.startswith('cfgout')]
    result = []
    index = 0
    for packet in packets_of(scenario.words):
        op = packet[0] >> 28
        size = 2 if op in (tm.OP_READ, tm.OP_CONTEXT_READ) else 1
        if index + size > len(out):
            break
        word = out[index]
        assert (word >> 16) == (packet[0] >> 16) & 0xF7FF, 'response header %08x for %08x' % (word, packet[0])
        result.append((packet, word & 0xF, out[index + 1] if size == 2 else None))
        index += size
    return result


def dm_beats(lines):
    beats = []
    for line in lines:
        if line.startswith('reset'):
            beats.append(None)
        elif line.startswith('dm '):
            _, t, chan, sob, eob, abort, data = line.split()
            beats.append((int(t), int(chan), sob == '1', eob == '1', abort == '1', int(data, 16)))
    return beats


def ctl_writes(lines):
    writes = []
    for line in lines:
        if line.startswith('ctl '):
            _, t, k, addr, data = line.split()
            writes.append((int(t), int(k), int(addr, 16), None if 'x' in data else int(data, 16)))
    return writes


def check_streams(lines):
    """Bursts are framed per channel and beat indices run in order."""
    state = {}
    for beat in dm_beats(lines):
        if beat is None:
            state = {}
            continue
        t, chan, sob, eob, abort, data = beat
        open_burst, expected = state.get(chan, (False, 0))
        if abort:
            assert open_burst and eob and data == 0, 'closing beat without an open burst, channel %d at %d' % (chan, t)
            state[chan] = (False, 0)
            continue
        if sob:
            assert not open_burst, 'sob inside an open burst, channel %d at %d' % (chan, t)
            expected = 0
        else:
            assert open_burst, 'beat outside a burst, channel %d at %d' % (chan, t)
        assert data & 0xFFFF == expected, 'beat index %d, expected %d, channel %d at %d' % (
            data & 0xFFFF, expected, chan, t)
        state[chan] = (not eob, expected + 1)


def check_burst_latency(lines):
    """BURST_LENGTH on ctl_ in cycle T + 1 and BURST_START in T + 2 after a start in cycle T."""
    writes = ctl_writes(lines)
    lengths = {(t, k) for t, k, addr, _ in writes if addr == 0x03}
    for t, k, addr, _ in writes:
        if addr == 0x04:
            assert (t - 1, k) in lengths, 'BURST_START without BURST_LENGTH a cycle before, channel %d at %d' % (k, t)


def check_corrections(scenario, lines, info):
    """A correction on tc_ in cycle u reaches partition k in cycle u + 1
    exactly when enabled. A transfer of the first beat of the burst that
    started last enables from the next cycle; a start in cycle T and a
    channel reset disable from their own cycle. The partition takes
    BURST_START at q-edge T + 3, so a beat it puts out up to cycle T + 3
    belongs to the burst before, and a first beat put out before a reset
    enables nothing after it."""
    starts = {}
    for t, k, addr, _ in ctl_writes(lines):
        if addr == 0x03:
            starts.setdefault(k, set()).add(t - 1)
    holds = info['holds']
    sobs = {}
    for t, chan, sob, eob, abort, data in filter(None, dm_beats(lines)):
        if sob and not abort:
            sobs.setdefault(chan, set()).add(t)
    forwarded = set()
    for line in lines:
        if line.startswith('tc '):
            _, t, k, data = line.split()
            forwarded.add((int(t) - 1, int(k), int(data, 16)))
    for k in range(8):
        channel_starts = starts.get(k, set())
        latest = None
        enabled = False
        for u in range(scenario.cycles):
            held = (holds[u] >> k) & 1
            started = u in channel_starts

            # corrections in this cycle
            entry = scenario.tc[u]
            if entry is not None and entry[0] == k:
                expected = enabled and not started and not held
                assert expected == ((u, k, entry[1] & 0xFFFF) in forwarded), \
                    'correction at %d for channel %d forwarded %s, expected %s' % (u, k, not expected, expected)

            # first beat on dm_ in this cycle
            if u in sobs.get(k, ()):
                origin = info['sob_origins'][(u, k)]
                owner = max([T for T in channel_starts if T + 3 < origin], default=None)
                held_since = any((holds[h] >> k) & 1 for h in range(origin, u + 1))
                current = owner is not None and owner == latest and not held_since
            else:
                current = False

            # state after this cycle
            if started:
                latest = u
            if held or started:
                enabled = False
            elif current:
                enabled = True


def check_scenario(scenario, lines, info):
    check_streams(lines)
    check_burst_latency(lines)
    check_corrections(scenario, lines, info)
    responses = responses_of(scenario, lines)
    statuses = [status for _, status, _ in responses]
    name = scenario.name
    if name == 'registers':
        assert responses[0][2] == 0xDFE00820
        expected = {0x12345678, 5, 0x0C00000, 0x1000000}
        assert expected <= {data for _, _, data in responses if data is not None}
        bad = [packet for packet, status, _ in responses if status == tm.STATUS_BAD]
        assert len(bad) == 11, 'BAD_REQUEST count %d' % len(bad)
        held = [packet for packet, status, _ in responses if status == tm.STATUS_IN_RESET]
        assert len(held) == 4, 'CHANNEL_IN_RESET count %d' % len(held)
        reads = [data for packet, status, data in responses if packet[0] >> 28 == tm.OP_CONTEXT_READ and status == 0]
        assert reads[:3] == [0xCAFEF00D, 0xCAFEF00D, 0x0BADBEEF], reads
    if name == 'bursts':
        assert statuses.count(tm.STATUS_LATE) == 1, statuses
        assert statuses.count(tm.STATUS_FULL) == 3, statuses
        status_reads = [data for packet, status, data in responses if packet[0] == tm.header(tm.OP_READ, 0, 0x02)]
        assert status_reads[-2] >> 8 & 0xFF == 0x0C and status_reads[-1] >> 8 & 0xFF == 0, status_reads
        counts = [data for packet, status, data in responses if packet[0] == tm.header(tm.OP_READ, 0, 0x06)]
        assert counts[0] == 0x01010000 and counts[1] == 0, counts
    if name == 'channel_reset':
        # six packets while held, and the first one after the release, which
        # executes while the partition is still in reset for two cycles
        assert statuses.count(tm.STATUS_IN_RESET) == 7, statuses
        aborts = [(t, chan) for t, chan, sob, eob, abort, data in filter(None, dm_beats(lines)) if abort]
        assert [chan for _, chan in aborts] == [5, 2, 6], aborts
        after = [r for r in responses if r[0][0] == tm.header(tm.OP_WRITE, 5, 0x10)]
        assert after[-1][1] == tm.STATUS_OK, after
    if name == 'overflow':
        # dm_ready low for 150 cycles from 600 loses nothing, 400 cycles from 1000 does
        assert info['drop_cycles'] and min(info['drop_cycles']) > 1000, info['drop_cycles'][:3]
        reads = [data for packet, status, data in responses if packet[0] == tm.header(tm.OP_READ, 0, 0x02)]
        assert reads[0] & 0xFF == 0xFF and reads[1] & 0xFF == 0, reads
        drops = [data for packet, status, data in responses if packet[0] == tm.header(tm.OP_READ, 0, 0x04)]
        assert drops[0] != 0 and drops[1] == 0
    if name == 'coefficients':
        assert info['restarts'] >= 1, 'no load was restarted'
        sets = {}
        for t, k, addr, data in ctl_writes(lines):
            if 0x08 <= addr <= 0x0F:
                sets.setdefault(k, []).append(data)
            if addr == 0x14:
                words = sets.pop(k)[-8:]
                seeds = {None if word is None else word >> 24 for word in words}
                assert len(seeds) == 1 and None not in seeds, 'torn set on channel %d: %s' % (k, words)
                assert [(word >> 8) & 0xFF for word in words] == list(range(8))
    if name == 'block_reset':
        epoch = lines[lines.index('reset %d' % scenario.reset_at):]
        reads = [data for packet, status, data in responses if packet[0] == tm.header(tm.OP_CONTEXT_READ, 4, 2)]
        assert reads == [0xC4021234], reads
        starts = [line for line in epoch if line.startswith('ctl') and line.split()[3] == '04']
        # TIMESTAMP restarts at the new release, so local start 1100 is cycle reset_at + 1 + 1102
        assert len(starts) == 1 and int(starts[0].split()[1]) == scenario.reset_at + 1 + 1102, starts
    if name == 'conflict':
        starts = [data for t, k, addr, data in ctl_writes(lines) if addr == 0x04]
        assert starts[:2] == [0x11111111, 0x22222222], starts
        reads = [data for packet, status, data in responses if packet[0] >> 28 == tm.OP_CONTEXT_READ]
        assert reads[-2:] == [0x33333333, 0x44444444]


def scenario_block_reset():
    s = Scenario('block_reset', 2000)
    context_all(s)
    for k in range(8):
        s.send(tm.write(0x10, 12, channel=k))
    for k in range(8):
        s.send(tm.burst(k, 1, 60, 300 + k))
        s.send(tm.burst(k, 2, 5, 1200 + k))
    s.send(tm.coef_write(9, 7, 0x1234))
    s.send(tm.coef_load(3, 9))
    s.wait_until(640)
    s.send(tm.write(0x01, 0x10))
    s.send(tm.coef_load(2, 9))
    s.send(tm.coef_load(5, 9))
    # after the reset, from its first cycle: the queued bursts are gone and
    # the SRAM contents are kept
    s.wait_until(651)
    s.send(tm.read(0x01))
    s.send(tm.read(0x02))
    s.send(tm.read(0x10, channel=3))
    s.send(tm.context_read(4, 2))
    s.send(tm.burst(4, 2, 3, 1100))
    s.send(tm.coef_load(1, 9))
    for _ in range(10):
        s.send(tm.read(0x03))
    s.reset_at = 650
    rng = random.Random(5)
    for t in range(s.cycles):
        s.dm_ready[t] = 1 if rng.random() < 0.6 else 0
        if rng.random() < 0.3:
            s.tc[t] = (rng.randrange(8), rng.randrange(1 << 16))
    return s


def scenario_cut():
    # a start while the first beat of the burst before it waits on dm_
    # (channel 0) or in the FIFO (channel 1), and a channel reset while a
    # first beat waits on dm_ (channel 2), corrections in every cycle
    s = Scenario('cut', 1200)
    context_all(s, modems=(1, 2))
    for k in range(3):
        s.send(tm.write(0x10, 4, channel=k))
    s.send(tm.burst(0, 1, 3, 300))
    s.send(tm.burst(1, 1, 3, 301))
    s.send(tm.burst(0, 2, 2, 314))
    s.send(tm.burst(1, 2, 2, 315))
    s.send(tm.burst(2, 1, 3, 600))
    s.wait_until(640)
    s.send(tm.write(0x01, 0x04))
    s.send(tm.write(0x01, 0x00))
    for t in range(308, 340):
        s.dm_ready[t] = 0
    for t in range(608, 700):
        s.dm_ready[t] = 0
    for t in range(280, 900):
        s.tc[t] = (t % 3, 0x10 + t % 7)
    return s


def scenario_random():
    # every packet kind at random, including malformed ones, with channel
    # resets, stalls on both outputs and random corrections
    s = Scenario('random', 6000)
    rng = random.Random(11)
    context_all(s, modems=range(8))
    for word in range(4):
        for slice_index in range(8):
            s.send(tm.coef_write(word, slice_index, rng.randrange(1 << 32)))
    t_estimate = 200
    for _ in range(700):
        kind = rng.randrange(12)
        k = rng.randrange(8)
        if kind == 0:
            address = 0x10 + rng.randrange(4)
            data = rng.randrange(2, 12) if address == 0x10 else rng.randrange(1 << 32)
            s.send(tm.write(address, data, channel=k))
        elif kind == 1:
            s.send(tm.read(rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 0x10, 0x11, 0x12, 0x13]), channel=k))
        elif kind == 2:
            s.send(tm.context_write(k, rng.randrange(8), rng.randrange(1 << 32)))
        elif kind == 3:
            s.send(tm.context_read(k, rng.randrange(8)))
        elif kind == 4:
            s.send(tm.coef_write(rng.randrange(4), rng.randrange(9), rng.randrange(1 << 32)))
        elif kind == 5:
            s.send(tm.coef_load(k, rng.randrange(4)))
        elif kind in (6, 7, 8):
            s.send(tm.burst(k, rng.randrange(8), rng.randrange(6), t_estimate + rng.randrange(-20, 300)))
        elif kind == 9:
            s.send(tm.write(0x01, rng.randrange(256) & rng.randrange(256) & rng.randrange(256)))
        elif kind == 10:
            s.send(tm.write(rng.choice([2, 4, 5, 6, 7]), rng.randrange(1 << 16)))
        else:
            s.send([tm.header(rng.choice([0, 8, 15]), k, rng.randrange(256))])
        t_estimate += 7
    s.send(tm.write(0x01, 0))
    for t in range(s.cycles):
        s.offer[t] = 1 if rng.random() < 0.4 else 0
        s.cfg_out_ready[t] = 1 if rng.random() < 0.8 else 0
        s.dm_ready[t] = 1 if rng.random() < 0.7 else 0
        if rng.random() < 0.3:
            s.tc[t] = (rng.randrange(8), rng.randrange(1 << 16))
    return s


SCENARIOS = {
    'registers': scenario_registers,
    'bursts': scenario_bursts,
    'channel_reset': scenario_channel_reset,
    'overflow': scenario_overflow,
    'coefficients': scenario_coefficients,
    'conflict': tuned_conflict,
    'block_reset': scenario_block_reset,
    'random': scenario_random,
    'cut': scenario_cut,
}


# ----------------------------------------------------------------------------
# RTL run
# ----------------------------------------------------------------------------

def context_ram_model(folder):
    """The kit's fakeram7_256x32 model, corrected, written to folder."""
    os.makedirs(folder, exist_ok=True)
    ram = os.path.join(folder, 'fakeram7_256x32.v')
    with open(os.path.join(PLATFORM, 'verilog', 'fakeram7_256x32.v')) as source:
        text = source.read()
    # the kit model ORs a write into the word, the macro replaces it
    text = text.replace('(wd_in) | (mem[addr_in])', '(wd_in)')
    # Icarus does not read the timing checks
    text = text[:text.index('specify')] + text[text.index('endspecify') + len('endspecify'):]
    with open(ram, 'w') as target:
        target.write('// generated by tests/unit/top/run_unit.py from the kit model\n' + text)
    return ram


def build_rtl():
    context_ram_model(BUILD)
    params = os.path.join(ROOT, 'rtl', 'dfe_params.vh')
    include = [os.path.join(ROOT, 'rtl')]
    if not os.path.exists(params):
        include.append(BUILD)
        with open(os.path.join(BUILD, 'dfe_params.vh'), 'w') as handle:
            handle.write('`define SHAPING_TAPS %d\n' % TAPS)
    files = source_files()
    command = ['iverilog', '-g2012', '-o', os.path.join(BUILD, 'top_unit.vvp'), '-s', 'top_unit_tb']
    command += ['-DSHAPING_TAPS=%d' % TAPS] + ['-I' + path for path in include] + files
    subprocess.run(command, check=True)


def source_files(real=False):
    files = [os.path.join(ROOT, 'rtl', 'top', name) for name in sorted(os.listdir(os.path.join(ROOT, 'rtl', 'top')))]
    files += [os.path.join(ROOT, 'rtl', 'common', name) for name in
              ('dfe_clock_gate.v', 'dfe_reset_sync.v', 'dfe_context_ram.v', 'dfe_coef_ram.v')]
    channel = os.path.join(ROOT, 'rtl', 'channel')
    if real:
        files += [os.path.join(channel, name) for name in sorted(os.listdir(channel)) if name.endswith('.v')]
    else:
        files += [os.path.join(channel, name) for name in ('dfe_divider.v', 'dfe_reset_release.v')]
    files += [os.path.join(ROOT, 'tests', 'unit', 'tb_models', 'icg_asap7.v'),
              os.path.join(ROOT, 'tb', 'models', 'fakeram7_64x256.v'), os.path.join(BUILD, 'fakeram7_256x32.v'),
              os.path.join(ROOT, 'tests', 'unit', 'top', 'top_unit_tb.sv')]
    if not real:
        files.insert(-1, os.path.join(ROOT, 'tests', 'unit', 'top', 'dfe_channel_standin.v'))
    return files


def build_verilator():
    folder = os.path.join(BUILD, 'verilator')
    os.makedirs(folder, exist_ok=True)
    params = os.path.join(ROOT, 'rtl', 'dfe_params.vh')
    include = [os.path.join(ROOT, 'rtl')] + ([] if os.path.exists(params) else [BUILD])
    command = ['verilator', '--binary', '--timing', '-j', '2', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'top_unit_tb', '-o', 'top_unit', '--Mdir', folder]
    command += ['-DSHAPING_TAPS=%d' % TAPS] + ['-I' + path for path in include] + source_files()
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(folder, 'top_unit')


def run_rtl(scenario, binary=None):
    folder = os.path.join(BUILD, scenario.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'stimulus.mem'), 'w') as handle:
        handle.write('// generated by tests/unit/top/run_unit.py\n')
        for t in range(scenario.cycles):
            handle.write('%016x\n' % scenario.stimulus_word(t))
    with open(os.path.join(folder, 'words.mem'), 'w') as handle:
        handle.write('// generated by tests/unit/top/run_unit.py\n')
        for word, earliest in zip(scenario.words, scenario.earliest):
            handle.write('%08x%08x\n' % (earliest, word))
    arguments = ['+cycles=%d' % scenario.cycles, '+words=%d' % len(scenario.words),
                 '+reset_at=%d' % scenario.reset_at]
    if binary is None:
        command = ['vvp', '-n', os.path.join(BUILD, 'top_unit.vvp')] + arguments
    else:
        command = [binary] + arguments
    subprocess.run(command, cwd=folder, check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(folder, 'rtl.log')) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*')
    parser.add_argument('--no-build', action='store_true')
    parser.add_argument('--verilator', action='store_true')
    parser.add_argument('--build', help='build folder (default build/top/unit)')
    arguments = parser.parse_args()
    global BUILD
    if arguments.build:
        BUILD = os.path.abspath(arguments.build)
    binary = None
    if not arguments.no_build:
        build_rtl()
        if arguments.verilator:
            binary = build_verilator()
    elif arguments.verilator:
        binary = os.path.join(BUILD, 'verilator', 'top_unit')
    names = arguments.names or list(SCENARIOS)
    failures = 0
    for name in names:
        scenario = SCENARIOS[name]()
        expected, info = run_model(scenario)
        got = run_rtl(scenario, binary)
        tail = got[-1] if got and got[-1].startswith('end') else 'end missing'
        got = [line for line in got if not line.startswith('end')]
        mismatch = None
        for index in range(max(len(expected), len(got))):
            left = expected[index] if index < len(expected) else '<none>'
            right = got[index] if index < len(got) else '<none>'
            # an unknown model value (unwritten SRAM word) matches anything
            # that a two-state simulator makes of it
            if len(left) == len(right) and all(a == b or a == 'x' for a, b in zip(left, right)):
                continue
            if left != right:
                mismatch = (index, left, right)
                break
        words_done = sum(1 for line in got if line.startswith('cfgin'))
        summary = '%-14s lines %5d  words %4d/%4d  dm %4d  conflicts %d  restarts %d  dropped %d  late %d  %s' % (
            name, len(expected), words_done, len(scenario.words),
            sum(1 for line in expected if line.startswith('dm')), info['conflicts'], info['restarts'],
            info['dropped'], info['late'], tail)
        problem = None
        try:
            check_scenario(scenario, expected, info)
            fields = tail.split()
            counts = dict(zip(fields[2::2], fields[3::2]))
            expected_counts = {'first_q_edge': tm.FIRST_Q_EDGE, 'phase_errors': 0, 'unknown_outputs': 0,
                               'reset_mismatches': 0, 'in_reset_edge': tm.IN_RESET_EDGE, 'release_edge': tm.RELEASE_EDGE}
            assert all(counts.get(key) == str(value) for key, value in expected_counts.items()), tail
        except AssertionError as error:
            problem = str(error) or 'check failed'
        if mismatch or problem:
            failures += 1
            print('FAIL', summary)
            if mismatch:
                print('  first difference at line %d\n    model %s\n    rtl   %s' % mismatch)
            if problem:
                print('  check: %s' % problem)
            folder = os.path.join(BUILD, scenario.name)
            with open(os.path.join(folder, 'model.log'), 'w') as handle:
                handle.write('\n'.join(expected) + '\n')
        else:
            print('PASS', summary)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
