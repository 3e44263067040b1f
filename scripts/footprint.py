#!/usr/bin/env python3
# ==============================================================================
# footprint.py: die, pins, SRAMs and feed points of a layout
# ==============================================================================
#
# python3 scripts/footprint.py write --def FINAL.def --feeds FEEDS.txt --out REFERENCE.tsv
# python3 scripts/footprint.py check --reference REFERENCE.tsv --def FINAL.def --feeds FEEDS.txt

import argparse
import decimal
import os
import re
import sys

from def_header import units_and_die

SRAM_MASTERS = ("fakeram7_256x32", "fakeram_256x128")
FIELDS = {"units": 1, "die": 4, "pin": 11, "sram": 5, "feed": 4}

LEGEND = """\
# Distances are in DEF units. Each pin shape is given relative to the
# placement point of its port, as in the DEF.
#
# units  DEF units per um
# die    left bottom right top
# pin    name direction use layer left bottom right top x y orientation
# sram   instance master x y orientation
# feed   rail layer x y
"""


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, flags=re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    statements = [statement.split() for statement in match.group(2).split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{name} declares {match.group(1)} but lists {len(statements)}")
    return statements


def pin_rows(words):
    if words[0] != "-" or len(words) < 2:
        raise Unreadable(f"unparsed pin: '{' '.join(words[:6])}'")
    name = words[1]
    direction = use = "-"
    ports = []
    index = 2
    while index < len(words):
        text = " ".join(words[index:index + 14])
        simple = re.match(r"\+ (NET|DIRECTION|USE) (\S+)|\+ (SPECIAL|PORT)\b", text)
        shape = re.match(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)?"
                         r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.match(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        match = simple or shape or place
        if not match:
            raise Unreadable(f"pin {name}: unparsed '{' '.join(words[index:index + 6])}'")
        index += len(match.group(0).split())

        if simple and simple.group(1) == "DIRECTION":
            direction = simple.group(2)
        elif simple and simple.group(1) == "USE":
            use = simple.group(2)
        elif (simple and simple.group(3) == "PORT") or (not ports and (shape or place)):
            ports.append({"shapes": [], "place": ("-", "-", "-")})
        if shape:
            ports[-1]["shapes"].append(shape.groups())
        elif place:
            ports[-1]["place"] = place.groups()

    rows = [("pin", name, direction, use) + shape + port["place"] for port in ports for shape in port["shapes"]]
    if not rows:
        raise Unreadable(f"pin {name} has no shape")
    return rows


# The design name is left out, because the derivative's changes with its
# rename.
def read_def(path):
    with open(path) as file:
        text = file.read()

    try:
        units, die = units_and_die(text)
    except ValueError as error:
        raise Unreadable(str(error))
    rows = [("units", str(units)), ("die", *(str(value) for value in die))]

    for words in section(text, "PINS"):
        rows.extend(pin_rows(words))

    srams = 0
    for words in section(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component: '{' '.join(words[:6])}'")
        if words[2] not in SRAM_MASTERS:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        rows.append(("sram", words[1], words[2]) + (place.groups() if place else ("-", "-", "-")))
        srams += 1
    if not srams:
        raise Unreadable(f"no component of {' or '.join(SRAM_MASTERS)}")
    return rows


# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# The grid stage writes "RAIL LAYER X Y" in um, taken here to DEF units.
def read_feeds(path, units):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+) (\w+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)", line.strip())
            if not match:
                raise Unreadable(f"line {number} unparsed: {line.strip()!r}")
            x, y = (decimal.Decimal(value) * int(units) for value in match.group(3, 4))
            if x != x.to_integral_value() or y != y.to_integral_value():
                raise Unreadable(f"line {number} is off the DEF grid of {units} per um: {line.strip()!r}")
            rows.append(("feed", match.group(1), match.group(2), str(int(x)), str(int(y))))
    if not rows:
        raise Unreadable("no feed point")
    return rows


def read_layout(def_path, feeds_path):
    try:
        rows = read_def(def_path)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        raise Unreadable(f"cannot read {def_path}: {error}")
    try:
        rows += read_feeds(feeds_path, rows[0][1])
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        raise Unreadable(f"cannot read {feeds_path}: {error}")
    return rows


def read_reference(path):
    rows = []
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = tuple(line.rstrip("\n").split("\t"))
                if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]] + 1:
                    raise Unreadable(f"line {number} unparsed: {line.strip()!r}")
                rows.append(fields)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    missing = [kind for kind in FIELDS if not any(row[0] == kind for row in rows)]
    if missing:
        raise Unreadable(f"{path} has no {' or '.join(missing)} row")
    return rows


# ------------------------------------------------------------------------------
# Write and compare
# ------------------------------------------------------------------------------

