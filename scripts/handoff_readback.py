#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_readback.py  Timing model wrapper and hand-off agreement
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

CORNERS = ['SS', 'TT', 'FF']

# The model is timed without derates, since write_timing_model leaves them
# out of its arcs: its outputs are compared with the flat netlist's slack
# without derates. Its input checks carry the SDC's derates inside
# (flow/lib/input_checks.tcl), since a level's derates do not reach a model's
# checks: its inputs are compared with the flat slack with derates, each
# port delay moved by the reference register's arrival with derates. Its
# outputs have a late model and an early twin (flow/lib/handoff_model.tcl),
# read with -max and -min.
#
# A port budget counts from a reference register inside the level, whose
# clock path shares the trunk with the port's own register. The flat run
# takes back the pessimism of that shared trunk (clock reconvergence
# pessimism removal); the model hides both registers, so a level above
# cannot. On the block's routed build of 2026-12-21 that credit was 31.1 ps
# at SS on every port with a reference register (the derates on the clk_f
# trunk up to the clk_q gate), and it set the model up to 40.4 ps apart
# from the flat run. The model is therefore compared with the flat slack
# without that credit, and the credit is reported beside, per corner.
#
# What still sets the two apart is the clk_f driver, which the flat run has
# and the model does not (the reference arrivals are taken without it as
# well), and the slews that the model's tables interpolate. Against the
# flat run without the credit, the block's SS model with its early twin was
# within 20.2 ps on that build. 25 ps covers it at every corner. A view
# written from another layout, corner or constraint set lands far outside
# it, as a fast view written beside the slow corner does with its slow
# clock-to-output arcs.
TOLERANCE_PS = 25.0


def fail(message):
    print('FAIL  hand-off read-back: %s' % message)
    sys.exit(1)


def read_text(path):
    if not os.path.exists(path):
        fail('missing %s' % path)
    with open(path) as handle:
        return handle.read()


def read_table(path):
    rows = []
    lines = [line.rstrip('\n') for line in read_text(path).splitlines() if not line.startswith('#')]
    if not lines:
        fail('%s is empty' % path)
    header = lines[0].split('\t')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(header):
            fail('%s line %d not read: %r' % (path, number, line))
        rows.append(dict(zip(header, fields)))
    return rows


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def netlist_ports(path, module):
    """Ports of a module in a netlist: name (bits expanded) to direction."""
    text = read_text(path)
    start = re.search(r'^module %s\b' % re.escape(module), text, re.M)
    if not start:
        fail('%s has no module %s' % (path, module))
    end = text.find('endmodule', start.end())
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;', text[start.end():end], re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports['%s[%d]' % (name, bit)] = direction
    if not ports:
        fail('%s: no ports read for %s' % (path, module))
    return ports


def liberty_ports(path, cell):
    text = read_text(path)
    if not re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text):
        fail('%s has no cell %s' % (path, cell))
    ports = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        ports[match.group(1)] = match.group(2)
    return ports


def lef_pins(path, macro):
    """Pins of a LEF macro: name to (direction, use, {layer: [rects]}), the size and obstructions."""
    text = read_text(path)
    block = re.search(r'^MACRO %s\s*$(.*?)^END %s\s*$' % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not block:
        fail('%s has no macro %s' % (path, macro))
    body = block.group(1)
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body)
    if not size:
        fail('%s: macro %s has no SIZE' % (path, macro))
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\s*$(.*?)^  END \1\s*$', body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r'DIRECTION (\w+)', pin_body)
        use = re.search(r'USE (\w+)', pin_body)
        pins[name] = (direction.group(1) if direction else '', use.group(1) if use else 'SIGNAL',
                      layer_rects(pin_body))
    obstruction = re.search(r'^  OBS\s*$(.*?)^  END\s*$', body, re.M | re.S)
    return pins, (float(size.group(1)), float(size.group(2))), layer_rects(obstruction.group(1)) if obstruction else {}


def layer_rects(text):
    rects = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer = words[1]
            rects.setdefault(layer, [])
        elif words and words[0] == 'RECT':
            rects[layer].append(tuple(float(value) for value in words[1:5]))
    return rects


