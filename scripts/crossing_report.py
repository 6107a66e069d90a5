#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_report.py  Crossing report and partition pin agreement
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ['SS', 'FF']
CHANNELS = range(8)
SDC_FILES = ['constraints/alabaster_dfe.func.sdc', 'constraints/dfe_channel.func.sdc']

# The partition's view gives each input check as a table against the slew at
# the pin, measured with the 5% derates and with the capturing clock's own
# uncertainty, and the top derates the view's output arcs as flat timing
# derates the paths inside. The two figures can still differ by the view's
# interpolation between slews, by the clk_f pin's slew, which the view takes
# as ideal, and by its output arcs, which carry the late delay into hold
# checks too (up to 18 ps at SS). Larger differences mean the view no longer
# describes the partition.
TOLERANCE_PS = 20.0


def fail(message):
    print('FAIL  crossing report: %s' % message)
    sys.exit(1)


def read_table(path):
    if not os.path.exists(path):
        fail('missing %s' % path)
    rows = []
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle if not line.startswith('#')]
    header = lines[0].split('\t')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(header):
            fail('%s line %d not read: %r' % (path, number, line))
        rows.append(dict(zip(header, fields)))
    return rows


def read_signoff(path):
    """Slack rows of a sign-off timing run: side, role, port, slack (ns), pin, startpoint."""
    if not os.path.exists(path):
        fail('missing the top\'s sign-off timing %s' % path)
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7:
                fail('%s: slack row not read: %r' % (path, line))
            rows.append({'side': fields[1], 'slack_ps': 1000.0 * float(fields[4]), 'pin': fields[5],
                         'startpoint': fields[6]})
    if not rows:
        fail('%s holds no slack row' % path)
    return rows


def multicycles():
    """Each multicycle of the constraints with the comment lines above it."""
    found = []
    for path in SDC_FILES:
        if not os.path.exists(path):
            fail('missing %s' % path)
        comment = []
        for line in open(path):
            text = line.strip()
            if text.startswith('#') and not text.startswith('# ---'):
                comment.append(text.lstrip('# '))
            elif text.startswith('set_multicycle_path'):
                found.append((path, text, ' '.join(comment)))
                comment = []
            else:
                comment = []
    return found


def label(clock):
    match = re.match(r'^(clk_[hq])_ch(\d)$', clock)
    if match:
        return 'channel %s %s' % (match.group(2), match.group(1))
    return {'clk_f': 'clk_f', 'clk_q': 'top clk_q'}.get(clock, clock)


