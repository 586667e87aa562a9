"""Instance change of an ECO netlist against its start netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|endmodule)\b")
UNCOUNTED = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def fail(message):
    print(f"check_rewired: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    print(f"check_rewired: reading {path}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if body.strip() and not pins:
            fail(f"{path}: unparsed connections of {name}")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    arguments = parser.parse_args()

    start = read_netlist(arguments.start)
    final = read_netlist(arguments.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    counted = sum(1 for cell, _ in final.values() if not UNCOUNTED.match(cell))
    total = len(added) + len(removed) + len(changed)
    share = 100.0 * total / counted
    for name in changed:
        print(f"check_rewired: changed {name} {final[name][0]}")
    for name in added:
        print(f"check_rewired: added {name} {final[name][0]}")
    for name in removed:
        print(f"check_rewired: removed {name} {start[name][0]}")
    print(f"check_rewired: {len(changed)} changed, {len(added)} added, {len(removed)} removed of {counted} cells "
          f"without fill, taps and decaps: {share:.3f}% (limit {arguments.limit_pct}%)")
    if share >= arguments.limit_pct:
        fail(f"{share:.3f}% of the cells changed, {arguments.limit_pct}% allowed")
    print("check_rewired: PASS")


if __name__ == "__main__":
    main()