def interface_ports(path, ports):
    """The interface table whose ports are this level's: base name to (direction, edge, clock, budget)."""
    text = read_text(path)
    bases = {re.sub(r'\[\d+\]$', '', name) for name in ports}
    for table in re.finditer(r'^(=+(?:  +=+)+)\n(.*?)\n\1\n(.*?)\n\1\s*$', text, re.M | re.S):
        rule, header, rows = table.groups()
        columns = [(match.start(), match.end()) for match in re.finditer(r'=+', rule)]

        def cells(line):
            fields = []
            for index, (start, _) in enumerate(columns):
                end = columns[index + 1][0] if index + 1 < len(columns) else len(line)
                fields.append(line[start:end].strip())
            return fields

        names = cells(header)
        if 'Port' not in names or 'Budget (ns)' not in names:
            continue
        found = {}
        for line in rows.splitlines():
            row = dict(zip(names, cells(line)))
            port = row['Port'].strip('`')
            if port:
                found[port] = (row.get('Dir', ''), row.get('Edge', ''), row.get('Clock', ''), row['Budget (ns)'])
        if set(found) == bases:
            return found
    fail('%s has no port table that lists exactly the ports %s' % (path, ' '.join(sorted(bases))))


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
def sdc_commands(path):
    commands = []
    for line in read_text(path).replace('\\\n', ' ').splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            commands.append(line)
    return commands


def query_names(word):
    """The names in one query word such as [get_ports {a b*}]."""
    match = re.match(r'^\[(get_\w+|all_\w+)\s*(.*)\]$', word)
    if not match:
        return None, []
    names = match.group(2).strip()
    if names.startswith('{') and names.endswith('}'):
        names = names[1:-1]
    return match.group(1), names.split()


def delay_lines(path):
    """Port delays of an SDC: (command, clock, reference pin, side, value, port patterns)."""
    found = []
    pattern = re.compile(r'^(set_input_delay|set_output_delay)\s+-clock (\S+)'
                         r'(?: -reference_pin \[get_pins (\{[^}]*\}|[^\s\]]+)\])?'
                         r'\s+-(max|min)\s+(\S+)\s+(\[.*\])$')
    for command in sdc_commands(path):
        if not command.startswith(('set_input_delay', 'set_output_delay')):
            continue
        match = pattern.match(command)
        if not match:
            fail('%s: port delay not read: %s' % (path, command))
        name, clock, reference, side, value, ports = match.groups()
        kind, patterns = query_names(ports)
        if kind != 'get_ports':
            fail('%s: port delay on something other than ports: %s' % (path, command))
        reference_pin = reference.strip('{}') if reference else None
        found.append((name, clock, reference_pin, side, float(value), patterns))
    return found


def false_path_ports(path):
    """Ports that a full false path takes out: set_false_path -from [get_ports ...]."""
    patterns = []
    for command in sdc_commands(path):
        match = re.match(r'^set_false_path -from (\[get_ports [^]]+\])$', command)
        if match:
            patterns += query_names(match.group(1))[1]
    return patterns


def max_delays(path):
    """Bounds from ports: (value, port patterns) of set_max_delay -ignore_clock_latency."""
    found = []
    for command in sdc_commands(path):
        match = re.match(r'^set_max_delay -ignore_clock_latency (\S+) -from (\[get_ports [^]]+\])$', command)
        if match:
            found.append((match.group(1), query_names(match.group(2))[1]))
    return found


def multicycle_ports(path):
    patterns = []
    for command in sdc_commands(path):
        match = re.match(r'^set_multicycle_path .*-(?:from|to) (\[get_ports [^]]+\])$', command)
        if match:
            patterns += query_names(match.group(1))[1]
    return patterns


def compact(names):
    """Bus bits written once per bus, as scan_in[0:35]."""
    buses = {}
    for name in names:
        match = re.match(r'^(.*)\[(\d+)\]$', name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    words = []
    for base, bits in sorted(buses.items()):
        numbered = sorted(bit for bit in bits if bit is not None)
        words.append('%s[%d:%d]' % (base, numbered[0], numbered[-1]) if numbered else base)
    return ' '.join(words)


def latency_free_ports(path):
    return [pattern for _, patterns in max_delays(path) for pattern in patterns]


def ports_of(patterns, ports):
    return sorted(port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns))


