#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reduce_stack.py
# Seven-layer ASAP7 set-up generated from the installed kit
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import sys

# V9 joins M9 to the pad layer only, so it goes with them
REMOVED_LAYERS = ("M8", "V7", "M9", "V8", "V9", "Pad")
TOP_LEVEL      = 7

TECH_LEF   = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS  = ("lef/asap7sc7p5t_28_L_1x_220121a.lef",
              "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
              "lef/fakeregfile_128x64.lef")
SET_RC     = "setRC.tcl"
TRACKS     = "openRoad/make_tracks.tcl"
RCX_RULES  = "rcx_patterns.rules"
KLAYOUT    = "KLayout/asap7.lyt"
LAYER_PROPERTIES = "KLayout/asap7.lyp"

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS     = ("LVT", "SLVT")
CORNERS        = ("SS", "TT", "FF")
MACROS         = ("fakeregfile_128x64",)


def fail(message):
    sys.exit(f"reduce_stack: {message}")


def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return handle.readlines()


def write_text(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE)\s+(\S+)[^;]*$")
LAYER_USE   = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def lef_blocks(lines):
    """Top-level blocks as (kind, name, first, last) line indexes."""
    blocks = []
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index].split("#")[0])
        if not match:
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\b")
        last = index + 1
        while last < len(lines) and not end.match(lines[last]):
            last += 1
        if last == len(lines):
            fail(f"{kind} {name} has no END")
        blocks.append((kind, name, index, last))
        index = last + 1
    return blocks


def reduce_lef(lines):
    dropped = set()
    removed_names = []
    for kind, name, first, last in lef_blocks(lines):
        body = lines[first + 1:last]
        used = {m.group(1) for m in map(LAYER_USE.match, body) if m}
        if (kind == "LAYER" and name in REMOVED_LAYERS) or used & set(REMOVED_LAYERS):
            dropped.update(range(first, last + 1))
            removed_names.append(f"{kind} {name}")

    kept = [line for number, line in enumerate(lines) if number not in dropped]

    # Nothing that stays may still name a removed layer
    word = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")
    for line in kept:
        text = line.split("#")[0]
        if word.search(text):
            fail(f"a kept line still names a removed layer: {line.strip()}")
    return kept, removed_names


def is_subsequence(short, long):
    position = iter(long)
    return all(any(line == other for other in position) for line in short)


# ----------------------------------------------------------------------------
# Wire and via RC, routing tracks
# ----------------------------------------------------------------------------

def reduce_tcl(lines):
    """Commands that name a removed layer go, one line each."""
    word = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")
    return [line for line in lines if not word.search(line.split("#")[0])]


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

def reduce_rcx(lines):
    """Sections that start at a 'Metal N ...' line go when a level above the stack appears in it."""
    kept = []
    dropping = False
    for line in lines:
        if line.startswith("Metal "):
            levels = [int(word) for word in line.split()[1:] if word.isdigit()]
            dropping = max(levels) > TOP_LEVEL
        elif line.startswith("END DensityModel"):
            dropping = False
        elif line.startswith("LayerCount"):
            line = f"LayerCount {TOP_LEVEL}\n"
        if not dropping:
            kept.append(line)
    return kept


# ----------------------------------------------------------------------------
# KLayout technology
# ----------------------------------------------------------------------------

def reduce_klayout(text, lef_files, properties):
    def keep_entry(entry):
        name = entry.strip().strip("'").split(":")[0].strip().split(".")[0]
        return name not in REMOVED_LAYERS

    def reduce_map(match):
        entries = match.group(1).split(";")
        return "layer_map(" + ";".join(e for e in entries if keep_entry(e)) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", reduce_map, text)

    removed = "|".join(REMOVED_LAYERS)
    text = re.sub(r"[ \t]*<connection>[^<]*\b(" + removed + r")\b[^<]*</connection>\n", "", text)
    text = re.sub(r"[ \t]*<symbols>(" + removed + r")=[^<]*</symbols>\n", "", text)

    text = re.sub(r"<base-path>[^<]*</base-path>", "<base-path/>", text)
    text = re.sub(r"<original-base-path>[^<]*</original-base-path>", "<original-base-path/>", text)
    text = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>",
                  f"<layer-properties_file>{properties}</layer-properties_file>", text)
    text = re.sub(r"<lef-files>[^<]*</lef-files>",
                  "".join(f"<lef-files>{path}</lef-files>" for path in lef_files), text)
    return text


# ----------------------------------------------------------------------------
# Liberty run-time copies
# ----------------------------------------------------------------------------

def copy_libraries(kit, out):
    folder = os.path.join(kit, "lib", "NLDM")
    target = os.path.join(out, "lib")
    os.makedirs(target, exist_ok=True)
    names = []
    for threshold in THRESHOLDS:
        for corner in CORNERS:
            for group in LIBRARY_GROUPS:
                pattern = re.compile(rf"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_\d+\.lib(\.gz)?$")
                found = sorted(n for n in os.listdir(folder) if pattern.match(n))
                if not found:
                    fail(f"no {group} {threshold} {corner} library in {folder}")
                names.append(found[0])
    names += [f"{macro}.lib" for macro in MACROS]

    for name in names:
        source = os.path.join(folder, name)
        destination = os.path.join(target, name.removesuffix(".gz"))
        opener = gzip.open if name.endswith(".gz") else open
        with opener(source, "rb") as reader, open(destination, "wb") as writer:
            shutil.copyfileobj(reader, writer)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    kit = os.path.abspath(options.kit)
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    original = read_lines(os.path.join(kit, TECH_LEF))
    lef, removed_names = reduce_lef(original)
    if not is_subsequence(lef, original):
        fail("the reduced LEF is not the kit's LEF with blocks removed")
    lef_path = os.path.join(out, "asap7_tech_7m.lef")
    write_text(lef_path, "".join(lef))

    write_text(os.path.join(out, "setRC.tcl"),
               "".join(reduce_tcl(read_lines(os.path.join(kit, SET_RC)))))

    write_text(os.path.join(out, "make_tracks.tcl"),
               "".join(reduce_tcl(read_lines(os.path.join(kit, TRACKS)))))

    write_text(os.path.join(out, "rcx_patterns.rules"),
               "".join(reduce_rcx(read_lines(os.path.join(kit, RCX_RULES)))))

    lef_files = [lef_path] + [os.path.join(kit, name) for name in CELL_LEFS]
    with open(os.path.join(kit, KLAYOUT), encoding="utf-8") as handle:
        technology = handle.read()
    write_text(os.path.join(out, "asap7_7m.lyt"),
               reduce_klayout(technology, lef_files, os.path.join(kit, LAYER_PROPERTIES)))

    copy_libraries(kit, out)

    print(f"reduce_stack: removed {len(removed_names)} blocks: {', '.join(removed_names)}")


if __name__ == "__main__":
    main()
