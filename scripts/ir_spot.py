#!/usr/bin/env python3
"""Static IR drop at one spot, from a sign-off IR run's node voltages.

    scripts/ir_spot.py VOLTAGE_CSV NET X Y [RADIUS_UM]

VOLTAGE_CSV is the sign-off's ir/NET.voltage.csv (Instance, Terminal, Layer,
X location, Y location, Voltage). The nominal supply is 0.7 V for VDD and
0 V for VSS. The script prints the worst and mean drop of the terminals
within RADIUS_UM (default 5 um) of (X, Y), the same for the whole net, and
the worst terminal's place. A missing file, a header that is not the one
above, an unparsed line or no terminal in the window stops it with exit 1.
"""

import csv
import math
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NOMINAL = {"VDD": 0.7, "VSS": 0.0}


def fail(message):
    print(f"ir_spot: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) not in (5, 6):
        fail("usage: ir_spot.py VOLTAGE_CSV NET X Y [RADIUS_UM]")
    path, net = argv[1], argv[2]
    if net not in NOMINAL:
        fail(f"unknown net {net}")
    try:
        x0, y0 = float(argv[3]), float(argv[4])
        radius = float(argv[5]) if len(argv) == 6 else 5.0
    except ValueError:
        fail("X, Y and RADIUS_UM must be numbers")
    nominal = NOMINAL[net]
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        total = []
        spot = []
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
            drop = abs(nominal - volts)
            entry = (drop, row[0], row[2], x, y)
            total.append(entry)
            if math.hypot(x - x0, y - y0) <= radius:
                spot.append(entry)
    if not total:
        fail(f"{path}: no terminal")
    if not spot:
        fail(f"{path}: no terminal within {radius} um of ({x0}, {y0})")
    for name, entries in (("spot", spot), ("net", total)):
        worst = max(entries)
        mean = sum(e[0] for e in entries) / len(entries)
        print(f"{name:5s} {net}: {len(entries)} terminals, worst drop {worst[0] * 1000:.3f} mV "
              f"({worst[0] / 0.7 * 100:.3f}% of 0.7 V) at {worst[1]} {worst[2]} ({worst[3]:.3f}, {worst[4]:.3f}), "
              f"mean {mean * 1000:.3f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
