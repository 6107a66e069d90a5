# ----------------------------------------------------------------------------
# top.py  Cycle model of the top's decoder, scheduler, memories and arbiter
# ----------------------------------------------------------------------------
"""Cycle model of the alabaster_dfe top logic outside the partitions.

One call of Top.step() is one top clk_q cycle. Cycle t is the cycle in which
the TIMESTAMP register holds t, so cycle 0 starts at the release edge of the
block reset (clk_f edge S + RELEASE_EDGE, S being the port edge that captured
the phasing adc_sync). Partition q-cycle numbers are the same numbers.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import shaping_taps  # noqa: E402

MASK32 = 0xFFFFFFFF

OP_WRITE = 0x1
OP_READ = 0x2
OP_CONTEXT_WRITE = 0x3
OP_CONTEXT_READ = 0x4
OP_COEF_WRITE = 0x5
OP_COEF_LOAD = 0x6
OP_BURST = 0x7

STATUS_OK = 0
STATUS_IN_RESET = 1
STATUS_FULL = 2
STATUS_LATE = 3
STATUS_BAD = 4

# clk_f edges after the port edge S of the phasing sync
FIRST_Q_EDGE = 9           # first clk_q edge of the new phase
IN_RESET_EDGE = 11         # partition in_reset registers fall (block release request)
RELEASE_EDGE = 13          # block reset release, q-edge 0 of the top and every partition

MINIMUM_LEAD = 8
BURST_LATENCY = 3          # match cycle T -> BURST_START captured by the partition at q-edge T + 3
QUEUE_DEPTH = 4
FIFO_DEPTH = 4
GUARD_CYCLES = 3

FREQUENCY_RESET = 0
RATIO_RESET = 7
STEP_RESET = 0x1000000

PAYLOAD_OPS = (OP_WRITE, OP_CONTEXT_WRITE, OP_COEF_WRITE, OP_BURST)


# ----------------------------------------------------------------------------
# Packet builders
# ----------------------------------------------------------------------------

def header(op, channel=0, address=0, immediate=0):
    return ((op & 0xF) << 28) | ((channel & 7) << 24) | ((address & 0xFF) << 16) | (immediate & 0xFFFF)


def write(address, data, channel=0):
    return [header(OP_WRITE, channel, address), data & MASK32]


def read(address, channel=0):
    return [header(OP_READ, channel, address)]


def context_write(channel, modem, word):
    return [header(OP_CONTEXT_WRITE, channel, modem), word & MASK32]


def context_read(channel, modem):
    return [header(OP_CONTEXT_READ, channel, modem)]


def coef_write(word, slice_index, data):
    return [header(OP_COEF_WRITE, 0, word, slice_index), data & MASK32]


def coef_load(channel, coefficient_set):
    return [header(OP_COEF_LOAD, channel, coefficient_set)]


def burst(channel, modem, length, start):
    return [header(OP_BURST, channel, modem, length), start & MASK32]


def response_word(op, channel, address, status):
    return ((op & 0xF) << 28) | ((channel & 7) << 24) | ((address & 0xFF) << 16) | (status & 0xF)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


# ----------------------------------------------------------------------------
# Top model
# ----------------------------------------------------------------------------

class Top:
    """State of the top logic; step() advances one clk_q cycle."""

    def __init__(self, taps=None):
        if taps is None:
            taps = shaping_taps()
        self.taps = taps
        self.pairs = taps // 4
        self.two_words = taps > 32
        self.settle_cycles = taps // 2 + 2
        self.identifier = (0xDFE0 << 16) | (8 << 8) | (taps & 0xFF)

        # decoder
        self.assembly_header = 0
        self.assembly_data = 0
        self.assembly_open = False
        self.assembly_complete = False
        self.cfg_in_ready = False
        self.command_valid = False
        self.command_header = 0
        self.command_data = 0
        self.channel_reset = 0
        self.overflow_sticky = 0
        self.late_sticky = 0
        self.drop_count = [0] * 8
        self.late_count = [0] * 8
        self.frequency = [FREQUENCY_RESET] * 8
        self.ratio = [RATIO_RESET] * 8
        self.step_copy = [STEP_RESET] * 8
        self.response_first = 0
        self.response_second = 0
        self.response_left = 0
        self.response_capture = False
        self.queue_word = [0, 0, 0]
        self.queue_valid = [False, False, False]
        self.reset_history = [0, 0]           # CHANNEL_RESET two cycles back, one cycle back

        # scheduler
        self.timestamp = 0
        self.queue = [[] for _ in range(8)]   # entries (start, modem, length)
        self.guard = [0] * 8

        # memories
        self.context = [dict() for _ in range(8)]
        self.context_out = [None] * 8
        self.read_channel = 0
        self.burst_second = [False] * 8
        self.staging = [0] * 8
        self.coef_store = dict()
        self.store_out = None
        self.coef_busy = False
        self.coef_busy_word = 0
        self.load_pending = [False] * 8
        self.pending_set = [0] * 8
        self.register_pending = [0] * 8
        self.engine_state = 'idle'
        self.engine_channel = 0
        self.engine_set = 0
        self.engine_index = 0
        self.settle = 0
        self.ctl = [None] * 8                 # (addr, data) on ctl_ this cycle, or None

        # correction router
        self.enabled = [False] * 8
        self.started = [0] * 8                # bursts started on channel k before this cycle
        self.started_history = [[0, 0, 0] for _ in range(8)]   # the same, one to three cycles earlier
        self.correction = [None] * 8          # data on tc_ of partition k this cycle, or None

        # arbiter
        self.capture = [None] * 8             # (data, sob, eob, burst)
        self.fifo = [[] for _ in range(8)]
        self.discarding = [False] * 8
        self.open_queue = [False] * 8
        self.open_selected = [False] * 8
        self.closing_pending = [False] * 8
        self.last = 7
        self.dm = None                        # (chan, data, sob, eob, abort) held on dm_
        self.dm_burst = 0                     # burst of the beat held on dm_

    # ------------------------------------------------------------------------

    def partition_reset(self):
        """Top copy of each partition's reset_q in this cycle (CHANNEL_RESET two cycles earlier)."""
        return self.reset_history[0]

    def channel_hold(self):
        return self.channel_reset | self.partition_reset()

    def outputs(self):
        """Port values in the current cycle, before inputs act."""
        return {
            'cfg_in_ready': self.cfg_in_ready,
            'cfg_out_valid': self.queue_valid[0],
            'cfg_out_data': self.queue_word[0],
            'dm': self.dm,
            'ctl': list(self.ctl),
            'tc': list(self.correction),
            'partition_reset': self.partition_reset(),
        }

    # ------------------------------------------------------------------------

    def step(self, cfg_in_valid, cfg_in_data, cfg_out_ready, dm_ready, tc, beats):
        """Advance one cycle.

        tc: None or (channel, data) on the tc_ port in this cycle.
        beats: list of 8 entries, None or (data, sob, eob) on partition k's out_ in this cycle.
        Returns a dict of the transfers at the edge ending this cycle.
        """
        events = {'cfg_out': None, 'dm': None, 'cfg_in': None}
        hold = self.channel_hold()
        now = self.timestamp
        reset_now = self.channel_reset

        # scheduler compare
        start = [False] * 8
        late = [False] * 8
        for k in range(8):
            if self.queue[k] and self.guard[k] == 0 and not (hold >> k) & 1:
                difference = signed32(self.queue[k][0][0] - now)
                start[k] = difference == 0
                late[k] = difference < 0

        # decoder input
        take = cfg_in_valid and self.cfg_in_ready
        take_op = (cfg_in_data >> 28) & 0xF
        take_payload = take_op in PAYLOAD_OPS
        arriving = take and (self.assembly_open or not take_payload)
        if self.assembly_open:
            arriving_header, arriving_data = self.assembly_header, cfg_in_data
        else:
            arriving_header, arriving_data = cfg_in_data, 0
        if take:
            events['cfg_in'] = cfg_in_data

        # command decode
        op = (self.command_header >> 28) & 0xF
        channel = (self.command_header >> 24) & 7
        address = (self.command_header >> 16) & 0xFF
        value = self.command_header & 0xFFFF
        data = self.command_data
        global_address = address < 0x10
        channel_address = address in (0x10, 0x11, 0x12)
        held = (hold >> channel) & 1
        known = OP_WRITE <= op <= OP_BURST
        exempt = ((op in (OP_WRITE, OP_READ)) and global_address) or op == OP_COEF_WRITE or not known
        status = STATUS_OK
        if not known:
            status = STATUS_BAD
        elif not exempt and held:
            status = STATUS_IN_RESET
        elif op == OP_WRITE:
            good = address in (1, 2, 4, 5, 6, 7) if global_address else channel_address
            status = STATUS_OK if good else STATUS_BAD
        elif op == OP_READ:
            good = address <= 8 if global_address else channel_address
            status = STATUS_OK if good else STATUS_BAD
        elif op == OP_COEF_WRITE:
            status = STATUS_OK if (address >> 6) == 0 and (value >> 3) == 0 else STATUS_BAD
        elif op == OP_COEF_LOAD:
            status = STATUS_OK if (address >> 6) == 0 else STATUS_BAD
        elif op == OP_BURST:
            if value == 0:
                status = STATUS_BAD
            elif len(self.queue[channel]) == QUEUE_DEPTH:
                status = STATUS_FULL
            elif signed32(data - now) < MINIMUM_LEAD:
                status = STATUS_LATE
        ok = status == STATUS_OK
        context_op = op in (OP_CONTEXT_WRITE, OP_CONTEXT_READ)
        two_words = op in (OP_READ, OP_CONTEXT_READ)
        sram_conflict = context_op and ok and start[channel]

        response_push = self.response_left != 0 and not self.queue_valid[2]
        response_free = self.response_left == 0 or (self.response_left == 1 and response_push)
        command_done = self.command_valid and response_free and not sram_conflict
        act = command_done and ok
        conflict_event = sram_conflict and self.command_valid
        command_free = (not self.command_valid) or command_done
        complete_next = (self.assembly_complete or arriving) and not command_free

        context_go = act and context_op
        register_go = act and op == OP_WRITE and not global_address
        coef_write_go = act and op == OP_COEF_WRITE
        load_go = act and op == OP_COEF_LOAD
        burst_push = act and op == OP_BURST
        write_global = act and op == OP_WRITE and global_address

        read_data = 0
        if ok and op == OP_READ:
            read_data = self.read_register(address, channel, hold)

        # arbiter input side
        push = [False] * 8
        dropped = [False] * 8
        for k in range(8):
            if self.capture[k] is not None and not (hold >> k) & 1:
                sob = self.capture[k][1]
                full = len(self.fifo[k]) == FIFO_DEPTH
                if not self.closing_pending[k] and not (self.discarding[k] and not sob) and not full:
                    push[k] = True
                else:
                    dropped[k] = True

        # arbiter output side
        pending_close = [self.closing_pending[k] and (len(self.fifo[k]) == 0 or (hold >> k) & 1) for k in range(8)]
        cut_close = [len(self.fifo[k]) != 0 and not (hold >> k) & 1 and self.fifo[k][0][1] and self.open_selected[k]
                     for k in range(8)]
        closing_now = [pending_close[k] or cut_close[k] for k in range(8)]
        request = [closing_now[k] or (len(self.fifo[k]) != 0 and not (hold >> k) & 1) for k in range(8)]
        grant = None
        for offset in range(1, 9):
            candidate = (self.last + offset) % 8
            if request[candidate]:
                grant = candidate
                break
        load = self.dm is None or dm_ready
        take_beat = load and grant is not None
        first_beat_sent = [False] * 8
        if self.dm is not None and dm_ready:
            events['dm'] = self.dm
            if self.dm[2] and self.dm_burst == self.started[self.dm[0]]:
                first_beat_sent[self.dm[0]] = True

        # correction router input
        forward = [False] * 8
        if tc is not None:
            tc_channel, tc_data = tc
            k = tc_channel & 7
            forward[k] = self.enabled[k] and not start[k] and not (hold >> k) & 1

        # memory interface: load engine decisions
        store_write = coef_write_go and (value & 7) == 7
        engine_hold = (hold >> self.engine_channel) & 1
        store_hit = store_write and self.engine_state in ('read', 'write') and (
            address & 0x3F) in self.engine_words()
        engine_read = self.engine_state == 'read' and not engine_hold and not store_write
        engine_free = [not start[k] and not self.burst_second[k] and self.register_pending[k] == 0
                       and not (hold >> k) & 1 for k in range(8)]
        here_free = engine_free[self.engine_channel]
        engine_writes = self.engine_state == 'write' and not engine_hold and not store_hit and here_free
        engine_commits = self.engine_state == 'commit' and not engine_hold and here_free
        load_pick = None
        for k in range(8):
            if self.load_pending[k] and not (hold >> k) & 1 and not self.set_busy(self.pending_set[k]):
                load_pick = k
                break
        engine_take = self.engine_state == 'idle' and self.settle == 0 and load_pick is not None

        # ctl_ registers
        next_ctl = [None] * 8
        for k in range(8):
            if (hold >> k) & 1:
                continue
            if start[k]:
                next_ctl[k] = (0x03, self.queue[k][0][2])
            elif self.burst_second[k]:
                next_ctl[k] = (0x04, self.context_out[k])
            elif self.register_pending[k] & 1:
                next_ctl[k] = (0x00, self.frequency[k])
            elif self.register_pending[k] & 2:
                next_ctl[k] = (0x01, self.ratio[k])
            elif self.register_pending[k] & 4:
                next_ctl[k] = (0x02, self.step_copy[k])
            elif engine_writes and self.engine_channel == k:
                word = self.store_out
                slice_data = None if word is None else (word >> (32 * (self.engine_index & 7))) & MASK32
                next_ctl[k] = (0x08 + self.engine_index, slice_data)
            elif engine_commits and self.engine_channel == k:
                next_ctl[k] = (0x14, 0)

        # ====================================================================
        # next state
        # ====================================================================

        # SRAMs (read returns the old word, a write replaces it)
        next_context_out = [None] * 8
        for k in range(8):
            decoder_here = context_go and channel == k
            if start[k]:
                modem = self.queue[k][0][1]
                next_context_out[k] = self.context[k].get(modem)
            elif decoder_here:
                next_context_out[k] = self.context[k].get(address)
                if op == OP_CONTEXT_WRITE:
                    self.context[k][address] = data
        next_store_out = None
        if store_write:
            word = address & 0x3F
            next_store_out = self.coef_store.get(word)
            staged = list(self.staging)
            staged[7] = data
            self.coef_store[word] = sum(staged[i] << (32 * i) for i in range(8))
        elif engine_read:
            next_store_out = self.coef_store.get(self.engine_word())

        # staging and busy
        if coef_write_go:
            self.staging[value & 7] = data
            self.coef_busy = (value & 7) != 7
            self.coef_busy_word = address & 0x3F

        context_read_data = self.context_out[self.read_channel]
        if context_go:
            self.read_channel = channel

        # pending loads
        for k in range(8):
            if (hold >> k) & 1:
                self.load_pending[k] = False
            elif load_go and channel == k:
                self.load_pending[k] = True
            elif engine_take and load_pick == k:
                self.load_pending[k] = False
            if load_go and channel == k:
                self.pending_set[k] = address & 0x3F

        # register pending bits
        for k in range(8):
            if (hold >> k) & 1:
                self.register_pending[k] = 0
                continue
            bits = self.register_pending[k]
            free = not start[k] and not self.burst_second[k]
            new = bits
            mine = register_go and channel == k
            for index in range(3):
                lower = bits & ((1 << index) - 1)
                if mine and (address & 3) == index:
                    new |= 1 << index
                elif free and lower == 0:
                    new &= ~(1 << index)
            self.register_pending[k] = new

        # engine
        state = self.engine_state
        if state == 'idle':
            if engine_take:
                self.engine_state = 'read'
                self.engine_channel = load_pick
                self.engine_set = self.pending_set[load_pick]
                self.engine_index = 0
        elif state == 'read':
            if engine_hold:
                self.engine_state = 'idle'
            elif store_hit:
                self.engine_index = 0
            elif engine_read:
                self.engine_state = 'write'
        elif state == 'write':
            if engine_hold:
                self.engine_state = 'idle'
            elif store_hit:
                self.engine_state = 'read'
                self.engine_index = 0
            elif engine_writes:
                if self.engine_index == self.pairs - 1:
                    self.engine_state = 'commit'
                else:
                    self.engine_state = 'read'
                    self.engine_index += 1
            else:
                self.engine_state = 'read'
        else:
            if engine_hold or engine_commits:
                self.engine_state = 'idle'
        if engine_commits:
            self.settle = self.settle_cycles
        elif self.settle:
            self.settle -= 1

        self.burst_second = [start[k] and not (hold >> k) & 1 for k in range(8)]
        self.ctl = next_ctl
        self.context_out = next_context_out
        self.store_out = next_store_out

        # scheduler
        for k in range(8):
            if (hold >> k) & 1:
                self.queue[k] = []
                self.guard[k] = 0
                continue
            if start[k] or late[k]:
                self.queue[k].pop(0)
            if burst_push and channel == k:
                self.queue[k].append((data, address, value))
            if start[k]:
                self.guard[k] = GUARD_CYCLES
            elif self.guard[k]:
                self.guard[k] -= 1
        self.timestamp = (self.timestamp + 1) & MASK32

        # global registers
        if write_global and address == 0x01:
            self.channel_reset = data & 0xFF
        clear_status = write_global and address == 0x02
        dropped_mask = sum(1 << k for k in range(8) if dropped[k])
        late_mask = sum(1 << k for k in range(8) if late[k])
        self.overflow_sticky = (self.overflow_sticky & ~((data & 0xFF) if clear_status else 0)) | dropped_mask
        self.late_sticky = (self.late_sticky & ~(((data >> 8) & 0xFF) if clear_status else 0)) | late_mask
        self.overflow_sticky &= 0xFF
        self.late_sticky &= 0xFF
        for k in range(8):
            if write_global and address == 0x04 + k // 4:
                self.drop_count[k] = 0
            elif dropped[k] and self.drop_count[k] != 0xFF:
                self.drop_count[k] += 1
            if write_global and address == 0x06 + k // 4:
                self.late_count[k] = 0
            elif late[k] and self.late_count[k] != 0xFF:
                self.late_count[k] += 1

        # copies
        for k in range(8):
            if (hold >> k) & 1:
                self.frequency[k] = FREQUENCY_RESET
                self.ratio[k] = RATIO_RESET
                self.step_copy[k] = STEP_RESET
            elif register_go and channel == k:
                if address & 3 == 0:
                    self.frequency[k] = data
                elif address & 3 == 1:
                    self.ratio[k] = data & 7
                elif address & 3 == 2:
                    self.step_copy[k] = data & 0x1FFFFFF

        # response stage and queue
        pop = self.queue_valid[0] and cfg_out_ready
        if pop:
            events['cfg_out'] = self.queue_word[0]
        shifted_word = [self.queue_word[1], self.queue_word[2], self.queue_word[2]] if pop else list(self.queue_word)
        shifted_valid = [self.queue_valid[1], self.queue_valid[2], False] if pop else list(self.queue_valid)
        insert = [response_push and not shifted_valid[i] and (i == 0 or shifted_valid[i - 1]) for i in range(3)]
        self.queue_valid = [shifted_valid[i] or insert[i] for i in range(3)]
        self.queue_word = [self.response_first if insert[i] else shifted_word[i] for i in range(3)]

        if command_done:
            self.response_first = response_word(op, channel, address, status)
            self.response_second = read_data
            self.response_left = 2 if two_words else 1
            self.response_capture = op == OP_CONTEXT_READ and ok
        else:
            if self.response_capture and response_push:
                self.response_first = context_read_data
            elif self.response_capture:
                self.response_second = context_read_data
            elif response_push:
                self.response_first = self.response_second
            if response_push:
                self.response_left -= 1
            self.response_capture = False

        # packet assembly
        if take and not self.assembly_open:
            self.assembly_header = cfg_in_data
        if take and self.assembly_open:
            self.assembly_data = cfg_in_data
        if command_free:
            if self.assembly_complete:
                self.command_header, self.command_data = self.assembly_header, self.assembly_data
            elif arriving:
                self.command_header, self.command_data = arriving_header, arriving_data
            self.command_valid = self.assembly_complete or arriving
        if take:
            self.assembly_open = (not self.assembly_open) and take_payload
        self.assembly_complete = complete_next
        self.cfg_in_ready = not complete_next

        # correction router
        self.correction = [tc[1] & 0xFFFF if forward[k] else None for k in range(8)]
        for k in range(8):
            if (hold >> k) & 1 or start[k]:
                self.enabled[k] = False
            elif first_beat_sent[k]:
                self.enabled[k] = True

        # arbiter
        selected = [take_beat and grant == k for k in range(8)]
        if take_beat:
            if closing_now[grant]:
                beat = (grant, 0, False, True, True)
                beat_burst = 0
            else:
                head_data, head_sob, head_eob, beat_burst = self.fifo[grant][0]
                beat = (grant, head_data, head_sob, head_eob, False)
        for k in range(8):
            selected_eob = selected[k] and beat[3]
            was_selected_open = self.open_selected[k]
            if selected_eob:
                self.open_selected[k] = False
            elif selected[k] and beat[2]:
                self.open_selected[k] = True
            if (hold >> k) & 1:
                self.discarding[k] = False
                self.open_queue[k] = False
                self.closing_pending[k] = was_selected_open and not selected_eob
                self.fifo[k] = []
                continue
            if selected[k] and not closing_now[k]:
                self.fifo[k].pop(0)
            cap = self.capture[k]
            if push[k]:
                self.discarding[k] = False
            elif dropped[k]:
                self.discarding[k] = not cap[2]
            if push[k] and cap[2]:
                self.open_queue[k], was_open = False, self.open_queue[k]
            elif push[k] and cap[1]:
                self.open_queue[k], was_open = True, self.open_queue[k]
            elif dropped[k]:
                self.open_queue[k], was_open = False, self.open_queue[k]
            else:
                was_open = self.open_queue[k]
            if selected[k] and pending_close[k]:
                self.closing_pending[k] = False
            elif dropped[k] and was_open:
                self.closing_pending[k] = True
            if push[k]:
                self.fifo[k].append(cap)
        # A first beat held on dm_ through its channel's reset belongs to no
        # burst after the release.
        if load:
            self.dm = beat if take_beat else None
            if take_beat:
                self.last = grant
                self.dm_burst = beat_burst
        elif self.dm is not None and (hold >> self.dm[0]) & 1:
            self.dm_burst = None

        # A beat on out_ up to cycle T + 3 belongs to the burst before the
        # one started in cycle T, whose BURST_START the partition takes at
        # q-edge T + 3.
        self.capture = [None if beats[k] is None else tuple(beats[k][:3]) + (self.started_history[k][2],)
                        for k in range(8)]
        for k in range(8):
            self.started_history[k] = [self.started[k]] + self.started_history[k][:2]
            if start[k]:
                self.started[k] += 1

        events['conflict'] = conflict_event
        events['restart'] = store_hit
        events['executed'] = (op, channel, address, status) if command_done else None
        events['dropped'] = dropped
        events['hold'] = hold
        events['late'] = late
        events['start'] = start
        self.reset_history = [self.reset_history[1], reset_now]
        return events

    # ------------------------------------------------------------------------

    def after_block_reset(self):
        """A fresh Top that keeps this one's SRAM contents, as after rst_n."""
        fresh = Top(self.taps)
        fresh.context = [dict(bank) for bank in self.context]
        fresh.coef_store = dict(self.coef_store)
        return fresh

    def engine_word(self):
        return (self.engine_set + (self.engine_index >> 3)) & 0x3F

    def engine_words(self):
        words = [self.engine_set]
        if self.two_words:
            words.append((self.engine_set + 1) & 0x3F)
        return words

    def set_busy(self, coefficient_set):
        if not self.coef_busy:
            return False
        if self.coef_busy_word == coefficient_set:
            return True
        return self.two_words and self.coef_busy_word == ((coefficient_set + 1) & 0x3F)

    def load_active(self):
        active = 0
        for k in range(8):
            if self.load_pending[k] or (self.engine_state != 'idle' and self.engine_channel == k):
                active |= 1 << k
        return active

    def read_register(self, address, channel, hold):
        if address == 0x00:
            return self.identifier
        if address == 0x01:
            return self.channel_reset
        if address == 0x02:
            return (hold << 24) | (self.load_active() << 16) | (self.late_sticky << 8) | self.overflow_sticky
        if address == 0x03:
            return self.timestamp
        if address in (0x04, 0x05):
            base = 4 * (address - 0x04)
            return sum(self.drop_count[base + i] << (8 * i) for i in range(4))
        if address in (0x06, 0x07):
            base = 4 * (address - 0x06)
            return sum(self.late_count[base + i] << (8 * i) for i in range(4))
        if address == 0x08:
            return (int(self.coef_busy) << 8) | self.coef_busy_word
        if address == 0x10:
            return self.frequency[channel]
        if address == 0x11:
            return self.ratio[channel]
        if address == 0x12:
            return self.step_copy[channel]
        return 0



