#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py
# Hand-off views of a change against the release's
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def lef_body(path):
    lines = []
    with open(path) as lef:
        for line in lef:
            text = line.split("#", 1)[0].rstrip()
            if text:
                lines.append(text)
    return lines


def lef_pins(lines):
    pins = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = []
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name:
            pins[name].append(" ".join(words))
    return pins

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

def liberty_pins(path):
    pins = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                name = match.group(2)
                pins[name] = {}
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if name and match:
                pins[name]["direction"] = match.group(1)
            match = re.match(r"\s*capacitance\s*:\s*([-0-9.eE]+)", line)
            if name and match:
                pins[name]["capacitance"] = float(match.group(1))
    return pins


def liberty_tables(path):
    largest = {}
    pin = None
    related = ""
    kind = ""
    table = ""
    inside = False
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                related = kind = ""
            match = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)", line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*\"?([^\";]+)", line)
            if match:
                kind = match.group(1)
            match = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
            if match:
                table = match.group(1)
            if pin and re.match(r"\s*values\s*\(", line):
                inside = True
            if inside:
                key = f"{pin} from {related or '-'} ({kind or 'combinational'}, {table})"
                for number in re.findall(r"-?\d+\.\d*(?:[eE][-+]?\d+)?", line.split("values", 1)[-1]):
                    largest[key] = max(largest.get(key, float("-inf")), float(number))
                if ");" in line:
                    inside = False
    return largest


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="views folder of the release")
    parser.add_argument("--after", required=True, help="views folder of the change")
    parser.add_argument("--design", default="waveney_pcs")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    arguments = parser.parse_args()

    failed = False
    before_lef = lef_body(f"{arguments.before}/{arguments.design}.lef")
    after_lef = lef_body(f"{arguments.after}/{arguments.design}.lef")
    before_pins = lef_pins(before_lef)
    after_pins = lef_pins(after_lef)
    if not before_pins:
        print(f"FAIL abstract: no pins read from {arguments.before}/{arguments.design}.lef")
        failed = True
    if before_lef == after_lef:
        print(f"PASS abstract: identical, {len(after_pins)} pins")
    else:
        changed = sorted(name for name in set(before_pins) | set(after_pins)
                         if before_pins.get(name) != after_pins.get(name))
        print(f"FAIL abstract: {len(changed)} pins differ ({' '.join(changed[:8])}), "
              f"{sum(1 for a, b in zip(before_lef, after_lef) if a != b)} lines differ")
        failed = True

    for corner in arguments.corners:
        before_path = f"{arguments.before}/{arguments.design}_{corner}.lib"
        after_path = f"{arguments.after}/{arguments.design}_{corner}.lib"
        before = liberty_pins(before_path)
        after = liberty_pins(after_path)
        directions = {name: pin.get("direction") for name, pin in before.items()}
        if not before:
            print(f"FAIL model {corner}: no pins read from {before_path}")
            failed = True
            continue
        if directions != {name: pin.get("direction") for name, pin in after.items()}:
            print(f"FAIL model {corner}: pin names or directions differ")
            failed = True
        else:
            print(f"PASS model {corner}: {len(after)} pins and directions unchanged")
        capacitance = max((abs(after[name].get("capacitance", 0.0) - pin.get("capacitance", 0.0))
                           for name, pin in before.items() if name in after), default=0.0)
        before_tables = liberty_tables(before_path)
        after_tables = liberty_tables(after_path)
        changes = sorted(((after_tables[name] - value, name) for name, value in before_tables.items()
                          if name in after_tables), key=lambda item: abs(item[0]), reverse=True)
        largest = f"{changes[0][0]:+.4g} at {changes[0][1]}" if changes else "none"
        print(f"     model {corner}: largest pin capacitance change {capacitance:.4g}, "
              f"largest change of a pin's largest table value {largest}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
