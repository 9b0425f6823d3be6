#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds_view.py
# GDS view against the LEF abstract
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def label_layers(path):
    layers = {}
    with open(path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) >= 4 and fields[1] == "label" and fields[2].isdigit() and fields[3].isdigit():
                layers[(int(fields[2]), int(fields[3]))] = fields[0]
    return layers


def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {top} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise ValueError(f"{path}: pin {pin.group(1)} has a shape not understood: {line.strip()}")
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = shapes
    if not pins:
        raise ValueError(f"{path}: macro {top} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    args = parser.parse_args()

    size, pins = read_lef(args.lef, args.top)
    layers = label_layers(args.layer_map)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    failures = 0

    # Cell and outline
    if tops != [args.top]:
        print(f"FAIL gds view: top cells {', '.join(tops) or 'none'}, {args.top} expected")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    if any(abs(found - wanted) > 1e-3 for found, wanted in zip(outline, (0.0, 0.0, *size))):
        print(f"FAIL gds view: outline {box}, the abstract's is 0 0 {size[0]} {size[1]}")
        failures += 1
    else:
        print(f"PASS gds view: top cell {args.top}, outline {size[0]} by {size[1]} um as in the abstract")

    # Pin labels, each on its pin's layer and inside one of its shapes
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((layer, text.x * layout.dbu, text.y * layout.dbu))

    problems = []
    for name, shapes in sorted(pins.items()):
        found = labels.get(name, [])
        if not found:
            problems.append(f"no label {name}")
            continue
        inside = any(
            layer == shape[0] and shape[1] - 1e-3 <= x <= shape[3] + 1e-3 and shape[2] - 1e-3 <= y <= shape[4] + 1e-3
            for layer, x, y in found
            for shape in shapes
        )
        if not inside:
            layer, x, y = found[0]
            problems.append(f"label {name} on {layer} at ({x:.3f}, {y:.3f}) lies on no shape of its pin")
    extra = sorted(set(labels) - set(pins))
    problems += [f"label {name} is no pin of the abstract" for name in extra]

    if problems:
        print(f"FAIL gds view: pin labels, {len(problems)} problem(s)")
        for problem in problems[:20]:
            print(f"     {problem}")
        failures += 1
    else:
        print(f"PASS gds view: {len(pins)} pin labels, each on a shape of its pin in the abstract")

    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, RuntimeError) as error:
        print(f"FAIL gds view: {error}")
        sys.exit(1)
