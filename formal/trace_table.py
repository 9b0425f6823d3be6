#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_table.py
# Cycle table of chosen signals from a solver trace
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def read_vcd(path):
    codes = {}
    scope = []
    steps = []
    current = {}
    stamp = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                codes.setdefault(words[3], []).append((name, int(words[2])))
            elif words[0].startswith("#"):
                # Each solver step is written at a multiple of 10, with the
                # falling clock edge between
                if stamp is not None and stamp % 10 == 0:
                    steps.append(dict(current))
                stamp = int(words[0][1:])
            elif words[0][0] == "b":
                for name, _ in codes.get(words[1], []):
                    current[name] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1:
                for name, _ in codes.get(words[0][1:], []):
                    current[name] = words[0][0]
    if stamp is not None and stamp % 10 == 0:
        steps.append(current)
    widths = {name: width for entries in codes.values() for name, width in entries}
    return steps, widths


def field(bits, width, low, size):
    bits = bits.rjust(width, "0")
    high_index = width - low
    return bits[high_index - size:high_index]


def main():
    parser = argparse.ArgumentParser(description="Print signals of a trace cycle by cycle")
    parser.add_argument("vcd")
    parser.add_argument("signals", nargs="+",
                        help="name, or name[low+:size] for a field, as a regular expression tail")
    arguments = parser.parse_args()

    steps, widths = read_vcd(arguments.vcd)
    columns = []
    for request in arguments.signals:
        match = re.fullmatch(r"(.+?)(?:\[(\d+)\+:(\d+)\])?", request)
        pattern, low, size = match.group(1), match.group(2), match.group(3)
        found = [name for name in widths if name == pattern or name.endswith("." + pattern)]
        if not found:
            sys.exit(f"trace_table: no signal {pattern}")
        name = min(found, key=len)
        width = widths[name]
        columns.append((request, name, width, int(low or 0), int(size or width)))

    header = ["step"] + [column[0] for column in columns]
    rows = []
    for index, values in enumerate(steps):
        row = [str(index)]
        for _, name, width, low, size in columns:
            row.append(field(values.get(name, "x"), width, low, size))
        rows.append(row)
    sizes = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.rjust(size) for value, size in zip(row, sizes)))


if __name__ == "__main__":
    main()
