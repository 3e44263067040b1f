# ==============================================================================
# patch_once.py: hunks of a patch that match their file exactly once
# ==============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patch")
parser.add_argument("directory")
args = parser.parse_args()


def fail(message):
    sys.exit(f"patch_once FAIL: {args.patch}: {message}")


# Hunks by file, each as long as its header's counts say
hunks = []
target = None
old_left = new_left = 0
with open(args.patch) as handle:
    for line in handle:
        line = line.rstrip("\n")
        if old_left > 0 or new_left > 0:
            kind = line[:1] if line else " "
            if kind == " ":
                old_left -= 1
                new_left -= 1
                current.append(line[1:])
            elif kind == "-":
                old_left -= 1
                current.append(line[1:])
            elif kind == "+":
                new_left -= 1
            elif kind != "\\":
                fail(f"unparsed line in a hunk: {line}")
            if old_left < 0 or new_left < 0:
                fail(f"hunk longer than its header: {line}")
        elif line.startswith("+++ "):
            name = line[4:].split("\t")[0]
            target = name[2:] if name.startswith("b/") else name
        elif line.startswith("@@"):
            match = re.match(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@", line)
            if target is None or not match:
                fail(f"unparsed hunk header: {line}")
            old_left = int(match.group(1) or 1)
            new_left = int(match.group(2) or 1)
            current = []
            hunks.append((target, line, current))
        elif line.startswith(("diff ", "index ", "--- ", "new file", "deleted file", "similarity", "rename", "\\")):
            continue
        else:
            fail(f"unparsed line: {line}")

if not hunks:
    fail("no hunk")

# Each hunk's old text in its file, before any hunk is applied
for target, header, old in hunks:
    if header.startswith("@@ -0,0 "):
        print(f"patch_once: {target} is a new file")
        continue
    path = os.path.join(args.directory, target)
    if not os.path.isfile(path):
        fail(f"{target} does not exist")
    with open(path) as handle:
        text = handle.read()
    block = "\n".join(old) + "\n"
    count = text.count(block) if old else 0
    if count != 1:
        fail(f"{target} {header}: the old text matches {count} times")
    print(f"patch_once: {target} {header.split('@@')[1].strip()} matches once")
