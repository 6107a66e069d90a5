#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_front.py  Runs the dfe_front unit bench and checks it against the model
# ----------------------------------------------------------------------------
"""Usage: python3 tests/unit/front/run_front.py [--simulator icarus|verilator] [case ...]

Writes its stimulus and logs under build/front/unit/. Every case compares the
RTL with model/channel_front.py cycle for cycle and prints PASS or FAIL.
"""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import channel_front  # noqa: E402

BUILD = os.path.join(ROOT, "build", "front", "unit")
SOURCES = [
    "rtl/common/dfe_clock_gate.v",
    "rtl/channel/dfe_divider.v",
    "rtl/channel/dfe_reset_release.v",
    "rtl/channel/dfe_nco_table.v",
    "rtl/channel/dfe_nco.v",
    "rtl/channel/dfe_mixer.v",
    "rtl/channel/dfe_halving_stage1.v",
    "rtl/channel/dfe_halving_stage2.v",
    "rtl/channel/dfe_cic_rail.v",
    "rtl/channel/dfe_cic.v",
    "rtl/channel/dfe_front.v",
    "tests/unit/tb_models/icg_asap7.v",
    "tests/unit/front/dfe_front_tb.v",
]
CLOCK_HZ = 1125e6


# ============================================================================
# Cases
# ============================================================================

def tone(length, frequency_word, amplitude=8191, phase=0.3, start=0):
    index = np.arange(length) + start
    cycles = frequency_word / 2.0 ** 32
    return np.round(amplitude * np.cos(2 * np.pi * cycles * index + phase)).astype(np.int64)


def case_ratio4():
    centre = 0x1C71C71C
    length = 7000
    segment = {
        "adc": tone(length, centre),
        "valid": np.ones(length, dtype=bool),
        "sync": [3001],
        "nco_freq": [(0, centre), (700, centre + 0x00A3D70A)],
        "cic_log2_ratio": [(0, 2), (1100, 3)],
    }
    segment["valid"][4000:4011] = False
    segment["valid"][4200:4300:3] = False
    return {"reset_until": 20, "sync_before": 6, "segments": [segment], "total": length + 40,
            "centre_until": 700}


def case_ratio128():
    centre = 0x5A5A5A5A
    length = 11000
    segment = {
        "adc": tone(length, centre, phase=1.1),
        "valid": np.ones(length, dtype=bool),
        "sync": [5001, 5003],
        "nco_freq": [(0, centre), (1500, centre - 0x01000000)],
        "cic_log2_ratio": [(0, 7), (2180, 2)],
    }
    return {"reset_until": 30, "sync_before": 9, "segments": [segment], "total": length + 50,
            "centre_until": 1500}


def case_reset():
    centre = 0x0C000000
    first = 3000
    second = 4000
    generator = np.random.default_rng(7)
    noise = generator.integers(-8192, 8192, size=first)
    return {"reset_until": 12, "sync_before": 4,
            "segments": [
                {"adc": noise, "valid": np.ones(first, dtype=bool), "sync": [],
                 "nco_freq": [(0, centre)], "cic_log2_ratio": [(0, 2)]},
                {"adc": tone(second, centre), "valid": np.ones(second, dtype=bool), "sync": [2, 9],
                 "nco_freq": [(0, centre)], "cic_log2_ratio": [(0, 4)]},
            ],
            "total": first + second + 60, "reset_pulse_after": first - 40}


def case_random():
    generator = np.random.default_rng(5)
    length = 12000
    quarters = length // 4
    changes = np.sort(generator.choice(np.arange(20, quarters), size=12, replace=False))
    ratios = [(0, 3)] + [(int(k), int(generator.integers(0, 8))) for k in changes]
    frequencies = [(0, 0x2468ACE0)] + [(int(k), int(generator.integers(0, 1 << 32))) for k in changes[::2] + 7]
    samples = tone(length, 0x2468ACE0, amplitude=6000) + generator.integers(-2000, 2001, size=length)
    segment = {
        "adc": samples,
        "valid": generator.random(length) > 0.1,
        "sync": sorted(int(edge) for edge in generator.choice(np.arange(length), size=6, replace=False)),
        "nco_freq": frequencies,
        "cic_log2_ratio": ratios,
    }
    return {"reset_until": 25, "sync_before": 2, "segments": [segment], "total": length + 40}


CASES = {"ratio4": case_ratio4, "ratio128": case_ratio128, "reset": case_reset, "random": case_random}


# ============================================================================
# Stimulus construction
# ============================================================================