def wrapper_constraints(sdc_path, references, ports, out):
    """Constraints that time the model's ports as the hand-off SDC times the
    netlist's: port delays move by the reference register's arrival, and a
    divided clock becomes a virtual clock of its own with a multicycle to clk_f."""
    lines = ['# Generated by scripts/handoff_readback.py from %s for the timing model' % sdc_path]
    clock_ports = set()
    for command in sdc_commands(sdc_path):
        match = re.match(r'^create_clock .*\[get_ports (\S+)\]$', command)
        if match:
            clock_ports.add(match.group(1))
    clocks = {}
    divided = {}
    uncertainty = {}
    for command in sdc_commands(sdc_path):
        word = command.split()[0]
        if word == 'create_clock':
            match = re.match(r'^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$', command)
            if not match:
                fail('%s: clock not read: %s' % (sdc_path, command))
            clocks[match.group(1)] = float(match.group(2))
            lines.append(command)
        elif word == 'create_generated_clock':
            match = re.match(r'^create_generated_clock -name (\S+) -source \[get_ports (\S+)\] -edges \{(\d+) (\d+) (\d+)\} ', command)
            if not match or len(clocks) != 1:
                fail('%s: generated clock not read: %s' % (sdc_path, command))
            name = match.group(1)
            first, fall, next_rise = (int(value) for value in match.group(3, 4, 5))
            master, period = list(clocks.items())[0]
            ratio = (next_rise - first) // 2
            divided[name] = (master, ratio)
            lines.append('create_clock -name %s -period %.4f -waveform {0 %.4f}'
                         % (name, period * ratio, period * (fall - first) / 2))
        elif word == 'set_clock_uncertainty':
            match = re.match(r'^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\S+)\]$', command)
            if not match:
                fail('%s: uncertainty not read: %s' % (sdc_path, command))
            uncertainty[(match.group(3), match.group(1))] = match.group(2)
            lines.append(command)
        elif word in ('set_case_analysis', 'set_load'):
            lines.append(command)
        elif word == 'set_driving_cell':
            # The clock port keeps no driver: the model's arcs count from its
            # clk_f pin with none.
            inputs = sorted(port for port, direction in ports.items() if direction == 'input' and port not in clock_ports)
            lines.append(re.sub(r'\[all_inputs\]$', '[get_ports {%s}]' % ' '.join(inputs), command))
        elif word in ('set_timing_derate', 'set_propagated_clock'):
            # write_timing_model leaves the derates out of the arcs, so the
            # model is timed without them, and the clock latency is inside it.
            continue
        elif word in ('set_input_delay', 'set_output_delay'):
            continue
        elif word in ('set_false_path', 'set_multicycle_path', 'set_max_delay', 'set_min_delay'):
            queries = re.findall(r'\[(get_\w+)', command)
            if all(query in ('get_ports', 'get_clocks') for query in queries):
                lines.append(command)
        else:
            fail('%s: no rule for the model: %s' % (sdc_path, command))

    # Port delays counted from the model's clk_f pin
    for name, clock, reference, side, value, patterns in delay_lines(sdc_path):
        if reference is not None:
            if reference not in references:
                fail('no arrival for the reference register %s' % reference)
            if name == 'set_input_delay':
                early, late = references[reference]['derated']
                value += late if side == 'max' else early
            else:
                early, late = references[reference]['nominal']
                value -= early if side == 'max' else late
        lines.append('%s -clock %s -%s %.2f [get_ports {%s}]' % (name, clock, side, value, ' '.join(patterns)))

    # clk_f is propagated, which leaves it without latency at the model's pin.
    # An ideal clock would have OpenSTA take the model's clock tree out of
    # every check ("macro clock tree delay").
    lines.append('set_propagated_clock [get_clocks {%s}]' % ' '.join(sorted(clocks)))

    # A divided clock's ports are timed one divided period apart, as the
    # in-phase dividers make them. An input captured inside by a divided
    # clock keeps clk_f's uncertainty at the model's pin: its check carries
    # the rest of the capturing clock's (flow/lib/input_checks.tcl).
    for name, (master, ratio) in divided.items():
        lines.append('set_multicycle_path -setup -end %d -from [get_clocks %s] -to [get_clocks %s]' % (ratio, name, master))
        lines.append('set_multicycle_path -hold -end %d -from [get_clocks %s] -to [get_clocks %s]' % (ratio - 1, name, master))
        lines.append('set_multicycle_path -setup -start %d -from [get_clocks %s] -to [get_clocks %s]' % (ratio, master, name))
        lines.append('set_multicycle_path -hold -start %d -from [get_clocks %s] -to [get_clocks %s]' % (ratio - 1, master, name))
        for side in ('setup', 'hold'):
            if (master, side) in uncertainty:
                lines.append('set_clock_uncertainty -from [get_clocks %s] -to [get_clocks %s] -%s %s'
                             % (name, master, side, uncertainty[(master, side)]))
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def wrapper_netlist(netlist, level, out):
    text = read_text(netlist)
    start = re.search(r'^module %s\b' % re.escape(level), text, re.M)
    if not start:
        fail('%s has no module %s' % (netlist, level))
    end = text.find('endmodule', start.end())
    declarations = re.findall(r'^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;)', text[start.end():end], re.M)
    names = [name for _, name in declarations]
    lines = ['// Generated by scripts/handoff_readback.py from %s' % netlist,
             'module %s_wrapper (%s);' % (level, ', '.join(names))]
    lines += ['  %s' % declaration for declaration, _ in declarations]
    lines.append('  %s u_block (%s);' % (level, ', '.join('.%s(%s)' % (name, name) for name in names)))
    lines.append('endmodule')
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def command_wrapper(args):
    references = {}
    for row in read_table(args.references):
        references[row['reference_pin']] = {
            'derated': (float(row['early_ps']), float(row['late_ps'])),
            'nominal': (float(row['nominal_early_ps']), float(row['nominal_late_ps']))}
    os.makedirs(os.path.dirname(args.sdc_out), exist_ok=True)
    wrapper_constraints(args.sdc, references, netlist_ports(args.netlist, args.level), args.sdc_out)
    wrapper_netlist(args.netlist, args.level, args.netlist_out)


