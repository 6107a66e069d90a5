#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_back.py  Back-half unit runs, RTL against the model
# ----------------------------------------------------------------------------
"""Builds each case's stimulus with the model's expected beats and runs the
unit bench in Icarus. Run from the project root:

    python3 tests/unit/back/run_back.py [--verilator] [case ...]

Files go to build/back/<case>/. Icarus is the default simulator.
"""

import math
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import channel, channel_back, coefficients  # noqa: E402

BUILD = os.path.join(ROOT, "build", "back")
HERE = os.path.dirname(os.path.abspath(__file__))
RTL = [os.path.join(ROOT, "rtl", "channel", name) for name in (
    "dfe_channel.v", "dfe_control.v", "dfe_prefilter.v", "dfe_resampler.v",
    "dfe_halfband.v", "dfe_shaping_fir.v", "dfe_output.v")] + [
    os.path.join(ROOT, "rtl", "common", "dfe_clock_gate.v"),
    os.path.join(ROOT, "tests", "unit", "tb_models", "icg_asap7.v")]

FULL_SCALE = 1 << 19

# ============================================================================
# Stimulus
# ============================================================================


def rate(symbol_rate):
    """(R log2, STEP) for a symbol rate in ksym/s."""
    decimation = 1125000.0 / (8.0 * symbol_rate)
    power = 1 << int(math.floor(math.log2(decimation)))
    log2_ratio = int(math.log2(power // 4))
    step = int(round(power / decimation * (1 << 24)))
    return log2_ratio, step


def cic_tone(cycles, log2_ratio, first, frequency, amplitude=0.5, seed=1):
    """CIC outputs every R cycles from q-cycle first: a tone plus a second, weaker one."""
    ratio = 1 << log2_ratio
    samples = []
    for number, q_cycle in enumerate(range(first, cycles, ratio)):
        angle = 2.0 * math.pi * frequency * number
        other = 2.0 * math.pi * (0.37 + 0.011 * seed) * number
        value_i = amplitude * math.cos(angle) + 0.05 * math.cos(other)
        value_q = amplitude * math.sin(angle) - 0.05 * math.sin(other)
        samples.append((q_cycle, int(value_i * FULL_SCALE), int(value_q * FULL_SCALE)))
    return samples


def setup_writes(start, log2_ratio, step, taps, coefficient_set=None):
    writes = [(start, 0x02, step), (start + 1, 0x01, log2_ratio), (start + 2, 0x00, 0x12345678)]
    values = coefficient_set if coefficient_set is not None else coefficients.rrc(taps)
    for index, word in enumerate(coefficients.coefficient_words(values)):
        writes.append((start + 3 + index, 0x08 + index, word))
    writes.append((start + 3 + len(values) // 2 + 1, 0x14, 0))
    return writes


def context(offset, frequency_offset, gain):
    return ((offset & 0xFFF) << 20) | ((frequency_offset & 0x3FF) << 10) | (gain & 0x3FF)


# ============================================================================
# Cases
# ============================================================================

def case_rate(symbol_rate, taps, burst_cycle, length, corrections, first_cic=5, extra=()):
    log2_ratio, step = rate(symbol_rate)
    cycles_per_symbol = 1125000.0 / symbol_rate / 4.0
    cycles = int(burst_cycle + (length + 4 + taps / 8.0) * cycles_per_symbol) + 200
    cic = cic_tone(cycles, log2_ratio, first_cic, 0.013)
    ctl = setup_writes(1, log2_ratio, step, taps)
    ctl += [(burst_cycle - 1, 0x03, length), (burst_cycle, 0x04, context(0x9A5, -37, 600))]
    ctl += list(extra)
    tc = list(corrections)
    return dict(cycles=cycles, cic=cic, ctl=ctl, tc=tc, taps=taps)


def fill_cycles(symbol_rate, taps):
    """Cycles until the filters hold only stimulus: prefilter, halfband and the shaping buffer."""
    log2_ratio, step = rate(symbol_rate)
    ratio = 1 << log2_ratio
    inputs_per_output = (1 << 24) / step
    return int((taps * 4 * inputs_per_output + 30) * ratio)


def cases():
    table = {}

    # 160 ksym/s: R = 128, one correction in the burst-start cycle, others after the first beat
    symbol = 1125000.0 / 160 / 4.0
    start = fill_cycles(160, 32)
    table["rate160"] = case_rate(160, 32, start, 3, [(start, 0x1234), (start + int(2.0 * symbol), 9000),
                                                     (start + int(2.5 * symbol), -12000)])

    # 5,120 ksym/s: R = 4, coefficient load during the burst
    start = fill_cycles(5120, 32)
    alternative = [value // 2 for value in coefficients.rrc(32)]
    reload = [(start + 500 + index, 0x08 + index, word)
              for index, word in enumerate(coefficients.coefficient_words(alternative))]
    reload.append((start + 500 + 17, 0x14, 0))
    table["rate5120"] = case_rate(5120, 32, start, 24, [(start, -500), (start + 320, 3000), (start + 440, -7000),
                                                        (start + 441, 2500), (start + 700, 16000)], extra=reload)

    # both sides of the P boundary near 4,394 ksym/s, with large corrections
    for symbol_rate in (4400, 4390):
        start = fill_cycles(symbol_rate, 32)
        table["rate%d" % symbol_rate] = case_rate(
            symbol_rate, 32, start, 12, [(start + 220, -9000), (start + 300, 12000), (start + 420, 30000),
                                         (start + 500, 32000), (start + 560, -32768)])

    # burst start at two positions against the CIC output, then a restart during the burst
    start = fill_cycles(5120, 32) + 3
    table["start_a"] = case_rate(5120, 32, start - 2, 8, [], first_cic=5)
    table["start_b"] = case_rate(5120, 32, start, 8, [], first_cic=5,
                                 extra=[(start + 300, 0x03, 3), (start + 301, 0x04, context(0x123, 5, 300))])

    # random corrections, bursts and coefficient loads at two rates
    for name, symbol_rate, seed in (("random_a", 5120, 7), ("random_b", 2300, 11)):
        generator = random.Random(seed)
        start = fill_cycles(symbol_rate, 32)
        case = case_rate(symbol_rate, 32, start, 40, [])
        end = case["cycles"]
        case["tc"] = [(cycle, generator.randint(-16000, 16000))
                      for cycle in range(start + 1, end, 1) if generator.random() < 0.03]
        restart = start + (end - start) // 2
        case["ctl"] += [(restart - 1, 0x03, 6), (restart, 0x04, context(generator.randint(0, 4095), -3, 700))]
        load = start + (end - start) // 3
        values = [generator.randint(-3000, 9000) for _ in range(16)]
        case["ctl"] += [(load + index, 0x08 + index, word)
                        for index, word in enumerate(coefficients.coefficient_words(values))]
        case["ctl"].append((load + 9, 0x14, 0))
        table[name] = case

    # corrections beyond the design load: halfband FIFO drops and skipped FIR outputs
    start = fill_cycles(5120, 32)
    table["overload"] = case_rate(5120, 32, start, 20, [(cycle, 30000) for cycle in range(start + 100, start + 400, 5)])

    # accepted shaping lengths
    for taps in (24, 48):
        start = fill_cycles(5120, taps)
        table["taps%d" % taps] = case_rate(5120, taps, start, 10, [(start + 200, 5000)])
    return table


# ============================================================================
# Files and runs
# ============================================================================

def write_case(name, case):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    for events in (case["ctl"], case["tc"]):
        cycles = [event[0] for event in events]
        assert len(cycles) == len(set(cycles)), "two events of one port in one q-cycle"
    beats = channel_back.run(case["cycles"], case["cic"], case["ctl"], case["tc"], case["taps"])
    words = [0] * case["cycles"]
    for q_cycle, value_i, value_q in case["cic"]:
        words[q_cycle] |= (1 << 96) | ((value_i & 0xFFFFF) << 76) | ((value_q & 0xFFFFF) << 56)
    for q_cycle, address, data in case["ctl"]:
        words[q_cycle] |= (1 << 55) | ((address & 0x3F) << 49) | ((data & 0xFFFFFFFF) << 17)
    for q_cycle, value in case["tc"]:
        words[q_cycle] |= (1 << 16) | (value & 0xFFFF)
    with open(os.path.join(folder, "stimulus.mem"), "w") as handle:
        handle.write("// generated by tests/unit/back/run_back.py\n")
        handle.writelines("%032x\n" % word for word in words)
    with open(os.path.join(folder, "expected.mem"), "w") as handle:
        handle.write("// generated by tests/unit/back/run_back.py\n")
        for q_cycle, data, sob, eob in beats:
            handle.write("%032x\n" % ((q_cycle << 66) | (sob << 65) | (eob << 64) | data))
        if not beats:
            handle.write("%032x\n" % 0)
    return folder, beats


SIMULATOR = {"name": "icarus"}


def build(name, top, sources, taps):
    """Compiles a bench and returns the command that runs it."""
    includes = ["-I" + os.path.join(ROOT, "rtl"), "-I" + os.path.join(ROOT, "rtl", "channel")]
    if SIMULATOR["name"] == "verilator":
        folder = os.path.join(BUILD, "verilator_%s_%d" % (name, taps))
        command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-DSHAPING_TAPS=%d" % taps, "--top-module", top, "--Mdir", folder] + includes + sources
        subprocess.run(command, check=True, capture_output=True)
        return [os.path.join(folder, "V" + top)]
    binary = os.path.join(BUILD, "%s_%d.vvp" % (name, taps))
    command = ["iverilog", "-g2012", "-o", binary, "-DSHAPING_TAPS=%d" % taps] + includes + sources
    subprocess.run(command, check=True)
    return ["vvp", "-n", binary]


def compile_bench(taps):
    sources = [os.path.join(HERE, "dfe_back_tb.v"), os.path.join(HERE, "dfe_front_stub.v")] + RTL
    return build("bench", "dfe_back_tb", sources, taps)


# ============================================================================
# Whole partition with the front RTL
# ============================================================================

FRONT = ["dfe_front.v", "dfe_divider.v", "dfe_reset_release.v", "dfe_nco.v", "dfe_nco_table.v", "dfe_mixer.v",
         "dfe_halving_stage1.v", "dfe_halving_stage2.v", "dfe_cic.v", "dfe_cic_rail.v"]


def channel_case(symbol_rate, taps, centre_mhz, symbols):
    """ADC tone beside a channel centre, a burst with corrections; clk_f edges from the release edge."""
    log2_ratio, step = rate(symbol_rate)
    cycles_per_symbol = 1125000.0 / symbol_rate / 4.0
    start = fill_cycles(symbol_rate, taps) + (6 << log2_ratio) + 20
    q_cycles = int(start + (symbols + 4 + taps / 8.0) * cycles_per_symbol) + 100
    edges = 4 * q_cycles
    centre = centre_mhz / 1125.0
    offset = 0.03 * symbol_rate / 1125000.0
    adc = [0] * 16 + [int(round(7000 * math.cos(2 * math.pi * (centre + offset) * n))) for n in range(16, edges)]
    ctl = [(1, 0x02, step), (2, 0x01, log2_ratio), (3, 0x00, int(round(centre * (1 << 32))) & 0xFFFFFFFF)]
    for index, word in enumerate(coefficients.coefficient_words(coefficients.rrc(taps))):
        ctl.append((4 + index, 0x08 + index, word))
    ctl.append((4 + taps // 4 + 1, 0x14, 0))
    ctl += [(start - 1, 0x03, symbols), (start, 0x04, context(0x400, 12, 512))]
    tc = [(start, 700), (start + int(2 * cycles_per_symbol), -900), (start + int(3 * cycles_per_symbol), 1500)]
    return dict(edges=edges, adc=adc, ctl=ctl, tc=tc, taps=taps)


def run_channel(name, case):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    beats = channel.run(case["adc"], ctl=case["ctl"], tc=case["tc"], taps=case["taps"])
    q_cycles = case["edges"] // 4 + 2
    words = [0] * q_cycles
    for q_cycle, address, data in case["ctl"]:
        words[q_cycle] |= (1 << 55) | ((address & 0x3F) << 49) | ((data & 0xFFFFFFFF) << 17)
    for q_cycle, value in case["tc"]:
        words[q_cycle] |= (1 << 16) | (value & 0xFFFF)
    with open(os.path.join(folder, "adc.mem"), "w") as handle:
        handle.write("// generated by tests/unit/back/run_back.py\n")
        handle.writelines("%04x\n" % (value & 0x3FFF) for value in case["adc"])
    with open(os.path.join(folder, "control.mem"), "w") as handle:
        handle.write("// generated by tests/unit/back/run_back.py\n")
        handle.writelines("%016x\n" % word for word in words)
    with open(os.path.join(folder, "expected.mem"), "w") as handle:
        handle.write("// generated by tests/unit/back/run_back.py\n")
        for q_cycle, data, sob, eob in beats:
            handle.write("%032x\n" % ((q_cycle << 66) | (sob << 65) | (eob << 64) | data))
    sources = [os.path.join(HERE, "dfe_channel_unit_tb.v")] + RTL + [
        os.path.join(ROOT, "rtl", "channel", file_name) for file_name in FRONT]
    runner = build("channel", "dfe_channel_unit_tb", sources, case["taps"])
    result = subprocess.run(runner + ["+edges=%d" % case["edges"], "+beats=%d" % len(beats)],
                            cwd=folder, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    verdict = verdict_of(lines, beats)
    print("%-11s taps %2d edges %7d beats %3d  %s %s" % (name, case["taps"], case["edges"], len(beats), verdict,
                                                         SIMULATOR["name"]))
    if verdict != "PASS":
        print("\n".join(lines[-12:]))
    return verdict == "PASS"


def verdict_of(lines, beats):
    """PASS needs the bench's own pass line, no failed assertion and some beats."""
    failed = any(line.startswith(("ERROR", "%Error")) for line in lines)
    return "PASS" if "UNIT PASS" in lines and not failed and beats else "FAIL"


def main(names):
    os.makedirs(BUILD, exist_ok=True)
    table = cases()
    whole = {"channel5120": channel_case(5120, 32, 100.0, 6), "channel160": channel_case(160, 32, 251.3, 3)}
    binaries = {}
    failures = 0
    for name in names or sorted(whole):
        if name in whole:
            failures += not run_channel(name, whole[name])
    for name in names or sorted(table):
        if name not in table:
            continue
        case = table[name]
        folder, beats = write_case(name, case)
        taps = case["taps"]
        if taps not in binaries:
            binaries[taps] = compile_bench(taps)
        result = subprocess.run(binaries[taps] + ["+cycles=%d" % case["cycles"], "+beats=%d" % len(beats)],
                                cwd=folder, capture_output=True, text=True)
        lines = (result.stdout + result.stderr).strip().splitlines()
        verdict = verdict_of(lines, beats)
        failures += verdict != "PASS"
        print("%-11s taps %2d cycles %6d beats %3d  %s %s" % (name, taps, case["cycles"], len(beats), verdict,
                                                              SIMULATOR["name"]))
        if verdict != "PASS":
            print("\n".join(lines[-12:]))
    return failures


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--verilator"]:
        SIMULATOR["name"] = "verilator"
        arguments = arguments[1:]
    sys.exit(1 if main(arguments) else 0)
