#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_bench_generator.py
# Cross-checks the testbench line model and checker
# ----------------------------------------------------------------------------

import filecmp
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases
import pcs_model

BUILD = os.path.join(ROOT, "build", "unit", "bench")

UNITS = [
    ("bench_line_tb", "tb/unit/bench_line_tb.sv"),
    ("bench_check_tb", "tb/unit/bench_check_tb.sv"),
]


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


# ============================================================================
# Committed cases are what the model writes today
# ============================================================================

def check_cases():
    cases = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"), "--out", folder], check=True)
        names = sorted(os.listdir(folder))
        for name in names:
            committed = os.path.join(cases, name)
            if not os.path.exists(committed):
                fail("tests/cases/%s missing; run make -C model cases" % name)
            if not filecmp.cmp(os.path.join(folder, name), committed, shallow=False):
                fail("tests/cases/%s differs from the model; run make -C model cases" % name)
    print("cases: %d files match the model" % len(names))


# ============================================================================
# Marker patterns typed in the model agree with the package
# ============================================================================

def check_package():
    text = open(os.path.join(ROOT, "rtl", "waveney_pkg.sv")).read()
    for name, values in (("MARKER_100G", pcs_model.MARKER_100G), ("MARKER_40G", pcs_model.MARKER_40G)):
        body = re.search(name + r"\s*\[\d+\]\s*=\s*'\{(.*?)\};", text, re.S)
        if body is None:
            fail("%s not found in the package" % name)
        found = [int(v, 16) for v in re.findall(r"24'h([0-9A-Fa-f]+)", body.group(1))]
        if found != values:
            fail("%s in the package differs from the model" % name)
    print("package: marker patterns match the model")


# ============================================================================
# Reference model self-check: the receive side recovers what was sent
# ============================================================================

def check_model():
    tx = pcs_model.Transmitter(4, 0, pcs_model.MODE_100G, 16, make_cases.PERMUTATION)
    tx.bip_inject = {6: 3}
    lanes = [pcs_model.LineLane(i, tx, i, skew_bits=[0, 300, 1000, 77][i], ppm=100, phase=i * 7000000)
             for i in range(4)]
    line = pcs_model.Line(lanes)
    words = [line.step(cycle) for cycle in range(8000)]
    stream, bip_errors, _ = pcs_model.receive_port(words, [0, 1, 2, 3], pcs_model.MODE_100G, 16)
    sent = [tx.expected[0][seq][0] for seq in sorted(tx.expected[0])]
    anchor = next(n for n in range(1, 60) if pcs_model.block_kind(stream[n]) == pcs_model.KIND_DATA)
    first = sent.index(stream[anchor]) - anchor + 1
    if sent[first:first + len(stream) - 1] != stream[1:]:
        fail("receive model does not recover the sent stream")
    if bip_errors != [0] * 6 + [2] + [0] * 13:
        fail("receive model BIP errors %s, expected two on lane 6" % bip_errors)
    print("model: %d blocks recovered through 100G lanes, BIP errors as injected" % len(stream))


# ============================================================================
# Idles in groups of four: the model's edits keep the frames, and the check
# refuses edits that break them
# ============================================================================

def check_groups():
    import random
    draw = random.Random(5)
    for stream in (pcs_model.STREAM_START4, pcs_model.STREAM_LENGTHS):
        source = pcs_model.CharacterSource(stream, 2)
        sent = [source.next_block() for _ in range(4000)]
        if any(pcs_model.encode_characters(pcs_model.block_characters(b)) != b for b in sent):
            fail("stream %d: a block does not survive decoding and encoding" % stream)
        if stream == pcs_model.STREAM_START4 and pcs_model.idle_block() in sent:
            fail("stream %d holds a whole idle block" % stream)
        aligner = pcs_model.HalfAligner()
        output = []
        edits = {"delete": 0, "insert": 0}
        for block in sent:
            out, edit = aligner.take(block, delete=draw.random() < 0.03, insert=draw.random() < 0.03)
            output += out
            if edit:
                edits[edit] += 1
        error, inserted, deleted = pcs_model.check_characters(sent, output)
        if error or (inserted, deleted) != (edits["insert"], edits["delete"]) or not inserted or not deleted:
            fail("stream %d: %s, %d and %d groups seen for %s" % (stream, error, inserted, deleted, edits))
        if pcs_model.error_block() in output:
            fail("stream %d: an edit left a pair that no block type holds" % stream)

        # two idles fewer, and one data byte changed
        chars = [c for b in sent[:40] for c in pcs_model.block_characters(b)]
        short = list(chars)
        gap = short.index(pcs_model.IDLE_CHAR)
        del short[gap:gap + 2]
        short += [pcs_model.IDLE_CHAR] * 2
        changed = list(chars)
        changed[20] = (pcs_model.CHAR_DATA, changed[20][1] ^ 1)
        for bad in (short, changed):
            blocks = [pcs_model.encode_characters(bad[j:j + 8]) for j in range(0, len(bad), 8)]
            if pcs_model.check_characters(sent[:40], blocks)[0] is None:
                fail("stream %d: the character check passed a broken stream" % stream)
        print("stream %d: %d groups inserted and %d deleted, frames intact; broken streams refused"
              % (stream, inserted, deleted))


# ============================================================================
# Unit benches of the testbench parts
# ============================================================================

def run_units():
    for top, source in UNITS:
        folder = os.path.join(BUILD, top)
        os.makedirs(folder, exist_ok=True)
        build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
                                "-I" + os.path.join(ROOT, "tb"), "--top-module", top,
                                os.path.join(ROOT, source), "-o", top, "--Mdir", os.path.join(folder, "obj_dir")],
                               cwd=folder, capture_output=True, text=True)
        if build.returncode != 0:
            print(build.stdout[-3000:] + build.stderr[-3000:])
            fail("%s did not build" % top)
        run = subprocess.run([os.path.join(folder, "obj_dir", top), "+cases=" + os.path.join(ROOT, "tests", "cases")],
                             cwd=folder, capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith("UNIT ")]
        if run.returncode != 0 or not lines or lines[-1] != "UNIT PASS":
            print(run.stdout[-3000:])
            fail("%s did not pass" % top)
        print("%s: passed" % top)


def main():
    check_cases()
    check_package()
    check_model()
    check_groups()
    run_units()
    print("PASS")


if __name__ == "__main__":
    main()