# ----------------------------------------------------------------------------
# Agreement
# ----------------------------------------------------------------------------
class Verdict:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def item(self, passed, name, detail):
        print('%s  hand-off %s %-22s %s' % ('PASS' if passed else 'FAIL', self.level, name, detail))
        if not passed:
            self.failures += 1


def port_directions(path):
    return {row['port']: row['direction'] for row in read_table(path)}


def port_slacks(path):
    slacks = {}
    for row in read_table(path):
        slacks[(row['port'], row['side'])] = float(row['slack_ps']) if row['slack_ps'] else None
    return slacks


def signal_top_layer(setup):
    match = re.search(r'^set signal_layers\s+\{\S+ (M\d)\}', read_text(setup), re.M)
    if not match:
        fail('%s gives no signal_layers' % setup)
    return match.group(1)


def keepout_box(setup, width, height):
    match = re.search(r'^set keepout_size\s+\{([\d.]+) ([\d.]+)\}', read_text(setup), re.M)
    if not match:
        return None
    depth, span = float(match.group(1)), float(match.group(2))
    return (0.0, height / 2 - span / 2, depth, height / 2 + span / 2)


def overlaps(rect, box, margin=0.0005):
    """Whether two rectangles share area, beyond a margin below the 1 nm grid."""
    return (rect[0] < box[2] - margin and box[0] < rect[2] - margin
            and rect[1] < box[3] - margin and box[1] < rect[3] - margin)


