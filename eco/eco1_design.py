# ----------------------------------------------------------------------------
# eco1_design.py
# Design description of the patched copy
# ----------------------------------------------------------------------------

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--define", action="append", default=[])
arguments = parser.parse_args()

with open(arguments.design) as source:
    design = json.load(source)

copied = ("rtl", "tb", "model", "tests")


def moved(path):
    if path.split("/")[0] in copied:
        return arguments.root + "/" + path
    return path


def moved_list(paths):
    return [moved(path) for path in paths]


# Sources, bench and model live in the copy; the specification, constraints
# and flow stay at the project's root
design["files"] = moved_list(design["files"])
design["inc"] = moved_list(design.get("inc") or [])
if design.get("model"):
    design["model"] = moved(design["model"])

bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = moved_list(bench.get(key) or [])

# The bench's vector folder follows the copy, as a string literal
defines = bench.get("defines") or {}
for item in arguments.define:
    name, value = item.split("=", 1)
    defines[name] = '"%s"' % moved(value)
if defines:
    bench["defines"] = defines

print(json.dumps(design, indent=2))
