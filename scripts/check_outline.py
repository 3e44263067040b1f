#!/usr/bin/env python3
# ==============================================================================
# check_outline.py: outline aspect and starting utilization of a DEF
# ==============================================================================
#
# python3 scripts/check_outline.py FLOORPLAN.def [--lef-dir DIR]

import argparse
import glob
import os
import re
import sys

from def_header import units_and_die

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Kit LEFs
# ------------------------------------------------------------------------------

def read_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise Unreadable(f"no LEF in {lef_dir}")
    sites = {}
    macros = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, flags=re.M)
            if not size or not kind:
                raise Unreadable(f"macro {name} in {path} has no SIZE or CLASS")
            entry = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
            if name in macros and macros[name][:2] != entry[:2]:
                raise Unreadable(f"macro {name} has two sizes in {lef_dir}")
            macros[name] = entry
    return sites, macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    with open(path) as file:
        text = file.read()

    try:
        units, die = units_and_die(text)
    except ValueError as error:
        raise Unreadable(str(error))
    scale = float(units)

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;",
                             text, flags=re.M):
        rows.append(match.groups())
    if len(rows) != len(re.findall(r"^\s*ROW\s", text, flags=re.M)):
        raise Unreadable("a ROW line is not understood")
    if not rows:
        raise Unreadable("no ROW")

    components = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not components:
        raise Unreadable("no COMPONENTS section")
    masters = {}
    found = 0
    for statement in components.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component: '{' '.join(words[:6])}'")
        masters[words[2]] = masters.get(words[2], 0) + 1
        found += 1
    if found != int(components.group(1)):
        raise Unreadable(f"COMPONENTS declares {components.group(1)} but lists {found}")

    die_box = tuple(value / scale for value in die)
    return scale, die_box, rows, masters


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        sites, lef_macros = read_lefs(args.lef_dir)
        scale, die, rows, masters = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"outline FAIL: cannot read {args.def_file}: {error}")
        return 1

    # Core is the box around every row, because rows may be cut at macros.
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for name, site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            print(f"outline FAIL: row {name} uses site {site}, which no LEF in {args.lef_dir} defines")
            return 1
        site_width, site_height = sites[site]
        count_x = int(count_x or 1)
        count_y = int(count_y or 1)
        width = (int(step_x) / scale * (count_x - 1) if step_x and count_x > 1 else 0) + site_width
        height = (int(step_y) / scale * (count_y - 1) if step_y and count_y > 1 else 0) + site_height
        left = int(x) / scale
        bottom = int(y) / scale
        core = [min(core[0], left), min(core[1], bottom), max(core[2], left + width), max(core[3], bottom + height)]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    cell_area = 0.0
    macro_area = 0.0
    physical = 0
    missing = []
    for master, count in masters.items():
        if master not in lef_macros:
            missing.append(master)
            continue
        width, height, kind = lef_macros[master]
        if kind[0] == "BLOCK":
            macro_area += count * width * height
        elif kind[0] == "CORE" and len(kind) > 1 and kind[1] in PHYSICAL_CLASSES:
            physical += count
        else:
            cell_area += count * width * height
    if missing:
        print(f"outline FAIL: {len(missing)} masters of {args.def_file} are in no LEF of {args.lef_dir}, "
              f"such as {' '.join(sorted(missing)[:5])}")
        return 1

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = die_width / die_height
    aspect_ok = abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE
    edges = "north and south" if die_width > die_height else "east and west"
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    utilization_ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE

    verdict = "PASS" if aspect_ok and utilization_ok else "FAIL"
    print(f"outline {verdict}: die {die_width:.3f} x {die_height:.3f} um, width / height {aspect:.4f} "
          f"({'within' if aspect_ok else 'outside'} 1% of {ASPECT}), long edges {edges}; "
          f"utilization {utilization:.2f}% ({'within' if utilization_ok else 'outside'} "
          f"{UTILIZATION_TOLERANCE:g} points of {UTILIZATION:g}%) of core {core_width:.3f} x {core_height:.3f} um, "
          f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2; "
          f"not counted: tap, fill and decap {physical} ({args.def_file})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"outline FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
