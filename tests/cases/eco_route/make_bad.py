#!/usr/bin/env python3
# ==============================================================================
# make_bad.py: ECO route DEF with one planted fault
# ==============================================================================
#
# python3 tests/cases/eco_route/make_bad.py GOOD.def NETS.txt KIND OUT.def

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("good")
parser.add_argument("nets")
parser.add_argument("kind", choices=["held", "open", "short", "ndr"])
parser.add_argument("out")
args = parser.parse_args()

with open(args.nets) as handle:
    routed = {line.strip() for line in handle if line.strip()}
with open(args.good, newline="") as handle:
    lines = handle.readlines()

start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))


def entries():
    """Name, first and last line number of every net entry."""
    name = None
    for number in range(start + 1, end):
        match = re.match(r"^\s*- (\S+)", lines[number])
        if match:
            name, first = match.group(1), number
        if lines[number].rstrip().endswith(";"):
            yield name, first, number


def routed_entry():
    for name, first, last in entries():
        if name in routed and "+ ROUTED" in "".join(lines[first:last + 1]):
            return name, first, last
    sys.exit("make_bad: no routed net has wire")


def held_segment(ruled=False):
    """A horizontal M2 segment of a held net, of a clock trunk if ruled."""
    for name, first, last in entries():
        if name in routed or (ruled and "NONDEFAULTRULE" not in lines[first]):
            continue
        for number in range(first, last + 1):
            match = re.search(r"(?:\+ ROUTED|NEW) M2 \( (\d+) (\d+) \) \( (\d+) \* \)", lines[number])
            if match and int(match.group(3)) - int(match.group(1)) > 200:
                return name, number, match
    sys.exit("make_bad: no held net has such an M2 segment")


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Held M2 segment shortened by one pitch
if args.kind == "held":
    name, number, match = held_segment()
    x = int(match.group(1))
    lines[number] = lines[number].replace(f"( {x} ", f"( {x + 36} ", 1)

# Routed net without the via to one pin
elif args.kind == "open":
    name, first, last = routed_entry()
    pin_vias = [n for n in range(first, last + 1) if re.search(r"NEW M1 \( \d+ \d+ \) VIA12", lines[n])]
    if not pin_vias:
        sys.exit(f"make_bad: {name} has no via on M1")
    number = pin_vias[-1]
    if lines[number].rstrip().endswith(";"):
        lines[number - 1] = lines[number - 1].rstrip() + " ;\n"
    del lines[number]

# Routed net over a held M2 segment
elif args.kind == "short":
    held, number, match = held_segment()
    x1, y, x2 = match.groups()
    name, first, last = routed_entry()
    lines[last] = lines[last].rstrip().rstrip(";").rstrip() + "\n"
    lines.insert(last + 1, f"      NEW M2 ( {x1} {y} ) ( {x2} * ) ;\n")
    name = f"{name} over {held}"

# Routed net one track beside a clock trunk
elif args.kind == "ndr":
    held, number, match = held_segment(ruled=True)
    x1, y, x2 = match.groups()
    name, first, last = routed_entry()
    lines[last] = lines[last].rstrip().rstrip(";").rstrip() + "\n"
    lines.insert(last + 1, f"      NEW M2 ( {x1} {int(y) + 36} ) ( {x2} * ) ;\n")
    name = f"{name} beside {held}"

with open(args.out, "w", newline="") as handle:
    handle.writelines(lines)
print(f"make_bad: {args.kind} fault in net {name}")
