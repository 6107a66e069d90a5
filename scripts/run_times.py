#!/usr/bin/env python3
"""Time per stage and level of a full run, as an RST table.

    run_times.py --build BUILD --log MAKE_LOG [--log MAKE_LOG ...]
                 [--resumed 2026-12-23T05:25:53Z ...] > table.rst

A stage starts when the Makefile writes its .inputs stamp (just ahead of the
stage's commands) and ends at the last write of its outputs, both read from
the files' modification times in BUILD/LEVEL. The sign-off of each level, the
project checks and the hand-off views start and end at the lines that the
Makefile prints for them (``signoff LEVEL: start ...``), read from the make
logs. A stage or line that is missing is printed as "not found", never as a
zero, and makes the exit status 1.

A run that was stopped and resumed in the same folder (--resumed, the time
the make was started again) keeps the stamp of the stage it was stopped in,
since the stamp's content did not change: such a stage, begun before a resume
and ended after it, is timed from the resume, and its start is marked "(r)".
"""

import argparse
import datetime
import os
import re
import sys

LEVELS = ("dfe_channel", "alabaster_dfe")

# stage name, its stamp, its outputs (the last written ends the stage)
STAGES = (
    ("synthesis", "synth.inputs", ("synth.v",)),
    ("link", "link.inputs", ("synth.odb",)),
    ("floorplan", "floorplan.inputs", ("floorplan.odb",)),
    ("power grid", "pdn.inputs", ("pdn.odb",)),
    ("placement and scan stitching", "place.inputs", ("place.odb",)),
    ("clock tree and repair", "cts.inputs", ("cts.odb", "repair_shift.log")),
    ("global route and its repair", "route.inputs", ("route.odb",)),
    ("hold and clock-pin slew on the global route", "hold.inputs", ("hold.odb",)),
    ("detailed route", "detail.inputs", ("detail.odb",)),
    ("routed ECO", "eco.inputs", ("eco.odb",)),
    ("grid vias at the last route's markers", "markers.inputs", ("markers.odb",)),
    ("final netlist, DEF, SPEF and reports", "final.inputs", ("final.odb", "final.def", "final.v", "final.spef")),
    ("GDS", "final.def", ("final.gds",)),
    ("views (LEF, Liberty at SS, TT and FF)", "abstract.inputs",
     ("dfe_channel.lef", "dfe_channel_SS.lib", "dfe_channel_TT.lib", "dfe_channel_FF.lib")),
)

LINE = re.compile(r"^(signoff (?:dfe_channel|alabaster_dfe)|project checks|hand-off views): (start|end) (\S+)$")


def mtime(path):
    try:
        return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    except OSError:
        return None


def length(start, end):
    if start is None or end is None or end < start:
        return "not found"
    seconds = int((end - start).total_seconds())
    return "%d:%02d:%02d" % (seconds // 3600, seconds // 60 % 60, seconds % 60)


def clock(moment):
    return moment.strftime("%H:%M:%S") if moment else "not found"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--log", action="append", default=[])
    parser.add_argument("--resumed", action="append", default=[],
                        help="time the make was started again, as 2026-12-23T05:25:53Z")
    args = parser.parse_args()
    resumes = sorted(datetime.datetime.strptime(text, "%Y-%m-%dT%H:%M:%SZ").replace(tzinfo=datetime.timezone.utc)
                     for text in args.resumed)
    missing = 0

    rows = []
    for name, stamp, outputs in STAGES:
        row = [name]
        for level in LEVELS:
            folder = os.path.join(args.build, level)
            if name.startswith("views") and level != "dfe_channel":
                row += ["", ""]
                continue
            # Only the top has the markers stage (FINISH_FROM in the Makefile)
            if name.startswith("grid vias") and level != "alabaster_dfe":
                row += ["none", "none"]
                continue
            start = mtime(os.path.join(folder, stamp))
            ends = [mtime(os.path.join(folder, output)) for output in outputs]
            end = None if None in ends else max(ends)
            if start is None or end is None:
                missing += 1
            mark = ""
            for resume in resumes:
                if start is not None and end is not None and start < resume < end:
                    start, mark = resume, " (r)"
            row += [clock(start) + mark, length(start, end)]
        rows.append(row)

    marks = {}
    for log in args.log:
        with open(log, errors="replace") as handle:
            for text in handle:
                match = LINE.match(text.strip())
                if match:
                    moment = datetime.datetime.strptime(match.group(3), "%Y-%m-%dT%H:%M:%SZ")
                    marks[(match.group(1), match.group(2))] = moment.replace(tzinfo=datetime.timezone.utc)
    for name, label in (("signoff dfe_channel", "sign-off"), ("signoff alabaster_dfe", "sign-off"),
                        ("project checks", "project checks"), ("hand-off views", "hand-off views")):
        start = marks.get((name, "start"))
        end = marks.get((name, "end"))
        if name == "project checks" and end is None:
            # a log without the checks' end line: they end where the hand-off views start
            end = marks.get(("hand-off views", "start"))
        if start is None or end is None:
            missing += 1
        cells = [clock(start), length(start, end)]
        # The partition's sign-off runs beside the top's flow; the checks
        # and the hand-off views come after both levels, in the top's columns.
        rows.append([label] + (cells + ["", ""] if name == "signoff dfe_channel" else ["", ""] + cells))

    header = ["Stage", "Partition start", "Partition length", "Top start", "Top length"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(".. Generated by scripts/run_times.py from the run's build folder and make logs.")
    print()
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(5)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(5)).rstrip())
    print(rule)
    if missing:
        print("run_times: %d stage or line times not found" % missing, file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
