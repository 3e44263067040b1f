# ==============================================================================
# def_header.py: units and die rectangle of a DEF
# ==============================================================================

import re


def units_and_die(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, flags=re.M | re.S)
    if not die:
        raise ValueError("no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise ValueError(f"DIEAREA is not a rectangle: {die.group(1).strip()}")
    return int(units.group(1)), (xs[0], ys[0], xs[1], ys[1])
