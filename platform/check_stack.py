#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_stack.py
# Layer stack check of the generated technology LEF
# ----------------------------------------------------------------------------
#
# Passes only on exactly M1..M7 routing and V0..V6 cut layers, with every via
# and via rule on those. Run on the kit's own LEF it fails, as it should:
#
#   python3 platform/check_stack.py $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
#   check_stack: routing layers M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad, expected M1 M2 M3 M4 M5 M6 M7
#   (exit 1)

import re
import sys

ROUTING = [f"M{level}" for level in range(1, 8)]
CUTS    = [f"V{level}" for level in range(0, 7)]     # V0 is the contact below M1

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$")
LAYER_TYPE  = re.compile(r"^\s*TYPE\s+(\S+)\s*;")
LAYER_USE   = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_stack.py TECH.lef")
    with open(sys.argv[1], encoding="utf-8") as handle:
        lines = [line.split("#")[0] for line in handle]

    routing, cuts, problems = [], [], []
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match:
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\b")
        body = []
        index += 1
        while index < len(lines) and not end.match(lines[index]):
            body.append(lines[index])
            index += 1
        if index == len(lines):
            problems.append(f"{kind} {name} has no END")

        if kind == "LAYER":
            types = [m.group(1) for m in map(LAYER_TYPE.match, body) if m]
            if "ROUTING" in types:
                routing.append(name)
            elif "CUT" in types:
                cuts.append(name)
        else:
            for used in (m.group(1) for m in map(LAYER_USE.match, body) if m):
                if used not in ROUTING + CUTS:
                    problems.append(f"{kind} {name} uses {used}")
        index += 1

    if routing != ROUTING:
        problems.append(f"routing layers {' '.join(routing)}, expected {' '.join(ROUTING)}")
    if cuts != CUTS:
        problems.append(f"cut layers {' '.join(cuts)}, expected {' '.join(CUTS)}")

    for problem in problems:
        print(f"check_stack: {problem}")
    if problems:
        sys.exit(1)
    print(f"check_stack: {len(routing)} routing and {len(cuts)} cut layers, as expected")


if __name__ == "__main__":
    main()
