#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placed_picture.py
# Picture of the placed block by unit, macros and pins
# ----------------------------------------------------------------------------

import argparse
import re
import os
import subprocess
import sys
import tempfile

import numpy

# ----------------------------------------------------------------------------
# Units and their colours
# ----------------------------------------------------------------------------

# The first pattern that matches a cell's name gives its unit
UNITS = [
    ("Lane band: input registers, crossbar",      r"^u_lane_xbar\.|^lane_",          (255, 150,  30)),
    ("Slot field: demultiplexers",                r"\.g_demux\[",                  (235, 100,  80)),
    ("Slot field: lock engines",                  r"\.g_engine\[",                 (150, 100, 210)),
    ("Macro rows: slot writers",                  r"\.writers\[",                  (100, 200, 230)),
    ("Macro rows: deskew bank logic",             r"\.g_bank\[",                   ( 50, 110, 210)),
    ("Read side: reorder",                        r"\.u_reorder\.",                ( 40, 170, 100)),
    ("Read side: monitors, descramblers",         r"\.u_monitor\.|\.u_descrambler\.", (170, 210,  60)),
    ("Read side: rate match",                     r"\.u_rate_match\.",             (240, 210,  40)),
    ("Output band: output stages",                r"\.u_out\.",                    (230,  80, 170)),
    ("Registers and ring node",                   r"^u_reg_file\.|^u_ring_node\.", (110, 110, 110)),
]
OTHER_COLOUR = (190, 190, 190)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")

# ----------------------------------------------------------------------------
# LEF sizes and DEF contents
# ----------------------------------------------------------------------------

def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file):
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[i]) / units for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components.append((words[1].replace("\\", ""), words[2],
                                       float(match.group(2)) / units, float(match.group(3)) / units,
                                       match.group(4)))
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
            elif section == "PINS" and pin and re.search(r"\+ (PLACED|FIXED) \(", line):
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                pins.append((pin, float(match.group(1)) / units, float(match.group(2)) / units))
                pin = None
    return die, components, pins

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components, pins = read_def(arguments.def_file)
    if die is None or not components:
        sys.exit(f"placed_picture: no die area or components in {arguments.def_file}")

    scale = arguments.scale
    margin = 40
    legend_width = 330
    width = int((die[2] - die[0]) * scale) + 2 * margin
    height = int((die[3] - die[1]) * scale) + 2 * margin
    image = numpy.full((height, width + legend_width, 3), 255, dtype=numpy.uint8)

    def pixel_box(x, y, w, h):
        left = margin + int((x - die[0]) * scale)
        right = margin + int((x + w - die[0]) * scale)
        top = margin + int((die[3] - y - h) * scale)
        bottom = margin + int((die[3] - y) * scale)
        return left, top, max(right, left + 1), max(bottom, top + 1)

    # Core outline shaded
    left, top, right, bottom = pixel_box(die[0], die[1], die[2] - die[0], die[3] - die[1])
    image[top:bottom, left:right] = (245, 245, 245)

    patterns = [(label, re.compile(pattern), colour) for label, pattern, colour in UNITS]
    counts = {label: 0 for label, _, _ in UNITS}
    macros = []
    missing = set()
    for name, master, x, y, orient in components:
        if master == arguments.macro:
            width_um, height_um = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width_um, height_um = height_um, width_um
            macros.append((name, x, y, width_um, height_um))
            continue
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        colour = OTHER_COLOUR
        for label, pattern, unit_colour in patterns:
            if pattern.search(name):
                colour = unit_colour
                counts[label] += 1
                break
        left, top, right, bottom = pixel_box(x, y, *sizes[master])
        image[top:bottom, left:right] = colour
    if missing:
        sys.exit(f"placed_picture: no LEF size for {sorted(missing)[:5]}")

    # Raw picture, overlays drawn by ImageMagick
    handle, raw = tempfile.mkstemp(suffix=".ppm")
    with os.fdopen(handle, "wb") as ppm:
        ppm.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        ppm.write(image.tobytes())

    draw = ["-font", "DejaVu-Sans", "-stroke", "black", "-strokewidth", "3", "-fill", "none"]
    for name, x, y, w, h in macros:
        left, top, right, bottom = pixel_box(x, y, w, h)
        draw += ["-draw", f"rectangle {left},{top} {right},{bottom}"]
    left, top, right, bottom = pixel_box(die[0], die[1], die[2] - die[0], die[3] - die[1])
    draw += ["-strokewidth", "1", "-draw", f"rectangle {left},{top} {right},{bottom}"]

    # Pins as ticks outside the die edge, coloured by interface
    pin_colours = {"lane": "darkorange", "blk0": "magenta", "blk1": "purple"}
    for name, x, y in pins:
        colour = "black"
        for prefix, value in pin_colours.items():
            if name.startswith(prefix):
                colour = value
        px = margin + int((x - die[0]) * scale)
        py = margin + int((die[3] - y) * scale)
        if x <= die[0] + 0.5:
            segment = f"line {px - 14},{py} {px - 2},{py}"
        elif x >= die[2] - 0.5:
            segment = f"line {px + 2},{py} {px + 14},{py}"
        elif y >= die[3] - 0.5:
            segment = f"line {px},{py - 14} {px},{py - 2}"
        else:
            segment = f"line {px},{py + 2} {px},{py + 14}"
        draw += ["-stroke", colour, "-draw", segment]

    # Legend
    x0 = width + 10
    row = 60
    draw += ["-stroke", "none", "-fill", "black", "-pointsize", "18"]
    if arguments.title:
        draw += ["-annotate", f"+{x0}+{row - 25}", arguments.title]
    draw += ["-pointsize", "14"]
    for label, _, colour in UNITS:
        red, green, blue = colour
        draw += ["-fill", f"rgb({red},{green},{blue})", "-draw", f"rectangle {x0},{row - 12} {x0 + 16},{row + 2}",
                 "-fill", "black", "-annotate", f"+{x0 + 24}+{row}", label]
        row += 24
    row += 12
    draw += ["-fill", "none", "-stroke", "black", "-strokewidth", "3",
             "-draw", f"rectangle {x0},{row - 12} {x0 + 16},{row + 2}", "-stroke", "none", "-fill", "black",
             "-annotate", f"+{x0 + 24}+{row}", f"Deskew macros ({len(macros)})"]
    row += 36
    for text, colour in (("West: lane pins", "darkorange"), ("East: blk0 pins (north half)", "magenta"),
                         ("East: blk1 pins (south half)", "purple"),
                         ("North: ring, clocks, resets, scan", "black")):
        draw += ["-stroke", colour, "-strokewidth", "3", "-draw", f"line {x0},{row - 5} {x0 + 16},{row - 5}",
                 "-stroke", "none", "-fill", "black", "-annotate", f"+{x0 + 24}+{row}", text]
        row += 24
    row += 12
    draw += ["-annotate", f"+{x0}+{row}", f"Die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"]

    subprocess.run(["convert", raw] + draw + ["-resize", "1000x", "-colors", "64", "PNG8:" + arguments.out],
                   check=True)
    os.remove(raw)
    print(f"placed_picture: {len(components)} components, {len(macros)} macros, {len(pins)} pins -> {arguments.out}")
    for label, count in counts.items():
        print(f"placed_picture: {count:7d} {label}")


if __name__ == "__main__":
    main()