def release_edge(reset_capture, sync_capture, start):
    """First edge after start at which reset_f falls, from the RTL rules."""
    phase = None
    hold = 1
    seen = 0
    reset_f = 1
    for edge in range(1, len(reset_capture)):
        next_reset_f = hold
        quarter_next = phase == 2 and not sync_capture[edge - 1]
        if reset_capture[edge - 1]:
            next_hold = 1
        else:
            next_hold = 0 if (quarter_next and seen) else hold
        seen = int(hold and (seen or phase == 3))
        if sync_capture[edge - 1]:
            phase = 0
        elif phase is not None:
            phase = (phase + 1) & 3
        if edge > start and reset_f == 1 and next_reset_f == 0:
            return edge
        hold = next_hold
        reset_f = next_reset_f
    raise ValueError("no release")


def build(case):
    total = case["total"]
    generator = np.random.default_rng(11)
    data = generator.integers(-8192, 8192, size=total)
    valid = generator.integers(0, 2, size=total).astype(bool)
    sync = np.zeros(total, dtype=bool)
    reset = np.zeros(total, dtype=bool)
    frequency = generator.integers(0, 1 << 32, size=total, dtype=np.int64)
    ratio = generator.integers(0, 8, size=total)

    reset[:case["reset_until"] + 1] = True
    sync[case["sync_before"]] = True
    expected = []
    start = 0
    for number, segment in enumerate(case["segments"]):
        release = release_edge(reset, sync, start)
        length = len(segment["adc"])
        end = min(release + length, total)
        span = end - release
        data[release:end] = segment["adc"][:span]
        valid[release:end] = segment["valid"][:span]
        for edge in segment["sync"]:
            if release + edge < total:
                sync[release + edge] = True
        result = channel_front.run(segment["adc"][:span], valid=segment["valid"][:span],
                                   sync=segment["sync"], nco_freq=segment["nco_freq"],
                                   cic_log2_ratio=segment["cic_log2_ratio"], trace=True)
        quarter = result["quarter_edges"]
        relative = np.arange(-4, span)
        q_of_edge = np.searchsorted(quarter, np.maximum(relative, 0), side="left")
        frequency[release - 3:end] = channel_front.step_values(segment["nco_freq"], q_of_edge[1:]) & 0xFFFFFFFF
        ratio[release - 3:end] = channel_front.step_values(segment["cic_log2_ratio"], q_of_edge[1:])
        stop = total
        if number + 1 < len(case["segments"]):
            pulse = release + case["reset_pulse_after"]
            reset[pulse] = True
            stop = pulse
            start = pulse
        expected.append({"release": release, "stop": stop, "result": result})
    word = ((frequency & 0xFFFFFFFF) << 32) | ((ratio & 7) << 17) | (reset.astype(np.int64) << 16) \
        | (sync.astype(np.int64) << 15) | (valid.astype(np.int64) << 14) | (data & 0x3FFF)
    return word, expected


# ============================================================================
# Simulation
# ============================================================================

def compile_simulator(simulator):
    os.makedirs(BUILD, exist_ok=True)
    sources = [os.path.join(ROOT, path) for path in SOURCES]
    if simulator == "icarus":
        binary = os.path.join(BUILD, "front.vvp")
        subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "dfe_front_tb"] + sources, check=True)
        return ["vvp", "-n", binary]
    directory = os.path.join(BUILD, "verilator")
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", "2", "--top-module", "dfe_front_tb", "-Mdir", directory, "-o", "front"]
                   + sources, check=True, stdout=subprocess.DEVNULL)
    return [os.path.join(directory, "front")]


def parse(path):
    log = {"half": [], "quarter": [], "cic": [], "trace": {}, "unknown": [], "release": None, "end": None}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            if kind in ("half", "quarter"):
                log[kind].append(int(fields[1]))
            elif kind == "cic":
                log["cic"].append(tuple(int(x) for x in fields[1:4]))
            elif kind == "trace":
                values = [int(x) if x not in ("x", "X") else None for x in fields[2:]]
                log["trace"][int(fields[1])] = values
            elif kind == "unknown":
                log["unknown"].append(int(fields[1]))
            elif kind == "release":
                log["release"] = (int(fields[1]), fields[2], fields[3])
            elif kind == "end":
                log["end"] = (int(fields[1]), int(fields[2]))
    return log