# ----------------------------------------------------------------------------
# Simulation driver
# ----------------------------------------------------------------------------

class BeatReplay:
    """A partition that replays beats computed elsewhere.

    beats: list of (q_cycle, data64, sob, eob), q_cycle being the cycle in
    which the beat is on out_ (the channel model's q-cycle of the edge that
    sets out_valid). The ctl_ writes and corrections it receives are kept in
    ctl and tc as (q_cycle of capture, addr, data) and (q_cycle, data).
    """

    def __init__(self, beats=()):
        self.beats = {cycle: (data, sob, eob) for cycle, data, sob, eob in beats}
        self.cycle = 0
        self.out = self.beats.get(0)
        self.ctl = []
        self.tc = []

    def step(self, reset_q, ctl, tc):
        if ctl is not None:
            self.ctl.append((self.cycle + 1, ctl[0], ctl[1]))
        if tc is not None:
            self.tc.append((self.cycle + 1, tc))
        self.cycle += 1
        self.out = self.beats.get(self.cycle)


def simulate(cycles, words, partitions, offer=None, earliest=None, cfg_out_ready=None, dm_ready=None,
             corrections=None, taps=None, trace=None, top=None):
    """Run the top model for a number of cycles.

    words: configuration words in order; word i is offered on cfg_in_ in cycles
    where offer[t] is true and t >= earliest[i] (defaults: always).
    cfg_out_ready, dm_ready: per-cycle levels (default high).
    corrections: per-cycle None or (channel, data) on tc_.
    partitions: eight objects with .out (None or (data, sob, eob) on out_ in the
    current cycle) and .step(reset_q, ctl, tc), called at the end of each cycle
    with the partition's reset state and the ctl_ (addr, data) and tc_ value
    on its pins in that cycle.
    Returns a list of records (cycle, kind, fields...), kinds cfgin, cfgout,
    dm (chan, data, sob, eob, abort), ctl (channel, addr, data), tc (channel, data).
    trace, if a list, receives the events dict of every cycle.
    top: a Top to continue from, for example one whose SRAM contents survive a
    block reset (Top.after_block_reset()).
    """
    if top is None:
        top = Top(taps)
    records = []
    pointer = 0
    for t in range(cycles):
        out = top.outputs()
        beats = [partition.out for partition in partitions]
        valid = pointer < len(words) and (offer is None or bool(offer[t])) and (
            earliest is None or t >= earliest[pointer])
        data = words[pointer] if pointer < len(words) else 0
        events = top.step(valid, data,
                          True if cfg_out_ready is None else bool(cfg_out_ready[t]),
                          True if dm_ready is None else bool(dm_ready[t]),
                          None if corrections is None else corrections[t], beats)
        if trace is not None:
            trace.append(events)
        if events['cfg_in'] is not None:
            records.append((t, 'cfgin', events['cfg_in']))
            pointer += 1
        if events['cfg_out'] is not None:
            records.append((t, 'cfgout', events['cfg_out']))
        if events['dm'] is not None:
            records.append((t, 'dm') + tuple(events['dm']))
        for k in range(8):
            if out['ctl'][k] is not None:
                records.append((t, 'ctl', k) + tuple(out['ctl'][k]))
            if out['tc'][k] is not None:
                records.append((t, 'tc', k, out['tc'][k]))
        for k in range(8):
            partitions[k].step((out['partition_reset'] >> k) & 1, out['ctl'][k], out['tc'][k])
    return records
