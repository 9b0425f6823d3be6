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
# Alignment stage cases: a damaged gap, a fault stream and a re-encoded terminate
# ============================================================================

def line_block(text):
    """Block written as header:payload in hex, such as 1:000000000000001e."""
    header, payload = text.split(":")
    return int(header) | (int(payload, 16) << 2)


def out_of_step():
    """An aligner half a block out of step inside a frame, holding a data half."""
    aligner = pcs_model.HalfAligner()
    out, edit = aligner.take(pcs_model.idle_block(), delete=True)
    out += aligner.take(line_block("1:0706050403020178"))[0]
    if edit != "delete" or out != [line_block("1:0302010000000033")]:
        fail("the aligner did not move a start by half a block")
    return aligner


def check_alignment_cases():
    error = pcs_model.error_block()
    terminate = line_block("1:00000000004b8aaa")
    damaged = line_block("2:000000000000001e")
    data = line_block("2:381f32555af2a7a5")

    # Start in character 4 after a damaged gap, with a deletion due: the idle half before the
    # start stays, and the start leaves in character 0 with its data
    aligner = out_of_step()
    output = []
    for block, delete in ((terminate, False), (damaged, False), (line_block("1:75aa320000000033"), True),
                          (data, False)):
        output += aligner.take(block, delete=delete)[0]
    start = [c for b in output[-1:] for c in pcs_model.block_characters(b)]
    if output[1:3] != [error, error] or pcs_model.block_kind(output[0]) != pcs_model.KIND_TERMINATE or start[0] != pcs_model.START_CHAR or start[1:4] != [
            (pcs_model.CHAR_DATA, v) for v in (0x32, 0xaa, 0x75)]:
        fail("start in character 4 after a damaged gap: %s" % " ".join("%017x" % b for b in output))

    # Start in character 0 after a damaged gap: the held data half is dropped
    aligner = out_of_step()
    start = line_block("1:5555555555555578")
    output = []
    for block in (terminate, damaged, start, data):
        output += aligner.take(block)[0]
    if pcs_model.block_kind(output[0]) != pcs_model.KIND_TERMINATE or output[1:] != [error, start, data]:
        fail("start in character 0 after a damaged gap: %s" % " ".join("%017x" % b for b in output))

    # Local Fault at 200 ppm fast: a repeated ordered set is deleted in either step
    fault = line_block("1:0100000001000055")
    aligner = pcs_model.HalfAligner()
    output = []
    deleted = 0
    for n in range(64):
        out, edit = aligner.take(fault, delete=n % 7 == 3)
        output += out
        deleted += edit == "delete"
    errors, _, _ = pcs_model.check_characters([fault] * 64, output)
    if deleted != 9 or len(output) != 64 - (deleted + 1) // 2 or set(output) != {fault} or errors:
        fail("Local Fault stream: %d deletions, %d blocks out, %s" % (deleted, len(output), errors))

    # A terminate in character 6 re-encoded half a block later keeps its unused field at 0
    aligner = out_of_step()
    output = aligner.take(line_block("1:0049fcf8ec239be1"))[0] + aligner.take(pcs_model.idle_block())[0]
    if output[1] != line_block("1:000000000049fcaa"):
        fail("re-encoded terminate %017x" % output[1])
    # A held terminate half before a start or an ordered set is completed with four idles, and
    # the frame keeps every character (the line case of a 0xD2 block followed by a 0x4B block)
    aligner = out_of_step()
    sent = [line_block("2:00edf01dd30657fd"), line_block("1:000058ca0e8ea3d2"), line_block("1:000000000200004b"),
            pcs_model.idle_block()]
    output = []
    for block in sent:
        output += aligner.take(block)[0]
    if output[2:4] != [line_block("1:0000000000005899"), line_block("1:000000000200004b")]:
        fail("terminate before an ordered set: %s" % " ".join("%017x" % b for b in output))

    # Every terminate position before each block that begins with a start or an ordered set,
    # half a block out of step, with deletions due or not
    data = [(pcs_model.CHAR_DATA, v) for v in range(0x10, 0x30)]
    followers = {
        "0x4B": [(pcs_model.CHAR_ORDERED, 0)] + data[:3] + [pcs_model.IDLE_CHAR] * 4,
        "0x55": [(pcs_model.CHAR_ORDERED, 0), data[0], data[0], data[2]] * 2,
        "0x66": [(pcs_model.CHAR_ORDERED, 0)] + data[:3] + [pcs_model.START_CHAR] + data[3:6],
        "0x78": [pcs_model.START_CHAR] + data[:7],
    }
    cases = 0
    for position in range(8):
        for name, follower in followers.items():
            for delete in (False, True):
                chars = [pcs_model.IDLE_CHAR] * 8 + [pcs_model.START_CHAR] + data[:7] + data[8:16]
                chars += data[16:16 + position] + [pcs_model.TERMINATE_CHAR] + [pcs_model.IDLE_CHAR] * (7 - position)
                chars += follower
                if pcs_model.START_CHAR in follower:
                    chars += data[:8] + [pcs_model.TERMINATE_CHAR] + [pcs_model.IDLE_CHAR] * 7
                chars += [pcs_model.IDLE_CHAR] * 24
                sent = [pcs_model.encode_characters(chars[j:j + 8]) for j in range(0, len(chars), 8)]
                if pcs_model.error_block() in sent:
                    fail("terminate case %d %s: the stream has no block form" % (position, name))
                aligner = pcs_model.HalfAligner()
                output, first = aligner.take(sent[0], delete=True)
                for block in sent[1:]:
                    output += aligner.take(block, delete=delete)[0]
                error, _, _ = pcs_model.check_characters(sent, output)
                if first != "delete" or error or pcs_model.error_block() in output:
                    fail("terminate in character %d before %s: %s" % (position, name, error))
                cases += 1

    # Half a block out of step, an ordered set (type 0x2D or 0x55) or an idle block right before
    # a block without a Clause 49 form (an invalid sync header or an unknown type): the held
    # half leaves completed with four idles ahead of that block, which passes unchanged, and the
    # port is back in step
    damages = {
        "header 00": lambda block: block & ~3,
        "header 11": lambda block: block | 3,
        "type 0x00": lambda block: block & ~(0xFF << 2),
    }
    followers = {
        "0x2D": [pcs_model.IDLE_CHAR] * 4 + [(pcs_model.CHAR_ORDERED, 0)] + data[:3],
        "0x55": [(pcs_model.CHAR_ORDERED, 0)] + data[:3] + [(pcs_model.CHAR_ORDERED, 0)] + data[3:6],
        "0x1E": [pcs_model.IDLE_CHAR] * 8,
    }
    completed = 0
    for name, follower in followers.items():
        for damage_name, damage in damages.items():
            chars = [pcs_model.IDLE_CHAR] * 8 + [pcs_model.START_CHAR] + data[:7] + data[8:16]
            chars += data[16:20] + [pcs_model.TERMINATE_CHAR] + [pcs_model.IDLE_CHAR] * 11 + follower
            chars += [pcs_model.START_CHAR] + data[20:27] + data[:4] + [pcs_model.TERMINATE_CHAR]
            chars += [pcs_model.IDLE_CHAR] * 19
            sent = [pcs_model.encode_characters(chars[j:j + 8]) for j in range(0, len(chars), 8)]
            if pcs_model.error_block() in sent:
                fail("case %s before %s: the stream has no block form" % (name, damage_name))
            sent[6] = damage(sent[6])
            if pcs_model.halves(sent[6]) is not None:
                fail("case %s before %s: the damaged block keeps its form" % (name, damage_name))
            aligner = pcs_model.HalfAligner()
            output, first = aligner.take(sent[0], delete=True)
            edits = [first]
            for block in sent[1:]:
                out, edit = aligner.take(block)
                output += out
                edits.append(edit)
            if sent[6] not in output:
                fail("%s before %s: the damaged block did not pass" % (name, damage_name))
            k = output.index(sent[6])
            before = [c for b in output[:k] for c in pcs_model.block_characters(b)]
            wanted = chars[4:48] + [pcs_model.IDLE_CHAR] * 4
            if (before != wanted or output[k + 1:] != sent[7:] or edits[0] != "delete"
                    or [e for e in edits[1:] if e] != ["insert"]):
                fail("%s before a block with %s: %s, edits %s" % (name, damage_name,
                                                                  " ".join("%017x" % b for b in output), edits))
            completed += 1
    print("alignment: damaged gaps keep the next start, %d repeated ordered sets deleted, "
          "re-encoded terminate clean, %d terminates before a start or ordered set kept, "
          "%d held halves completed before a block without a form" % (deleted, cases, completed))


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
    check_alignment_cases()
    run_units()
    print("PASS")


if __name__ == "__main__":
    main()