def command_compare(args):
    level = args.level
    verdict = Verdict(level)
    handoff = args.handoff

    # Ports of the netlist, the LEF and each Liberty model
    ports = netlist_ports(os.path.join(handoff, 'netlist', level + '.v'), level)
    pins, (width, height), obstructions = lef_pins(os.path.join(handoff, 'lef', level + '.lef'), level)
    signal = {name: pin for name, pin in pins.items() if pin[1] == 'SIGNAL'}
    supplies = sorted(name for name, pin in pins.items() if pin[1] in ('POWER', 'GROUND'))
    lef_direction = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout'}
    mismatched = sorted(set(ports) ^ set(signal))
    mismatched += sorted(name for name in set(ports) & set(signal) if lef_direction.get(signal[name][0]) != ports[name])
    verdict.item(not mismatched and len(supplies) == 2, 'LEF pins',
                 '%d signal pins as in the netlist, supplies %s%s'
                 % (len(signal), ' '.join(supplies), '; differ: ' + ' '.join(mismatched[:8]) if mismatched else ''))
    # write_timing_model gives the supplies as plain input pins without arcs.
    # Each corner has the model and its early twin.
    for corner, twin in [(corner, twin) for corner in CORNERS for twin in ('', '_early')]:
        liberty = liberty_ports(os.path.join(handoff, 'lib', '%s_%s%s.lib' % (level, corner, twin)), level)
        signal_pins = {name: direction for name, direction in liberty.items() if name not in supplies}
        differ = sorted(set(ports) ^ set(signal_pins))
        differ += sorted(name for name in set(ports) & set(signal_pins) if signal_pins[name] != ports[name])
        verdict.item(not differ, 'Liberty pins %s%s' % (corner, twin.replace('_', ' ')),
                     '%d signal pins as in the netlist, supplies %s%s'
                     % (len(signal_pins), ' '.join(sorted(set(liberty) - set(signal_pins))),
                        '; differ: ' + ' '.join(differ[:8]) if differ else ''))

    # Pin sides and layers, the interface's edges, the obstructions
    table = interface_ports(args.interface, ports)
    sides = {}
    wrong = []
    for name, (_, _, shapes) in sorted(signal.items()):
        touched = set()
        for layer, rects in shapes.items():
            for x0, y0, x1, y1 in rects:
                if x0 <= 0.0:
                    touched.add('west')
                if x1 >= width:
                    touched.add('east')
                if y0 <= 0.0:
                    touched.add('south')
                if y1 >= height:
                    touched.add('north')
        side = touched.pop() if len(touched) == 1 else None
        edge = table[re.sub(r'\[\d+\]$', '', name)][1]
        if side is None or (edge and edge != side):
            wrong.append('%s on %s%s' % (name, ' and '.join(sorted(touched)) or 'no edge', ', not ' + edge if edge else ''))
        sides.setdefault(side, []).append(name)
    top_layer = signal_top_layer(args.setup)
    layers = sorted({layer for _, _, shapes in signal.values() for layer in shapes})
    routing = ['M%d' % number for number in range(1, int(top_layer[1:]) + 1)]
    wrong += ['pins on %s, above %s' % (layer, top_layer) for layer in layers if layer not in routing]
    verdict.item(not wrong, 'pin sides',
                 ', '.join('%s %d' % (side, len(names)) for side, names in sorted(sides.items(), key=str))
                 + ' on %s%s' % (' '.join(layers), '; ' + '; '.join(wrong[:6]) if wrong else ''))

    # Every signal layer is covered whole, but for the keep-out on M1 to M5.
    box = keepout_box(args.setup, width, height)
    open_layers = ('M1', 'M2', 'M3', 'M4', 'M5') if box else ()
    keepout_area = (box[2] - box[0]) * (box[3] - box[1]) if box else 0.0
    short = []
    intruding = []
    for layer in routing:
        rects = obstructions.get(layer, [])
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        if area < width * height - (keepout_area if layer in open_layers else 0.0) - 0.01:
            short.append('%s %.0f um2' % (layer, area))
        if layer in open_layers and any(overlaps(rect, box) for rect in rects):
            intruding.append(layer)
    keepout = ', keep-out %.1f x %.1f um open on M1 to M5' % (box[2] - box[0], box[3] - box[1]) if box else ''
    verdict.item(not short and not intruding, 'obstructions',
                 'M1 to %s over the %.3f x %.3f um outline%s%s%s'
                 % (top_layer, width, height, keepout, '; short: ' + ', '.join(short) if short else '',
                    '; keep-out covered on ' + ' '.join(intruding) if intruding else ''))

    # Budgets of the interface against the hand-off SDC
    budget_errors = []
    checked = 0
    for mode in ('func', 'shift'):
        sdc = os.path.join(handoff, 'sdc', '%s.%s.sdc' % (level, mode))
        delays = delay_lines(sdc)
        for base, (_, _, clock, budget) in table.items():
            bound = re.match(r'^([\d.]+) maximum delay$', budget)
            if bound and mode == 'func':
                values = [float(value) for value, patterns in max_delays(sdc) if ports_of(patterns, [base])]
                checked += 1
                if len(values) != 1 or abs(values[0] - 1000 * float(bound.group(1))) > 0.5:
                    budget_errors.append('%s %s maximum delay %s' % (mode, base, values or 'none'))
                continue
            match = re.match(r'^(input|output) ([\d.]+)$', budget)
            if not match or (clock == 'scan_clk') != (mode == 'shift'):
                continue
            command = 'set_input_delay' if match.group(1) == 'input' else 'set_output_delay'
            for port in sorted(name for name in ports if re.sub(r'\[\d+\]$', '', name) == base):
                values = [value for name, sdc_clock, _, side, value, patterns in delays
                          if name == command and side == 'max' and ports_of(patterns, [port])]
                checked += 1
                if len(values) != 1 or abs(values[0] - 1000 * float(match.group(2))) > 0.05:
                    budget_errors.append('%s %s %s' % (mode, port, values or 'none'))
    verdict.item(not budget_errors and checked > 0, 'budgets',
                 '%d port budgets as in the interface%s'
                 % (checked, '; differ: ' + ', '.join(budget_errors[:6]) if budget_errors else ''))

    # Port slack of the flat netlist against the budgets, in both modes. A
    # port with a budget must be timed, unless a false path takes it out.
    func_sdc = os.path.join(handoff, 'sdc', '%s.func.sdc' % level)
    budgeted = {mode: ports_of([pattern for delay in delay_lines(os.path.join(handoff, 'sdc', '%s.%s.sdc' % (level, mode)))
                                for pattern in delay[5]], ports) for mode in ('func', 'shift')}
    false_from = {mode: ports_of(false_path_ports(os.path.join(handoff, 'sdc', '%s.%s.sdc' % (level, mode))), ports)
                  for mode in ('func', 'shift')}
    for mode, corners in (('func', CORNERS), ('shift', args.shift_corners)):
        for corner in corners:
            flat = port_slacks(os.path.join(args.readback, 'flat', level, mode, corner, 'ports.tsv'))
            expected = [port for port in budgeted[mode] if port not in false_from[mode]]
            untimed = [port for port in expected if flat.get((port, 'max')) is None or flat.get((port, 'min')) is None]
            for side, check in (('max', 'setup'), ('min', 'hold')):
                keys = [key for key in flat if key[1] == side and flat[key] is not None]
                misses = sorted((flat[key], key[0]) for key in keys if flat[key] < 0)
                worst = min(keys, key=lambda key: flat[key], default=None)
                detail = '%d ports, worst %+.1f ps on %s' % (len(keys), flat[worst], worst[0]) if worst else 'no port timed'
                if misses:
                    detail += '; %d below 0: %s' % (len(misses), ', '.join('%s %+.1f' % (port, slack)
                                                                           for slack, port in misses[:4]))
                if untimed:
                    detail += '; untimed: %s' % ' '.join(untimed[:6])
                verdict.item(worst is not None and not misses and not untimed, 'budgets %s %s %s' % (mode, check, corner),
                             detail)

    # The model against the flat netlist: inputs with derates, outputs
    # without (see the head of this file). Two kinds of
    # port are left out. A bound that ignores clock latency cannot be applied
    # to a model arc, which holds the latency. A multicycle from a port counts
    # periods of the capturing clock, which is clk_f for every model arc but
    # may be a divided clock in the netlist.
    tolerance = args.tolerance
    unlatched = ports_of(latency_free_ports(func_sdc), ports)
    multicycled = ports_of(multicycle_ports(func_sdc), ports)
    if unlatched:
        print('note  hand-off %s %-22s not compared: %s, bounded by set_max_delay -ignore_clock_latency, '
              'which a model arc cannot express' % (level, 'model vs flat', ' '.join(unlatched)))
    if multicycled:
        print('note  hand-off %s %-22s not compared: %s, under a multicycle from the port, which the model counts '
              'in clk_f periods' % (level, 'model vs flat', compact(multicycled)))
    unlatched += multicycled
    for corner in CORNERS:
        model = port_slacks(os.path.join(args.readback, 'model', level, corner, 'ports.tsv'))
        folder = os.path.join(args.readback, 'flat', level, 'func', corner)
        flat_derated = port_slacks(os.path.join(folder, 'ports_nocrpr.tsv'))
        flat_nominal = port_slacks(os.path.join(folder, 'ports_nominal_nocrpr.tsv'))
        credited = {'input': port_slacks(os.path.join(folder, 'ports.tsv')),
                    'output': port_slacks(os.path.join(folder, 'ports_nominal.tsv'))}
        directions = port_directions(os.path.join(folder, 'ports.tsv'))
        if (set(flat_nominal) != set(flat_derated) or set(directions) != {port for port, _ in flat_derated}
                or any(set(table) != set(flat_derated) for table in credited.values())):
            verdict.item(False, 'model vs flat %s' % corner, 'the flat runs with and without derates or credit '
                         'list different ports')
            continue
        flat = {key: (flat_derated if directions[key[0]] == 'input' else flat_nominal)[key] for key in flat_derated}
        # The credit: the flat slack with the reconvergence pessimism taken
        # back, less the slack without it
        credit = sorted(((credited[directions[key[0]]][key] - flat[key], key) for key in flat
                         if flat[key] is not None and credited[directions[key[0]]][key] is not None
                         and key[0] not in unlatched), reverse=True)
        if not credit or credit[-1][0] < -0.05:
            verdict.item(False, 'model vs flat %s' % corner, 'the credit is missing or below 0 (%s)'
                         % ('%.2f ps on %s %s' % (credit[-1][0], *credit[-1][1]) if credit else 'no port'))
            continue
        print('note  hand-off %s %-22s %s: up to %.1f ps on %s %s, which the model cannot take back'
              % (level, 'reconvergence credit', corner, credit[0][0], credit[0][1][0], credit[0][1][1]))
        if set(model) != set(flat):
            verdict.item(False, 'model vs flat %s' % corner, 'the model and flat runs list different ports')
            continue
        timed = [key for key in sorted(model) if (model[key] is not None or flat[key] is not None)
                 and key[0] not in unlatched]
        unpaired = [key for key in timed if model[key] is None or flat[key] is None]
        apart = sorted(((abs(model[key] - flat[key]), key) for key in timed if key not in unpaired), reverse=True)
        over = [(difference, key) for difference, key in apart if difference > tolerance]
        detail = '%d checks, largest difference %.1f ps on %s %s' % (len(apart), apart[0][0], apart[0][1][0],
                                                                   apart[0][1][1]) if apart else 'no port timed'
        if unpaired:
            detail += '; timed in one run only: %s' % ' '.join('%s %s' % key for key in unpaired[:6])
        if over:
            detail += '; %d over %.0f ps' % (len(over), tolerance)
        verdict.item(bool(apart) and not over and not unpaired, 'model vs flat %s' % corner, detail)
        # Against the flat run with the credit, the model should read less
        # slack, not more: the most by which it reads more, for the record.
        above = sorted(((model[key] - credited[directions[key[0]]][key], key) for key in timed
                        if key not in unpaired and credited[directions[key[0]]][key] is not None), reverse=True)
        if above:
            print('note  hand-off %s %-22s %s: the model reads at most %+.1f ps of slack more than the flat run '
                  'with the credit (%s %s)' % (level, 'model above flat', corner, above[0][0], *above[0][1]))
        with open(os.path.join(args.readback, 'model', level, corner, 'agreement.tsv'), 'w') as handle:
            handle.write('# Generated by scripts/handoff_readback.py, %s %s, inputs with derates and outputs without, '
                         'flat without the reconvergence credit, tolerance %.0f ps\n'
                         % (level, corner, tolerance))
            handle.write('port\tside\tmodel_ps\tflat_ps\tdifference_ps\n')
            for key in timed:
                difference = '' if key in unpaired else '%.2f' % (model[key] - flat[key])
                handle.write('%s\t%s\t%s\t%s\t%s\n' % (key[0], key[1], model[key], flat[key], difference))

    if verdict.failures:
        print('FAIL  hand-off %s read-back: %d items failed' % (level, verdict.failures))
        sys.exit(1)
    print('PASS  hand-off %s read-back' % level)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    wrapper = commands.add_parser('wrapper')
    wrapper.add_argument('--level', required=True)
    wrapper.add_argument('--sdc', required=True)
    wrapper.add_argument('--references', required=True)
    wrapper.add_argument('--netlist', required=True)
    wrapper.add_argument('--sdc-out', required=True)
    wrapper.add_argument('--netlist-out', required=True)
    compare = commands.add_parser('compare')
    compare.add_argument('--level', required=True)
    compare.add_argument('--handoff', required=True)
    compare.add_argument('--readback', required=True)
    compare.add_argument('--interface', required=True)
    compare.add_argument('--setup', required=True)
    compare.add_argument('--shift-corners', nargs='*', default=['SS', 'FF'])
    compare.add_argument('--tolerance', type=float, default=TOLERANCE_PS)
    args = parser.parse_args()
    if args.command == 'wrapper':
        command_wrapper(args)
    else:
        command_compare(args)


if __name__ == '__main__':
    main()
