#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# channel_back.py  Reference model of the channel back half
# ----------------------------------------------------------------------------
"""Bit-exact and cycle-exact model of the back half of dfe_channel: control,
prefilter, resampler, halfband, shaping FIR and output.

Time base: q-cycle k is the k-th clk_q edge after the partition's reset
release edge (k = 0 is the release edge, at which every reset acts). A clk_q
input "at q-cycle k" is the value before edge k, captured at edge k. A CIC
output at q-cycle k is cic_valid high before edge k. A beat at q-cycle k is
set on out_* by edge k.

Example:

    from model import channel_back
    beats = channel_back.run(cycles=4000,
                             cic=[(8, 1000, -20), (12, 1010, -18), ...],
                             ctl=[(1, 0x02, 0x951B41), (2, 0x01, 2), ..., (1200, 0x03, 4), (1201, 0x04, 0x10000200)],
                             tc=[(1600, -120)], taps=24)
    for q_cycle, data, sob, eob in beats: ...

The model is written register by register, in the same order as the RTL, so
that each class holds the state of one unit. A first-sample flag is held as
the number of the burst it starts (bursts count from 1 at the resampler and
the output stage alike), and 0 on every other sample.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import coefficients, shaping_taps  # noqa: E402

# ============================================================================
# Constants shared with the RTL
# ============================================================================

DEFAULT_TAPS = shaping_taps()

PREFILTER_TAPS = coefficients.prefilter()
HALFBAND_OUTER, HALFBAND_INNER, HALFBAND_CENTRE = coefficients.halfband()

ADDRESS_NCO_FREQ = 0x00
ADDRESS_CIC_RATIO = 0x01
ADDRESS_STEP = 0x02
ADDRESS_BURST_LENGTH = 0x03
ADDRESS_BURST_START = 0x04
ADDRESS_COEF_FIRST = 0x08
ADDRESS_COEF_LAST = 0x13
ADDRESS_COEF_COMMIT = 0x14

RESET_CIC_RATIO = 7
RESET_STEP = 1 << 24

ACC_BITS = 27                   # accumulator, LSB 2^-24 output period
ONE = 1 << 24
MU_BITS = 12
BANK_BITS = 21
GAIN_STEPS = 10
OUTPUT_MULTIPLY_STEPS = 16


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


# ============================================================================
# Control
# ============================================================================

class Control:
    def __init__(self):
        self.ctl_valid = 0
        self.ctl_address = 0
        self.ctl_data = 0
        self.tc_valid = 0
        self.tc_data = 0
        self.nco_register = 0
        self.cic_log2_ratio = RESET_CIC_RATIO
        self.step = RESET_STEP
        self.burst_length = 0
        self.frequency_offset = 0
        self.nco_freq = 0
        self.gain_bits = 0
        self.gain_count = 0
        self.gain_accumulator = 0
        self.effective_gain = 0

    def decode(self, reset):
        """Combinational strobes of the cycle before the edge."""
        write = self.ctl_valid and not reset
        address = self.ctl_address
        strobes = {
            "burst_start": write and address == ADDRESS_BURST_START,
            "offset": (self.ctl_data >> 20) & 0xFFF,
            "coef_write": write and ADDRESS_COEF_FIRST <= address <= ADDRESS_COEF_LAST,
            "coef_index": address - ADDRESS_COEF_FIRST,
            "coef_data": self.ctl_data,
            "coef_commit": write and address == ADDRESS_COEF_COMMIT,
        }
        strobes["correction_valid"] = self.tc_valid and not reset and not strobes["burst_start"]
        strobes["correction"] = wrap(self.tc_data, 16)
        return strobes

    def edge(self, reset, strobes, ctl, tc):
        write = self.ctl_valid and not reset
        address = self.ctl_address
        data = self.ctl_data

        # gain times STEP, one bit per edge
        burst_start = write and address == ADDRESS_BURST_START
        if self.gain_count and not burst_start:
            total = self.gain_accumulator + (self.step if self.gain_bits & 1 else 0)
            next_accumulator = total >> 1
            next_bits = self.gain_bits >> 1
            next_count = self.gain_count - 1
            if self.gain_count == 1:
                self.effective_gain = min(next_accumulator >> 8, 0xFFFF)
            self.gain_accumulator = next_accumulator
            self.gain_bits = next_bits
            self.gain_count = next_count

        self.nco_freq = (self.nco_register + (self.frequency_offset << 10)) & 0xFFFFFFFF

        if write and address == ADDRESS_NCO_FREQ:
            self.nco_register = data & 0xFFFFFFFF
        if write and address == ADDRESS_CIC_RATIO:
            self.cic_log2_ratio = data & 0x7
        if write and address == ADDRESS_STEP:
            self.step = data & 0x1FFFFFF
        if write and address == ADDRESS_BURST_LENGTH:
            self.burst_length = data & 0xFFFF
        if write and address == ADDRESS_BURST_START:
            self.frequency_offset = wrap(data >> 10, 10)
            self.gain_bits = data & 0x3FF
            self.gain_count = GAIN_STEPS
            self.gain_accumulator = 0

        if reset:
            self.nco_register = 0
            self.cic_log2_ratio = RESET_CIC_RATIO
            self.step = RESET_STEP
            self.burst_length = 0
            self.frequency_offset = 0
            self.nco_freq = 0
            self.gain_count = 0
            self.effective_gain = 0

        # input registers capture every edge
        if ctl is None:
            self.ctl_valid = 0
        else:
            self.ctl_valid = 1
            self.ctl_address = ctl[0] & 0x3F
            self.ctl_data = ctl[1] & 0xFFFFFFFF
        if tc is None:
            self.tc_valid = 0
        else:
            self.tc_valid = 1
            self.tc_data = tc & 0xFFFF


# ============================================================================
# Prefilter
# ============================================================================

class Prefilter:
    def __init__(self):
        self.delay_i = [0] * 7
        self.delay_q = [0] * 7
        self.filled = [0] * 7
        self.active = 0
        self.tap = 0
        self.stage1 = (0, 0, 0, 0, 0, 0)         # valid, first, last, pair_i, pair_q, coefficient
        self.stage2 = (0, 0, 0, 0, 0)            # valid, first, last, product_i, product_q
        self.done = 0
        self.accumulator_i = 0
        self.accumulator_q = 0
        self.out_valid = 0
        self.out_i = 0
        self.out_q = 0

    def pair(self, delay, tap):
        value = [delay[index] if self.filled[index] else 0 for index in range(7)]
        if tap == 3:
            return value[3]
        return value[tap] + value[6 - tap]

    def edge(self, reset, cic):
        # round and saturate
        next_out_valid = self.done
        if self.done:
            self.out_i = saturate((self.accumulator_i + (1 << 9)) >> 10, 16)
            self.out_q = saturate((self.accumulator_q + (1 << 9)) >> 10, 16)

        # accumulate
        valid, first, last, product_i, product_q = self.stage2
        self.done = 1 if valid and last else 0
        if valid:
            self.accumulator_i = product_i if first else self.accumulator_i + product_i
            self.accumulator_q = product_q if first else self.accumulator_q + product_q

        # multiply
        valid, first, last, pair_i, pair_q, coefficient = self.stage1
        self.stage2 = (valid, first, last, pair_i * coefficient, pair_q * coefficient)

        # symmetric pair
        self.stage1 = (self.active, 1 if self.tap == 0 else 0, 1 if self.tap == 3 else 0,
                       self.pair(self.delay_i, self.tap), self.pair(self.delay_q, self.tap),
                       PREFILTER_TAPS[self.tap])

        # sequencer and delay line
        if cic is not None:
            self.delay_i = [cic[0] >> 4] + self.delay_i[:6]
            self.delay_q = [cic[1] >> 4] + self.delay_q[:6]
            self.filled = [1] + self.filled[:6]
            self.active = 1
            self.tap = 0
        elif self.active:
            self.active = 0 if self.tap == 3 else 1
            self.tap = (self.tap + 1) & 3

        self.out_valid = next_out_valid
        if reset:
            self.filled = [0] * 7
            self.active = 0
            self.tap = 0
            self.stage1 = (0,) + self.stage1[1:]
            self.stage2 = (0,) + self.stage2[1:]
            self.done = 0
            self.out_valid = 0


# ============================================================================
# Resampler
# ============================================================================

class Resampler:
    def __init__(self):
        self.accumulator = 0
        self.elapsed = 0
        self.pending_first = 0
        self.burst = 0
        # edge 3
        self.stage1 = (0, 0, 0, 0, 0, 0)        # valid, carries, first, mu, x_i, x_q
        # edge 4
        self.stage2 = (0, 0, 0, 0, 0, 0, 0, 0)  # valid, carries, first, mu2, x_i, x_q, p1_i, p1_q
        # edge 5
        self.stage3 = (0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)
        # edge 6
        self.stage4 = (0, 0, 0, [0] * 4, [0] * 4)
        # edge 7
        self.bank_i = [0] * 4
        self.bank_q = [0] * 4
        self.out_valid = 0
        self.out_double = 0
        self.out_first = 0
        self.out = (0, 0, 0, 0)                  # first i, first q, second i, second q

    @staticmethod
    def branches(x, p1, p2, p3):
        return [
            wrap(x - 3 * p1 + 3 * p2 - p3, 20),
            wrap(4 * x - 6 * p2 + 3 * p3, 20),
            wrap(x + 3 * p1 + 3 * p2 - 3 * p3, 20),
            p3,
        ]

    def edge(self, reset, control, strobes, prefilter):
        step = control.step
        step_part = step >> max(control.cic_log2_ratio, 2)
        load = strobes["burst_start"]
        input_valid = prefilter.out_valid

        # edge 7: accumulator bank and output register
        valid, carries, first, branch_i, branch_q = self.stage4
        next_out_valid = 0
        next_out_double = 0
        next_out_first = 0
        if valid:
            bank_i, bank_q = self.bank_i, self.bank_q
            if carries == 0:
                self.bank_i = [wrap(bank_i[j] + branch_i[j], BANK_BITS) for j in range(4)]
                self.bank_q = [wrap(bank_q[j] + branch_q[j], BANK_BITS) for j in range(4)]
            elif carries == 1:
                self.out = (wrap(bank_i[0] >> 3, 17), wrap(bank_q[0] >> 3, 17), self.out[2], self.out[3])
                self.bank_i = [wrap(bank_i[j + 1] + branch_i[j], BANK_BITS) for j in range(3)] + [branch_i[3]]
                self.bank_q = [wrap(bank_q[j + 1] + branch_q[j], BANK_BITS) for j in range(3)] + [branch_q[3]]
                next_out_valid = 1
            else:
                self.out = (wrap(bank_i[0] >> 3, 17), wrap(bank_q[0] >> 3, 17),
                            wrap(bank_i[1] >> 3, 17), wrap(bank_q[1] >> 3, 17))
                self.bank_i = [wrap(bank_i[2] + branch_i[0], BANK_BITS), wrap(bank_i[3] + branch_i[1], BANK_BITS),
                               branch_i[2], branch_i[3]]
                self.bank_q = [wrap(bank_q[2] + branch_q[0], BANK_BITS), wrap(bank_q[3] + branch_q[1], BANK_BITS),
                               branch_q[2], branch_q[3]]
                next_out_valid = 1
                next_out_double = 1
            next_out_first = first

        # edge 6: branch sums
        valid, carries, first, x_i, x_q, p1_i, p1_q, p2_i, p2_q, p3_i, p3_q = self.stage3
        self.stage4 = (valid, carries, first,
                       self.branches(x_i, p1_i, p2_i, p3_i), self.branches(x_q, p1_q, p2_q, p3_q))

        # edge 5: x mu^2 and x mu^3
        valid, carries, first, mu2, x_i, x_q, p1_i, p1_q = self.stage2
        self.stage3 = (valid, carries, first, x_i, x_q, p1_i, p1_q,
                       (x_i * mu2) >> MU_BITS, (x_q * mu2) >> MU_BITS,
                       (p1_i * mu2) >> MU_BITS, (p1_q * mu2) >> MU_BITS)

        # edge 4: mu^2 and x mu
        valid, carries, first, mu, x_i, x_q = self.stage1
        self.stage2 = (valid, carries, first, (mu * mu) >> MU_BITS, x_i, x_q,
                       (x_i * mu) >> MU_BITS, (x_q * mu) >> MU_BITS)

        # edge 3: fractional accumulator and mu
        if load:
            base = (strobes["offset"] << 12) - self.elapsed
        else:
            correction = strobes["correction"] << 9 if strobes["correction_valid"] else 0
            base = self.accumulator + correction
        carries = 0
        if input_valid:
            total = base + step
            if total < 0:
                accumulator = 0
            elif total < ONE:
                accumulator = total
            elif total < 2 * ONE:
                carries = 1
                accumulator = total - ONE
            elif total < 3 * ONE:
                carries = 2
                accumulator = total - 2 * ONE
            else:
                carries = 2
                accumulator = ONE - 1
        else:
            accumulator = saturate(base, ACC_BITS)
        if load:
            self.burst += 1
        starting = load or self.pending_first
        first = self.burst if starting and carries else 0
        self.pending_first = 1 if starting and not first else 0
        mu = (accumulator >> (24 - MU_BITS)) & ((1 << MU_BITS) - 1)
        self.stage1 = (input_valid, carries, first, mu, prefilter.out_i, prefilter.out_q)
        self.accumulator = accumulator

        if input_valid:
            self.elapsed = step_part
        elif not (self.elapsed >> 25) & 1:
            self.elapsed = self.elapsed + step_part

        self.out_valid = next_out_valid
        self.out_double = next_out_double
        self.out_first = next_out_first
        if reset:
            self.accumulator = 0
            self.elapsed = 0
            self.pending_first = 0
            self.stage1 = (0,) + self.stage1[1:]
            self.stage2 = (0,) + self.stage2[1:]
            self.stage3 = (0,) + self.stage3[1:]
            self.stage4 = (0,) + self.stage4[1:]
            self.bank_i = [0] * 4
            self.bank_q = [0] * 4
            self.out_valid = 0


# ============================================================================
# Halfband
# ============================================================================

class Halfband:
    def __init__(self):
        self.fifo = []                           # entries (i, q, first), head first
        self.delay_i = [0] * 7
        self.delay_q = [0] * 7
        self.filled = [0] * 7
        self.phase = 0
        self.pair_first = 0
        self.stage = 0                           # 1: I this cycle, 2: Q this cycle
        self.result_first = 0
        self.out_valid = 0
        self.out_first = 0
        self.out_i = 0
        self.out_q = 0

    def filter(self, delay):
        value = [delay[index] if self.filled[index] else 0 for index in range(7)]
        total = (HALFBAND_CENTRE * value[3] + HALFBAND_INNER * (value[2] + value[4])
                 + HALFBAND_OUTER * (value[0] + value[6]))
        return saturate((total + 16) >> 5, 17)

    def edge(self, reset, resampler):
        next_out_valid = 0
        if self.stage == 1:
            self.out_i = self.filter(self.delay_i)
        if self.stage == 2:
            self.out_q = self.filter(self.delay_q)
            next_out_valid = 1
            self.out_first = self.result_first

        pop = len(self.fifo) > 0 and self.stage != 1
        next_stage = 2 if self.stage == 1 else 0
        fifo = list(self.fifo)
        if pop:
            value_i, value_q, first = fifo.pop(0)
            self.delay_i = [value_i] + self.delay_i[:6]
            self.delay_q = [value_q] + self.delay_q[:6]
            self.filled = [1] + self.filled[:6]
            phase = 0 if first else self.phase
            if phase == 0:
                self.phase = 1
                self.pair_first = first
            else:
                self.phase = 0
                next_stage = 1
                self.result_first = self.pair_first

        if resampler.out_valid:
            fifo.append((resampler.out[0], resampler.out[1], resampler.out_first))
            if resampler.out_double:
                fifo.append((resampler.out[2], resampler.out[3], 0))
        self.fifo = fifo[:2]
        self.stage = next_stage
        self.out_valid = next_out_valid
        if reset:
            self.fifo = []
            self.filled = [0] * 7
            self.phase = 0
            self.stage = 0
            self.out_valid = 0


# ============================================================================
# Shaping FIR
# ============================================================================

class ShapingFir:
    def __init__(self, taps):
        self.taps = taps
        self.half = taps // 2
        self.words = (self.half + 1) // 2
        self.line_length = taps + 2
        self.line_i = [0] * self.line_length
        self.line_q = [0] * self.line_length
        self.fill = 0
        self.phase = 0
        self.pair_first = 0
        self.shadow = [0] * (2 * self.words)
        self.active = [0] * self.half
        self.commit_pending = 0
        self.busy = 0
        self.index = 0
        self.newer = 0
        self.older = 0
        self.issue_first = 0
        self.stage1 = (0, 0, 0, 0, 0, 0, 0)      # valid, last, first tap, tag, pair_i, pair_q, coefficient
        self.stage2 = (0, 0, 0, 0, 0, 0)         # valid, last, first tap, tag, product_i, product_q
        self.stage3 = (0, 0, 0)                  # valid, last, tag
        self.accumulator_i = 0
        self.accumulator_q = 0
        self.out_valid = 0
        self.out_first = 0
        self.out_i = 0
        self.out_q = 0

    def kept(self):
        """Coefficient registers and the taken commit, which no reset clears."""
        return {"shadow": list(self.shadow), "active": list(self.active), "commit_pending": self.commit_pending}

    def restore(self, kept):
        self.shadow = list(kept["shadow"])
        self.active = list(kept["active"])
        self.commit_pending = kept["commit_pending"]

    def read(self, position, low, high):
        if low <= position <= high and self.fill > position:
            return self.line_i[position], self.line_q[position]
        return 0, 0

    def edge(self, reset, strobes, halfband):
        # output register
        valid, last, tag = self.stage3
        next_out_valid = 0
        if valid and last:
            self.out_i = saturate((self.accumulator_i + (1 << 14)) >> 15, 17)
            self.out_q = saturate((self.accumulator_q + (1 << 14)) >> 15, 17)
            self.out_first = tag
            next_out_valid = 1

        # accumulate
        valid, last, first_tap, tag, product_i, product_q = self.stage2
        if valid:
            if first_tap:
                self.accumulator_i = product_i
                self.accumulator_q = product_q
            else:
                self.accumulator_i = wrap(self.accumulator_i + product_i, 39)
                self.accumulator_q = wrap(self.accumulator_q + product_q, 39)
        self.stage3 = (valid, last, tag)

        # multiply
        valid, last, first_tap, tag, pair_i, pair_q, coefficient = self.stage1
        self.stage2 = (valid, last, first_tap, tag, pair_i * coefficient, pair_q * coefficient)

        # one coefficient pair per edge
        last_issue = self.busy and self.index == self.half - 1
        boundary = not self.busy or last_issue
        arriving = halfband.out_valid
        if self.busy:
            newer_i, newer_q = self.read(self.newer, 0, self.half + 1)
            older_i, older_q = self.read(self.older, self.half, self.line_length - 1)
            self.stage1 = (1, 1 if last_issue else 0, 1 if self.index == 0 else 0, self.issue_first,
                           newer_i + older_i, newer_q + older_q, self.active[self.index])
        else:
            self.stage1 = (0,) + self.stage1[1:]

        # commit at an output boundary
        if self.commit_pending and boundary:
            self.active = list(self.shadow[:self.half])
        if strobes["coef_commit"]:
            self.commit_pending = 1
        elif boundary:
            self.commit_pending = 0
        if strobes["coef_write"] and strobes["coef_index"] < self.words:
            word = strobes["coef_index"]
            data = strobes["coef_data"]
            self.shadow[2 * word] = wrap(data, 16)
            self.shadow[2 * word + 1] = wrap(data >> 16, 16)

        # sample arrival and output start
        start = False
        if arriving:
            phase = 0 if halfband.out_first else self.phase
            start = phase == 1 and boundary
            if phase == 0:
                self.pair_first = halfband.out_first
            self.phase = 1 - phase
        if start:
            self.busy = 1
            self.index = 0
            self.newer = 0
            self.older = self.taps - 1
            self.issue_first = self.pair_first
        elif self.busy:
            moved = 1 if arriving else 0
            self.newer = (self.newer + 1 + moved) & 63
            self.older = (self.older - 1 + moved) & 63
            self.index = 0 if last_issue else self.index + 1
            if last_issue:
                self.busy = 0
        if arriving:
            self.line_i = [halfband.out_i] + self.line_i[:-1]
            self.line_q = [halfband.out_q] + self.line_q[:-1]
            if self.fill != self.line_length:
                self.fill += 1

        self.out_valid = next_out_valid
        if reset:
            self.fill = 0
            self.phase = 0
            self.busy = 0
            self.index = 0
            self.stage1 = (0,) + self.stage1[1:]
            self.stage2 = (0,) + self.stage2[1:]
            self.stage3 = (0,) + self.stage3[1:]
            self.out_valid = 0


# ============================================================================
# Output: gain, pairing, burst marks
# ============================================================================

class Output:
    def __init__(self):
        self.multiplier_count = 0
        self.multiplicand_i = 0
        self.multiplicand_q = 0
        self.gain_bits = 0
        self.product_i = 0
        self.product_q = 0
        self.multiplier_first = 0
        self.scaled_valid = 0
        self.scaled_first = 0
        self.scaled_i = 0
        self.scaled_q = 0
        self.remaining = 0
        self.burst = 0
        self.armed = 0
        self.open = 0
        self.pair_phase = 0
        self.first_beat = 0
        self.on_time = 0
        self.out_valid = 0
        self.out_data = 0
        self.out_sob = 0
        self.out_eob = 0

    @staticmethod
    def round_saturate(product):
        return saturate((product >> 15) + ((product >> 14) & 1), 16)

    def edge(self, reset, control, strobes, fir):
        # pairing and burst marks
        next_valid = 0
        if strobes["burst_start"]:
            self.burst += 1
            self.remaining = control.burst_length
            self.armed = 1 if control.burst_length else 0
            self.open = 0
            self.pair_phase = 0
        elif self.scaled_valid:
            sample = ((self.scaled_i & 0xFFFF) << 16) | (self.scaled_q & 0xFFFF)
            if self.armed and self.scaled_first == self.burst:
                self.armed = 0
                self.open = 1
                self.first_beat = 1
                self.on_time = sample
                self.pair_phase = 1
            elif self.open and self.pair_phase == 0:
                self.on_time = sample
                self.pair_phase = 1
            elif self.open:
                next_valid = 1
                self.out_data = (self.on_time << 32) | sample
                self.out_sob = self.first_beat
                self.out_eob = 1 if self.remaining == 1 else 0
                self.first_beat = 0
                self.pair_phase = 0
                self.remaining = (self.remaining - 1) & 0xFFFF
                if self.remaining == 0:
                    self.open = 0

        # rounding and saturation
        self.scaled_valid = 0
        if self.multiplier_count == 1:
            self.scaled_valid = 1
            self.scaled_first = self.multiplier_first
            total_i = (self.product_i + ((self.multiplicand_i << 16) if self.gain_bits & 1 else 0)) >> 1
            total_q = (self.product_q + ((self.multiplicand_q << 16) if self.gain_bits & 1 else 0)) >> 1
            self.scaled_i = self.round_saturate(total_i)
            self.scaled_q = self.round_saturate(total_q)

        # serial gain multiply, one bit per edge
        if fir.out_valid:
            self.multiplicand_i = fir.out_i
            self.multiplicand_q = fir.out_q
            self.multiplier_first = fir.out_first
            self.gain_bits = control.effective_gain
            self.product_i = 0
            self.product_q = 0
            self.multiplier_count = OUTPUT_MULTIPLY_STEPS
        elif self.multiplier_count:
            self.product_i = (self.product_i + ((self.multiplicand_i << 16) if self.gain_bits & 1 else 0)) >> 1
            self.product_q = (self.product_q + ((self.multiplicand_q << 16) if self.gain_bits & 1 else 0)) >> 1
            self.gain_bits >>= 1
            self.multiplier_count -= 1

        self.out_valid = next_valid
        if reset:
            self.multiplier_count = 0
            self.scaled_valid = 0
            self.remaining = 0
            self.armed = 0
            self.open = 0
            self.pair_phase = 0
            self.out_valid = 0
            self.out_sob = 0
            self.out_eob = 0


# ============================================================================
# Back half
# ============================================================================

class ChannelBack:
    def __init__(self, taps=DEFAULT_TAPS):
        self.control = Control()
        self.prefilter = Prefilter()
        self.resampler = Resampler()
        self.halfband = Halfband()
        self.fir = ShapingFir(taps)
        self.output = Output()

    def edge(self, q_cycle, cic=None, ctl=None, tc=None):
        """Advance over clk_q edge q_cycle with the port values captured there."""
        reset = q_cycle == 0
        strobes = self.control.decode(reset)
        self.output.edge(reset, self.control, strobes, self.fir)
        self.fir.edge(reset, strobes, self.halfband)
        self.halfband.edge(reset, self.resampler)
        self.resampler.edge(reset, self.control, strobes, self.prefilter)
        self.prefilter.edge(reset, cic)
        self.control.edge(reset, strobes, ctl, tc)
        return self.output.out_valid


def run(cycles, cic=(), ctl=(), tc=(), taps=DEFAULT_TAPS, trace=None, kept=None):
    """Beats [(q_cycle, data64, sob, eob)] for q-cycles 0 .. cycles-1.

    cic: [(q_cycle, i, q)], ctl: [(q_cycle, address, data)], tc: [(q_cycle, value)].
    trace, if given, is called as trace(q_cycle, back) after every edge.
    kept, if given, is a dict of the shaping FIR's registers that a reset
    keeps (ShapingFir.kept()): the run starts from them when it holds them,
    and they are put back into it after the last edge."""
    cic_at = {int(k): (int(i), int(q)) for k, i, q in cic}
    ctl_at = {int(k): (int(a), int(d)) for k, a, d in ctl}
    tc_at = {int(k): int(v) for k, v in tc}
    back = ChannelBack(taps)
    if kept:
        back.fir.restore(kept)
    beats = []
    for q_cycle in range(cycles):
        if back.edge(q_cycle, cic_at.get(q_cycle), ctl_at.get(q_cycle), tc_at.get(q_cycle)):
            output = back.output
            beats.append((q_cycle, output.out_data, output.out_sob, output.out_eob))
        if trace is not None:
            trace(q_cycle, back)
    if kept is not None:
        kept.update(back.fir.kept())
    return beats