def check(name, case, expected, log, simulator):
    failures = []
    if log["end"] is None:
        failures.append("simulation did not finish")
        return failures
    if log["unknown"]:
        failures.append("unknown control outputs after release at edges %s" % log["unknown"][:5])
    first = expected[0]["release"]
    if log["release"] is None or log["release"][0] != first or log["release"][1:] != ("0", "0"):
        failures.append("release at %s, expected edge %d with reset_h and reset_q low" % (log["release"], first))
    cic = np.array(log["cic"], dtype=np.int64).reshape(-1, 3)
    quarter_log = np.array(log["quarter"], dtype=np.int64)
    half_log = np.array(log["half"], dtype=np.int64)
    for number, segment in enumerate(expected):
        release = segment["release"]
        result = segment["result"]
        stop = min(segment["stop"], release + len(result["phase"]))
        quarter = result["quarter_edges"] + release
        half = result["half_edges"] + release
        window_quarter = quarter_log[(quarter_log >= release) & (quarter_log < stop)]
        window_half = half_log[(half_log >= release) & (half_log < stop)]
        if not np.array_equal(window_quarter, quarter[quarter < stop]):
            failures.append("segment %d: clk_q edges differ" % number)
        if not np.array_equal(window_half, half[half < stop]):
            failures.append("segment %d: clk_h edges differ" % number)
        edges = quarter[result["q_cycle"]]
        keep = edges < stop
        model = np.stack([edges[keep], result["cic_i"][keep], result["cic_q"][keep]], axis=1)
        rtl = cic[(cic[:, 0] >= release) & (cic[:, 0] < stop)]
        if model.shape != rtl.shape or not np.array_equal(model, rtl):
            count = min(len(model), len(rtl))
            mismatch = [k for k in range(count) if not np.array_equal(model[k], rtl[k])]
            failures.append("segment %d: %d model outputs, %d RTL outputs, first mismatch %s"
                            % (number, len(model), len(rtl),
                               (model[mismatch[0]].tolist(), rtl[mismatch[0]].tolist()) if mismatch else None))
        # internal registers, where the model defines them
        names = ("nco_i", "nco_q", "mixer_i", "mixer_q", "stage1_i")
        starts = (4, 4, channel_front.FIRST_CLEAN_MIXER_EDGE, channel_front.FIRST_CLEAN_MIXER_EDGE,
                  channel_front.FIRST_CLEAN_MIXER_EDGE + 10)
        for column, (signal, offset) in enumerate(zip(names, starts)):
            bad = 0
            for relative in range(offset, len(result[signal])):
                edge = release + relative
                if edge >= stop:
                    break
                values = log["trace"].get(edge)
                if values is None or values[column] != int(result[signal][relative]):
                    bad += 1
                    if bad == 1:
                        failures.append("segment %d: %s differs first at edge %d (rtl %s, model %d)"
                                        % (number, signal, edge, values and values[column],
                                           int(result[signal][relative])))
        print("  %s segment %d: release edge %d, %d CIC outputs compared"
              % (name, number, release, len(model)))
        if "centre_until" in case and len(model):
            before = result["q_cycle"][keep] < case["centre_until"]
            if np.any(before):
                magnitude = np.hypot(model[before, 1], model[before, 2]) / 2.0 ** 19
                print("  %s: centre tone magnitude %.5f of full scale (%d outputs)"
                      % (name, magnitude.mean(), int(before.sum())))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default="icarus", choices=("icarus", "verilator"))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    command = compile_simulator(arguments.simulator)
    failed = 0
    for name in arguments.cases:
        case = CASES[name]()
        words, expected = build(case)
        stimulus = os.path.join(BUILD, "%s.hex" % name)
        output = os.path.join(BUILD, "%s.%s.log" % (name, arguments.simulator))
        with open(stimulus, "w") as handle:
            handle.write("// generated by tests/unit/front/run_front.py\n")
            for word in words:
                handle.write("%016x\n" % (int(word) & 0xFFFFFFFFFFFFFFFF))
        run = subprocess.run(command + ["+stimulus=%s" % stimulus, "+output=%s" % output,
                                        "+edges=%d" % case["total"]], capture_output=True, text=True)
        failures = check(name, case, expected, parse(output), arguments.simulator)
        messages = [line for line in (run.stdout + run.stderr).splitlines()
                    if "ERROR" in line or "Error" in line or "ssertion" in line]
        if run.returncode != 0 or messages:
            failures.append("simulator reported: %s" % (messages[:3] or run.returncode))
        for failure in failures:
            print("  %s: %s" % (name, failure))
        print("%s %s %s" % ("PASS" if not failures else "FAIL", name, arguments.simulator))
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
