#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_fourstate.py  Four-state reset check of the block in Icarus
# ----------------------------------------------------------------------------
"""Runs alabaster_dfe with the real partitions in Icarus and fails when a
control output or a partition's reset_q is unknown after the block reset."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import top as tm  # noqa: E402
from model import coefficients  # noqa: E402
import run_unit  # noqa: E402

STEP_5120 = 0x9521F9            # 1 / 1.7166 in Q1.24, 5,120 ksym/s
RATIO_5120 = 2                  # R = 4
CONTEXT = 0x200                 # gain 1.0, no offsets


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, name, cycles):
        self.name = name
        self.cycles = cycles
        self.words = []
        self.earliest = 0
        self.block_reset_at = -1
        self.sync_delay = 30
        self.second_sync_delay = 30
        self.sync_width = 1

    def send(self, words):
        self.words += [(self.earliest, word) for word in words]

    def wait_until(self, cycle):
        self.earliest = cycle


def coefficient_slices():
    values = [value & 0xFFFF for value in coefficients.rrc(32)]
    return [values[2 * i] | values[2 * i + 1] << 16 for i in range(8)]


def setup(run, first_burst, second_burst):
    for k in range(8):
        run.send(tm.context_write(k, 1, CONTEXT))
        run.send(tm.write(0x12, STEP_5120, channel=k))
        run.send(tm.write(0x11, RATIO_5120, channel=k))
        run.send(tm.write(0x10, (0x08000000 * k + 0x01000000) & 0xFFFFFFFF, channel=k))
    for slice_index, data in enumerate(coefficient_slices()):
        run.send(tm.coef_write(0, slice_index, data))
    for k in range(8):
        run.send(tm.coef_load(k, 0))
    for k in range(8):
        run.send(tm.burst(k, 1, 8, first_burst + 3 * k))
        run.send(tm.burst(k, 1, 3, second_burst + 3 * k))
    for _ in range(4):
        run.send(tm.read(0x02))


def run_traffic():
    run = Run('traffic', 1400)
    setup(run, 250, 900)
    return run


def run_channel_reset():
    # channels 2 and 5 reset in mid-burst, then a burst on each after the release
    run = Run('channel_reset', 1400)
    setup(run, 250, 1000)
    run.wait_until(560)
    run.send(tm.write(0x01, 0x24))
    run.send(tm.burst(2, 1, 2, 700))
    run.wait_until(640)
    run.send(tm.write(0x01, 0x00))
    run.send(tm.write(0x12, STEP_5120, channel=2))
    run.send(tm.write(0x11, RATIO_5120, channel=5))
    run.send(tm.burst(2, 1, 4, 800))
    run.send(tm.burst(5, 1, 4, 803))
    run.send(tm.read(0x02))
    return run


def run_sync_width(width):
    # a phasing sync several cycles long still leaves a clk_q edge inside the hold
    run = Run('sync_width_%d' % width, 1000)
    setup(run, 250, 900)
    run.sync_width = width
    return run


def run_block_reset(second_sync_delay):
    # rst_n in mid-burst, a new sync at each phase against the running dividers
    run = Run('block_reset_%d' % second_sync_delay, 1300)
    setup(run, 250, 1200)
    run.block_reset_at = 560
    run.second_sync_delay = second_sync_delay
    run.wait_until(561)
    run.send(tm.read(0x02))
    run.send(tm.context_read(3, 1))
    for k in range(8):
        run.send(tm.write(0x12, STEP_5120, channel=k))
        run.send(tm.write(0x11, RATIO_5120, channel=k))
        run.send(tm.coef_load(k, 0))
    for k in range(8):
        run.send(tm.burst(k, 1, 4, 200 + 3 * k))
    return run


RUNS = {
    'traffic': run_traffic,
    'channel_reset': run_channel_reset,
    'block_reset_30': lambda: run_block_reset(30),
    'block_reset_31': lambda: run_block_reset(31),
    'block_reset_32': lambda: run_block_reset(32),
    'block_reset_33': lambda: run_block_reset(33),
    'sync_width_4': lambda: run_sync_width(4),
}


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(folder):
    ram = run_unit.context_ram_model(folder)
    channel = os.path.join(ROOT, 'rtl', 'channel')
    files = [os.path.join(ROOT, 'rtl', 'top', name) for name in sorted(os.listdir(os.path.join(ROOT, 'rtl', 'top')))
             if name.endswith('.v')]
    files += [os.path.join(channel, name) for name in sorted(os.listdir(channel)) if name.endswith('.v')]
    files += [os.path.join(ROOT, 'rtl', 'common', name) for name in
              ('dfe_clock_gate.v', 'dfe_reset_sync.v', 'dfe_context_ram.v', 'dfe_coef_ram.v')]
    files += [os.path.join(ROOT, 'tests', 'unit', 'tb_models', 'icg_asap7.v'),
              os.path.join(ROOT, 'tb', 'models', 'fakeram7_64x256.v'), ram,
              os.path.join(ROOT, 'tests', 'unit', 'top', 'fourstate_tb.v')]
    binary = os.path.join(folder, 'fourstate.vvp')
    command = ['iverilog', '-g2012', '-o', binary, '-s', 'fourstate_tb',
               '-I' + os.path.join(ROOT, 'rtl'), '-I' + channel] + files
    subprocess.run(command, check=True)
    return binary


def simulate(run, binary, folder, seconds=None):
    folder = os.path.join(folder, run.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'words.mem'), 'w') as handle:
        handle.write('// generated by tests/unit/top/run_fourstate.py\n')
        for earliest, word in run.words:
            handle.write('%08x%08x\n' % (earliest, word))
    command = ['vvp', '-n', binary, '+cycles=%d' % run.cycles, '+words=%d' % len(run.words),
               '+block_reset_at=%d' % run.block_reset_at, '+sync_delay=%d' % run.sync_delay,
               '+second_sync_delay=%d' % run.second_sync_delay, '+sync_width=%d' % run.sync_width]
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=seconds)
    except subprocess.TimeoutExpired:
        return False, ['ran past %d s' % seconds]
    with open(os.path.join(folder, 'fourstate.log'), 'w') as handle:
        handle.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and any(line == 'FOURSTATE PASS' for line in lines)
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*')
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'top', 'fourstate'))
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.build)
    binary = build(folder)
    failures = 0
    for name in arguments.names or list(RUNS):
        passed, lines = simulate(RUNS[name](), binary, folder)
        failures += not passed
        print('%s %s' % ('PASS' if passed else 'FAIL', name))
        for line in lines:
            if not line.startswith(('VCD', 'FOURSTATE', 'WARNING')):
                print('  ' + line)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