def write(args):
    rows = read_layout(args.def_file, args.feeds)
    name = os.path.basename(args.out)
    rule = f" (make {args.rule})" if args.rule else ""
    source = f"the final DEF and feed points of run {args.run}" if args.run else f"{args.def_file} and {args.feeds}"
    with open(args.out, "w") as file:
        file.write(f"# {'=' * 78}\n# {name}: die, pins, SRAMs and feed points held\n# {'=' * 78}\n#\n"
                   f"# Generated by scripts/footprint.py write{rule}\n# from {source}.\n#\n{LEGEND}")
        for row in rows:
            file.write("\t".join(row) + "\n")
    counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in FIELDS}
    print(f"footprint: wrote {args.out}: {counts['pin']} pin shapes of "
          f"{len({row[1] for row in rows if row[0] == 'pin'})} pins, {counts['sram']} SRAMs, "
          f"{counts['feed']} feed points")
    return 0


def group(rows, kind, key):
    groups = {}
    for row in rows:
        if row[0] == kind:
            groups.setdefault(key(row), set()).add(row)
    return groups


def shapes(rows):
    return ", ".join(f"{row[4]} {' '.join(row[5:9])} at {' '.join(row[9:])}" for row in sorted(rows))


def compare(reference, layout):
    faults = []
    for kind in ("units", "die"):
        old = [row[1:] for row in reference if row[0] == kind]
        new = [row[1:] for row in layout if row[0] == kind]
        if old != new:
            faults.append((kind, f"{kind} is {' '.join(new[0])}, reference {' '.join(old[0])}"))

    units = int(layout[0][1])
    for kind, label in (("pin", "pin"), ("sram", "SRAM"), ("feed", "feed point")):
        key = (lambda row: row[1:]) if kind == "feed" else (lambda row: row[1])
        old = group(reference, kind, key)
        new = group(layout, kind, key)
        for name in sorted(set(old) | set(new)):
            if kind == "feed":
                rail, layer, x, y = name
                shown = f"{rail} {layer} {int(x) / units:.3f} {int(y) / units:.3f} um"
            else:
                shown = name
            if name not in new:
                faults.append((kind, f"{label} {shown} is missing"))
            elif name not in old:
                faults.append((kind, f"{label} {shown} is not in the reference"))
            elif new[name] == old[name]:
                continue
            elif kind == "sram":
                faults.append((kind, f"SRAM {name} moved: {' '.join(min(new[name])[2:])}, "
                                     f"reference {' '.join(min(old[name])[2:])}"))
            else:
                old_use = {row[2:4] for row in old[name]}
                new_use = {row[2:4] for row in new[name]}
                if old_use != new_use:
                    faults.append((kind, f"pin {name} is {' '.join(min(new_use))}, "
                                         f"reference {' '.join(min(old_use))}"))
                if {row[4:] for row in old[name]} != {row[4:] for row in new[name]}:
                    faults.append((kind, f"pin {name} moved: {shapes(new[name] - old[name])}, "
                                         f"reference {shapes(old[name] - new[name])}"))
    return faults


def check(args):
    reference = read_reference(args.reference)
    layout = read_layout(args.def_file, args.feeds)
    faults = compare(reference, layout)

    units = int(next(row[1] for row in reference if row[0] == "units"))
    die = [int(value) / units for row in reference if row[0] == "die" for value in row[1:]]
    rails = group(reference, "feed", lambda row: row[1])
    sizes = (f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
             f"{len(group(reference, 'pin', lambda row: row[1]))} pins, "
             f"{sum(1 for row in reference if row[0] == 'sram')} SRAMs, "
             f"{sum(len(points) for points in rails.values())} feed points "
             f"({', '.join(f'{len(points)} {rail}' for rail, points in sorted(rails.items()))})")
    sources = f"{args.def_file}, {args.feeds}"
    if not faults:
        print(f"footprint PASS: {sizes} as in {args.reference} ({sources})")
        return 0

    for _, fault in faults:
        print(f"  {fault}")
    tally = ", ".join(f"{label} {sum(1 for kind, _ in faults if kind in kinds)}"
                      for label, kinds in (("die", ("units", "die")), ("pins", ("pin",)),
                                           ("SRAMs", ("sram",)), ("feed points", ("feed",))))
    plural = "" if len(faults) == 1 else "s"
    print(f"footprint FAIL: {len(faults)} difference{plural} ({tally}) from {args.reference}, "
          f"which holds {sizes} ({sources})")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--feeds", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--run", help="run named in the banner")
    writer.add_argument("--rule", help="make rule named in the banner")
    checker = commands.add_parser("check")
    checker.add_argument("--reference", required=True)
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--feeds", required=True)
    args = parser.parse_args()

    try:
        return write(args) if args.command == "write" else check(args)
    except Unreadable as error:
        print(f"footprint FAIL: {error}")
        return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"footprint FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