def order(clock):
    match = re.match(r'^clk_([hq])_ch(\d)$', clock)
    if match:
        return (2, int(match.group(2)), match.group(1))
    return (0 if clock == 'clk_f' else 1, 0, '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flat', required=True, help='folder with the flat runs, one subfolder a corner')
    parser.add_argument('--signoff', required=True, help='the top\'s sign-off output folder')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    # ------------------------------------------------------------------------
    # Clock pairs
    # ------------------------------------------------------------------------
    pairs = {}
    for corner in CORNERS:
        for row in read_table(os.path.join(arguments.flat, corner, 'pairs.tsv')):
            key = (row['launch'], row['capture'])
            slack = float(row['slack_ps'])
            entry = pairs.setdefault(key, {})
            side = 'setup' if row['side'] == 'max' else 'hold'
            previous = entry.get((corner, side))
            if previous is None or slack < previous[0]:
                entry[(corner, side)] = (slack, row['endpoint'])

    missing = []
    for k in CHANNELS:
        for key in (('clk_q', 'clk_q_ch%d' % k), ('clk_q_ch%d' % k, 'clk_q'),
                    ('clk_f', 'clk_h_ch%d' % k), ('clk_f', 'clk_q_ch%d' % k), ('clk_h_ch%d' % k, 'clk_q_ch%d' % k)):
            if any((corner, side) not in pairs.get(key, {}) for corner in CORNERS for side in ('setup', 'hold')):
                missing.append('%s -> %s' % (label(key[0]), label(key[1])))

    worst = {}
    for key, entry in pairs.items():
        for (corner, side), (slack, endpoint) in entry.items():
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, key, corner, endpoint)

    # ------------------------------------------------------------------------
    # Partition pins against the top's sign-off
    # ------------------------------------------------------------------------
    comparisons = []
    listed = {}
    untimed = set()
    for corner in CORNERS:
        signoff = read_signoff(os.path.join(arguments.signoff, 'timing', 'func', corner, 'sta.tsv'))
        by_pin = {(row['side'], row['pin']): row for row in signoff}
        for row in read_table(os.path.join(arguments.flat, corner, 'pins.tsv')):
            pin = row['pin']
            side = row['side']
            listed.setdefault((corner, side), set()).add(pin)
            if row['slack_ps'] == '':
                untimed.add(pin)
                continue
            flat = float(row['slack_ps'])
            inbound = re.match(r'^u_channel_\d/(ctl_|tc_)', pin) is not None
            # Captured inside the partition: the top checks the pin itself.
            # Launched inside it: the top checks the register that captures it.
            key = (side, pin) if inbound else (side, row['endpoint'])
            if key not in by_pin:
                fail('%s %s: no sign-off slack for %s' % (corner, side, key[1]))
            top = by_pin[key]['slack_ps']
            comparisons.append((abs(top - flat), corner, 'setup' if side == 'max' else 'hold', pin, top, flat))
    if not comparisons:
        fail('no partition pin found in the flat runs')
    expected_pins = 8 * (6 + 32 + 1 + 1 + 16 + 1 + 64 + 1 + 1)
    short = ['%s %s %d' % (corner, side, len(pins)) for (corner, side), pins in sorted(listed.items())
             if len(pins) != expected_pins]
    comparisons.sort(reverse=True)
    disagree = [entry for entry in comparisons if entry[0] > TOLERANCE_PS]

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    lines = ['.. Generated by scripts/crossing_report.py from the flat timing runs and the top\'s sign-off timing',
             '',
             'Crossing report',
             '===============',
             '',
             'Flat timing of both levels linked together, with each level\'s final netlist and extracted',
             'parasitics (the partition\'s read for each of its eight instances). Every partition\'s clk_h and',
             'clk_q are defined on its own divider gates, and the top\'s multicycles on the partition pins are',
             'left out, so the paths between the top\'s clk_q and a partition\'s clk_q are timed in one clk_q',
             'period between the true clocks. Slack is in ps, with the worst endpoint of each pair.',
             '',
             '1. Clock pairs',
             '--------------',
             '',
             'The following table lists every pair of clocks with a timed path, launching clock first.',
             '',
             '=========================  =========================  ========  ========  ========  ========',
             'launch                     capture                    setup SS  hold SS   setup FF  hold FF',
             '=========================  =========================  ========  ========  ========  ========']
    for key in sorted(pairs, key=lambda item: (order(item[0]), order(item[1]))):
        entry = pairs[key]
        cells = []
        for corner in CORNERS:
            for side in ('setup', 'hold'):
                value = entry.get((corner, side))
                cells.append('%8.1f' % value[0] if value else '       -')
        lines.append('%-25s  %-25s  %s' % (label(key[0]), label(key[1]), '  '.join(cells)))
    lines.append('=========================  =========================  ========  ========  ========  ========')
    lines.append('')
    for side in ('setup', 'hold'):
        slack, key, corner, endpoint = worst[side]
        lines.append('Worst %s: %.1f ps at %s, %s to %s, ending at %s.' % (side, slack, corner, label(key[0]),
                                                                        label(key[1]), endpoint))
    lines += ['',
              '2. Multicycles',
              '--------------',
              '',
              'Each multicycle of the functional constraints is listed with the reason written above it.',
              '']
    for path, command, reason in multicycles():
        lines.append('- ``%s`` (%s): %s' % (command, path, reason or 'NO REASON WRITTEN'))
    lines += ['',
              'Flat timing times the paths through the partition pins without their multicycles, between',
              'the true clocks, and the divider-phase assertion of the testbench checks after every sync that',
              'the dividers they rest on are in phase. The scan_in ports keep their functional multicycle',
              'in flat timing, as in the top\'s sign-off.',
              '',
              '3. Top sign-off against flat timing on partition pins',
              '-----------------------------------------------------',
              '',
              'The top\'s sign-off slack on each ``ctl_``, ``tc_`` and ``out_`` pin of each partition is',
              'compared with the flat slack through that pin, and no difference may exceed %.0f ps. The' % TOLERANCE_PS,
              'following table gives the differences (top less flat) by pin group.',
              '',
              '======  =====  =========  ====  ========  ========  ====',
              'corner  check  group      pins  least     most      over',
              '======  =====  =========  ====  ========  ========  ====']
    groups = {}
    for distance, corner, side, pin, top, flat in comparisons:
        group = re.match(r'^u_channel_\d/([a-z]+_)', pin).group(1)
        groups.setdefault((CORNERS.index(corner), side, group), []).append((top - flat, distance))
    for (corner, side, group), entries in sorted(groups.items()):
        differences = [difference for difference, _ in entries]
        lines.append('%-6s  %-5s  %-9s  %4d  %8.1f  %8.1f  %4d' % (
            CORNERS[corner], side, '``%s``' % group, len(entries), min(differences), max(differences),
            sum(1 for _, distance in entries if distance > TOLERANCE_PS)))
    lines += ['======  =====  =========  ====  ========  ========  ====',
              '',
              'The following table lists the largest differences.',
              '',
              '======  =====  ============================  ========  ========  ==========',
              'corner  check  pin                           top       flat      difference',
              '======  =====  ============================  ========  ========  ==========']
    for distance, corner, side, pin, top, flat in comparisons[:12]:
        lines.append('%-6s  %-5s  %-28s  %8.1f  %8.1f  %10.1f' % (corner, side, pin, top, flat, top - flat))
    lines.append('======  =====  ============================  ========  ========  ==========')
    lines.append('')
    if disagree:
        lines.append('The following pins differ by more than the tolerance.')
        lines.append('')
        for distance, corner, side, pin, top, flat in disagree:
            lines.append('- %s %s %s: top %.1f, flat %.1f, difference %+.1f' % (corner, side, pin, top, flat, top - flat))
        lines.append('')
    if untimed:
        lines.append('Pins without a timed path (constant or unread): %s.' % ', '.join(sorted(untimed)))
        lines.append('')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # ------------------------------------------------------------------------
    # Verdicts
    # ------------------------------------------------------------------------
    failures = 0
    reasons_missing = [command for _, command, reason in multicycles() if not reason]
    setup = worst['setup']
    hold = worst['hold']
    detail = 'setup %+.1f ps (%s, %s -> %s), hold %+.1f ps (%s, %s -> %s)' % (
        setup[0], setup[2], label(setup[1][0]), label(setup[1][1]),
        hold[0], hold[2], label(hold[1][0]), label(hold[1][1]))
    if setup[0] < 0 or hold[0] < 0 or missing or reasons_missing:
        failures += 1
        print('FAIL  crossing report  %d pairs, %s%s%s' % (
            len(pairs), detail, '; no path for %s' % ', '.join(missing[:4]) if missing else '',
            '; multicycle without a reason: %s' % reasons_missing if reasons_missing else ''))
    else:
        print('PASS  crossing report  %d pairs, %s' % (len(pairs), detail))

    largest = comparisons[0]
    figure = '%d pin checks (%d pins without a timed path), largest difference %.1f ps (%s %s %s: top %.1f, flat %.1f), tolerance %.0f ps' % (
        len(comparisons), len(untimed), largest[0], largest[1], largest[2], largest[3], largest[4], largest[5], TOLERANCE_PS)
    if disagree or short:
        failures += 1
        print('FAIL  partition pins  %s, %d over%s' % (figure, len(disagree),
                                                       '; pins found: %s' % ', '.join(short) if short else ''))
    else:
        print('PASS  partition pins  %s' % figure)
    print('crossing report written to %s' % arguments.report)
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
