#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fourstate.py  Four-state check of control outputs after reset
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, 'tests', 'unit', 'top'))

TIME_LIMIT_S = 3600
DESIGNS = {'dfe_channel': 'designs/dfe_channel.json', 'alabaster_dfe': 'design.json'}

# Top runs of the block's four-state unit bench: traffic, a channel reset in
# mid-burst, and rst_n again in mid-burst with a sync against running dividers.
TOP_RUNS = ['traffic', 'channel_reset', 'block_reset_31']


def fail(message):
    print('FAIL  four-state: %s' % message)
    sys.exit(1)


def rtl_files(level):
    with open(os.path.join(ROOT, DESIGNS[level])) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design['files']]
    includes = ['-I' + os.path.join(ROOT, name) for name in design['inc']]
    return files + [os.path.join(ROOT, 'tests', 'unit', 'tb_models', 'icg_asap7.v')], includes


def ram_models(folder):
    import run_unit
    return [run_unit.context_ram_model(folder), os.path.join(ROOT, 'tb', 'models', 'fakeram7_64x256.v')]


def bench_file(level):
    return os.path.join(ROOT, 'scripts', 'fourstate_%s_tb.v' % ('channel' if level == 'dfe_channel' else 'top'))


# ----------------------------------------------------------------------------
# Ports of the netlist against the bench
# ----------------------------------------------------------------------------

def netlist_inputs(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r'(?:^|\n)module\s+%s\s*\((.*?)\);(.*?)\nendmodule' % re.escape(module), text, re.S)
    if not match:
        fail('module %s not found in %s' % (module, netlist))
    names = []
    for declaration in re.findall(r'^\s*input\s*(?:\[\d+:\d+\])?\s*([^;]+);', match.group(2), re.M):
        names += [name.strip() for name in declaration.split(',')]
    return names


def bench_connections(level):
    with open(bench_file(level)) as handle:
        text = handle.read()
    instance = re.search(r'\n\s*%s\s+dut\s*\((.*?)\);' % level, text, re.S)
    return set(re.findall(r'\.(\w+)\s*\(', instance.group(1)))


# Every input of the netlist, scan ports included, must be one that the bench
# drives: an input left open is unknown from time 0 and would be blamed on the
# reset. The benches hold scan_en at 0 and scan_in at 0, the functional mode.
def check_ports(level, netlist):
    open_inputs = [name for name in netlist_inputs(netlist, level) if name not in bench_connections(level)]
    if open_inputs:
        fail('%s: inputs %s of %s are not driven by the bench' % (level, ', '.join(open_inputs), netlist))


def compile_bench(level, sources, includes, folder):
    bench = bench_file(level)
    top = 'fourstate_channel_tb' if level == 'dfe_channel' else 'fourstate_top_tb'
    binary = os.path.join(folder, 'fourstate.vvp')
    command = ['iverilog', '-g2012', '-o', binary, '-s', top] + includes + [bench] + sources
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, 'compile.log'), 'w') as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        fail('iverilog stopped, see %s' % os.path.join(folder, 'compile.log'))
    return binary


def run(binary, folder, arguments):
    try:
        result = subprocess.run(['vvp', '-n', binary] + arguments, cwd=folder, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return False, ['ran past %d s' % TIME_LIMIT_S]
    with open(os.path.join(folder, 'fourstate.log'), 'w') as handle:
        handle.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and 'FOURSTATE PASS' in lines and 'FOURSTATE FAIL' not in lines
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=sorted(DESIGNS), required=True)
    parser.add_argument('--netlist', action='append', default=[], help='netlists in place of the RTL')
    parser.add_argument('--models', help='cell models, with --netlist')
    parser.add_argument('--extra', action='append', default=[], help='memory models, with --netlist')
    parser.add_argument('--run', action='append', default=[], help='top run in place of the default list')
    parser.add_argument('--rtl', action='append', default=[], help='RTL folder in place of rtl/')
    parser.add_argument('--jobs', type=int, default=1, help='top runs at a time')
    parser.add_argument('--build', required=True)
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.build)
    os.makedirs(folder, exist_ok=True)
    if arguments.netlist:
        for path in arguments.netlist + [arguments.models or ''] + arguments.extra:
            if not os.path.exists(path):
                fail('missing %s' % (path or 'cell models'))
        check_ports(arguments.level, arguments.netlist[-1])
        sources, includes = [arguments.models] + arguments.netlist, []
        source = 'netlist'
    else:
        sources, includes = rtl_files(arguments.level)
        source = 'RTL'
        if arguments.rtl:
            # a copy of rtl/ (a bad-input demonstration) replaces the RTL files
            copy = os.path.abspath(arguments.rtl[0])
            sources = [path.replace(os.path.join(ROOT, 'rtl'), copy) for path in sources]
            includes = [path.replace(os.path.join(ROOT, 'rtl'), copy) for path in includes]
    if arguments.level == 'alabaster_dfe':
        sources += [os.path.abspath(path) for path in arguments.extra] or ram_models(folder)
    binary = compile_bench(arguments.level, sources, includes, folder)

    failures = 0
    left_out = []
    if arguments.level == 'dfe_channel':
        started = time.time()
        passed, lines = run(binary, folder, [])
        failures += not passed
        print('%s  four-state dfe_channel %s (%.0f s): %s' % (
            'PASS' if passed else 'FAIL', source, time.time() - started,
            '; '.join(line for line in lines if not line.startswith(('VCD', 'FOURSTATE', '/')))))
    else:
        import run_fourstate
        names = arguments.run or TOP_RUNS
        for name in names:
            if name not in run_fourstate.RUNS:
                fail('no run %s' % name)
        left_out = [name for name in TOP_RUNS if name not in names]

        def timed(name):
            started = time.time()
            passed, lines = run_fourstate.simulate(run_fourstate.RUNS[name](), binary, folder, TIME_LIMIT_S)
            return passed, lines, time.time() - started

        with concurrent.futures.ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
            results = list(pool.map(timed, names))
        for name, (passed, lines, seconds) in zip(names, results):
            failures += not passed
            print('%s  four-state alabaster_dfe %s %s (%.0f s): %s' % (
                'PASS' if passed else 'FAIL', source, name, seconds,
                '; '.join(line for line in lines if not line.startswith(('VCD', 'FOURSTATE', 'WARNING', '/')))))
    if failures:
        fail('%s %s: %d run(s) with an unknown control output or no release' % (arguments.level, source, failures))
    if arguments.level == 'dfe_channel':
        print('PASS  four-state dfe_channel %s' % source)
    else:
        print('PASS  four-state alabaster_dfe %s: %s%s' % (
            source, ', '.join(names), '; left out: %s' % ', '.join(left_out) if left_out else ''))


if __name__ == '__main__':
    main()
