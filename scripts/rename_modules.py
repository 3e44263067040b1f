# ==============================================================================
# rename_modules.py: suffix every module of a source copy
# ==============================================================================

import argparse
import glob
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("directory")
parser.add_argument("suffix")
args = parser.parse_args()


def fail(message):
    sys.exit(f"rename_modules FAIL: {args.directory}: {message}")


# Modules of the copy, each declared exactly once
files = sorted(glob.glob(os.path.join(args.directory, "rtl", "*.v")))
if not files:
    fail("no RTL files")
texts = {}
for path in files:
    with open(path) as handle:
        texts[path] = handle.read()

declaration = re.compile(r"^(\s*module\s+)(\w+)\b", re.M)
declared = {}
for path, text in texts.items():
    for match in declaration.finditer(text):
        name = match.group(2)
        if name in declared:
            fail(f"module {name} is declared in {declared[name]} and {path}")
        declared[name] = path
if not declared:
    fail("no module declarations")

design_path = os.path.join(args.directory, "design.json")
with open(design_path) as handle:
    design = json.load(handle)
top = design["top"]
if top not in declared:
    fail(f"the top {top} is not declared")

# Declarations and instances, by name
for name in sorted(declared):
    new_name = name + args.suffix
    if new_name in declared:
        fail(f"{new_name} is declared already")
    declared_pattern = re.compile(r"^(\s*module\s+)" + name + r"\b", re.M)
    instance_pattern = re.compile(r"^(\s*)" + name + r"\b(\s*(#|\w+\s*\())", re.M)
    declarations = instances = 0
    for path, text in texts.items():
        text, count = declared_pattern.subn(r"\g<1>" + new_name, text)
        declarations += count
        text, count = instance_pattern.subn(r"\g<1>" + new_name + r"\g<2>", text)
        instances += count
        texts[path] = text
    if declarations != 1:
        fail(f"module {name} is declared {declarations} times")
    if name != top and instances == 0:
        fail(f"module {name} is never instantiated")
    if name == top and instances != 0:
        fail(f"the top {name} is instantiated")
    print(f"{name:<20} {new_name:<24} {instances} instances")

# The old names must be gone from every declaration and instance
for path, text in texts.items():
    for name in declared:
        if re.search(r"^\s*(module\s+)?" + name + r"\b\s*(#|\w+\s*\()", text, re.M):
            fail(f"{path} still names {name}")
    with open(path, "w") as handle:
        handle.write(text)

design["top"] = top + args.suffix
with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
