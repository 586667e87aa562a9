#!/usr/bin/env python3
"""Summarize the worst paths of a sign-off timing report for a run record.

Reads a path report that scripts/timing_paths.tcl wrote from a sign-off run's database and extracted
parasitics (OpenSTA's full format with input pins, fanout, capacitance and slew), and prints one reStructuredText
list-table row a path: start and end point, path group, slack, logic depth, cell and wire delay of
the data path, and whether an SRAM arc or an SRAM timing check is on the path.

Cell delay is the sum of the delays on output pins of the data path (the launch register's clock to
output included), wire delay the sum on input pins. Logic depth counts the cells of the data path
after the launch register. Times are in ps, the unit of the constraints, in the report and here.

With --signoff SIGNOFF_REPORT (the sign-off run's own OUT/timing/MODE/CORNER/setup.rpt or hold.rpt)
a last column gives the sign-off run's slack for the same start and end point, or "not listed" where
its report does not list that path. The slack of this session read up to 0.9 ps above the sign-off
run's on input-port paths. Loading one corner alone, as the sign-off timing does, did not close the
gap (+15.6 ps against +14.4 ps on the worst func path at SS of the c6f347f run), so its cause is open.

Usage: python3 scripts/timing_paths.py [--group NAME] [--count N] [--signoff SIGNOFF_REPORT] REPORT
Exits with status 1, naming the reason, when a report holds no path or a path cannot be read.
"""

import re
import sys

SRAM_CELLS = ("fakeram7_128x64", "fakeregfile_64x64")
LINE = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>[-0-9.]+)\s+)?(?P<slew>[-0-9.]+)\s+(?P<delay>[-0-9.]+)\s+"
    r"(?P<time>[-0-9.]+)\s+[\^v]\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$"
)


def fail(message):
    print(f"timing_paths: FAIL: {message}")
    sys.exit(1)


def parse(text):
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group_match = re.search(r"^Path Group: (.+)$", block, re.M)
        slack_match = re.search(r"^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end_match and group_match and slack_match):
            fail(f"path from {start} has no endpoint, group or slack line")
        end = end_match.group(1)
        arrival = block.split("data arrival time")[0]
        lines = [LINE.match(line) for line in arrival.splitlines()]
        lines = [line for line in lines if line]
        # The data path starts at the launch register's clock pin or at the input port.
        first = None
        for index, line in enumerate(lines):
            pin = line.group("pin")
            if pin.rsplit("/", 1)[0] == start or (pin == start and line.group("cell") == "in"):
                first = index
                break
        if first is None:
            fail(f"path from {start} to {end}: the start point is not among its pins")
        data = lines[first:]
        cell_delay = sum(float(line.group("delay")) for line in data[1:] if line.group("fanout"))
        wire_delay = sum(float(line.group("delay")) for line in data[1:] if not line.group("fanout"))
        outputs = [line for line in data[1:] if line.group("fanout")]
        depth = max(0, len(outputs) - (0 if data[0].group("cell") == "in" else 1))
        sram_arc = any(line.group("cell") in SRAM_CELLS and line.group("fanout") for line in data)
        sram_check = data[-1].group("cell") in SRAM_CELLS
        paths.append({
            "start": start, "end": end, "group": group_match.group(1).strip(),
            "slack": float(slack_match.group(1)), "depth": depth,
            "cell": cell_delay, "wire": wire_delay,
            "sram": "arc" if sram_arc else ("check" if sram_check else "no"),
        })
    return paths


def main(argv):
    group = None
    count = 5
    signoff = None
    args = list(argv)
    while args and args[0].startswith("--"):
        option = args.pop(0)
        if option == "--group" and args:
            group = args.pop(0)
        elif option == "--count" and args:
            count = int(args.pop(0))
        elif option == "--signoff" and args:
            signoff = args.pop(0)
        else:
            fail(f"unknown option {option}")
    if len(args) != 1:
        fail("give one report")
    try:
        text = open(args[0]).read()
    except OSError as error:
        fail(f"cannot read {args[0]}: {error}")
    paths = parse(text)
    if group is not None:
        paths = [path for path in paths if path["group"] == group]
    if not paths:
        fail(f"{args[0]} holds no path" + (f" in group {group}" if group else ""))
    listed = None
    if signoff is not None:
        try:
            signoff_text = open(signoff).read()
        except OSError as error:
            fail(f"cannot read {signoff}: {error}")
        listed = {}
        for block in re.split(r"(?m)^(?=Startpoint: )", signoff_text):
            start = re.search(r"^Startpoint: (\S+)", block, re.M)
            end = re.search(r"^Endpoint: (\S+)", block, re.M)
            slack = re.search(r"^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
            if start and end and slack:
                listed[(start.group(1), end.group(1))] = 1000 * float(slack.group(1))
        if not listed:
            fail(f"{signoff} holds no path")
    paths.sort(key=lambda path: path["slack"])
    for path in paths[:count]:
        row = (f"   * - ``{path['start']}``\n     - ``{path['end']}``\n     - {path['group']}\n"
               f"     - {path['slack']:+.1f}\n     - {path['depth']}\n     - {path['cell']:.1f}\n"
               f"     - {path['wire']:.1f}\n     - {path['sram']}")
        if listed is not None:
            key = (path["start"], path["end"])
            row += f"\n     - {listed[key]:+.1f}" if key in listed else "\n     - not listed"
        print(row)


if __name__ == "__main__":
    main(sys.argv[1:])
