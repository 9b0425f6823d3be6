#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds_layers.py
# No shape above M7 in the streamed GDS
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# Layers the reduced stack drops, by the kit's names. The kit's layer map gives
# the pad no number of its own: V9, the cut under it, is refused, and so is any
# layer that neither the kit's map nor the stream's own tech names.
DROPPED = ["V7", "M8", "V8", "M9", "V9"]

# Cell outlines, from the stream's tech
STREAM_EXTRA = {235}


def kit_layers(path):
    names = {}
    with open(path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            if not (fields[2].isdigit() and fields[3].isdigit()):
                continue
            names.setdefault(fields[0], set()).add(int(fields[2]))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    args = parser.parse_args()

    names = kit_layers(args.layer_map)
    missing = [name for name in DROPPED if name not in names]
    if missing:
        print(f"FAIL: the layer map names no {', '.join(missing)}")
        return 1
    dropped = {number: name for name in DROPPED for number in names[name]}
    known = set().union(*names.values()) | STREAM_EXTRA

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    failures = 0
    checked = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes == 0:
            continue
        checked += 1
        if info.layer in dropped:
            print(f"FAIL: {shapes} shapes on {dropped[info.layer]} ({info.layer}/{info.datatype})")
            failures += 1
        elif info.layer not in known:
            print(f"FAIL: {shapes} shapes on {info.layer}/{info.datatype}, a layer the kit does not name")
            failures += 1

    if checked == 0:
        print(f"FAIL: {args.gds} holds no shapes")
        return 1
    if failures:
        return 1
    print(f"PASS: {checked} layers with shapes, none of {', '.join(DROPPED)} or unnamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
