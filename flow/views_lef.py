#!/usr/bin/env python3
# ==============================================================================
# views_lef.py: abstract LEF opened for the supply join
# ==============================================================================
#
# $PYTHON_EXE flow/views_lef.py --gds FINAL.gds --tech STACK.lyt ABSTRACT.lef OUT.lef

import argparse
import os
import re
import sys

import klayout.db as db

JOIN_LAYER = "M7"
VIA_LAYER = "V6"
SUPPLY_USES = ("POWER", "GROUND")

# The technology's M7 spacing for a wire wider than 0.033 um, in um. The
# obstruction keeps this far from each supply strap along its whole length,
# or the router takes the strap, once joined, to break spacing to it.
STRAP_CLEARANCE = 0.072



def header(folder, rule, top):
    return [
        "# " + "=" * 78,
        f"# {top}.lef: abstract of the packer",
        "# " + "=" * 78,
        "#",
        f"# Written by make views from the routed layout, and copied into {folder}",
        f"# by make {rule}. The M7 obstruction leaves open the strip between",
        "# the end of each supply strap and the outline, where the parent joins",
        "# its grid to the strap, and keeps the wide-metal spacing from each strap.",
        "",
    ]


class Refused(Exception):
    pass


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def to_units(word, units):
    value = round(float(word) * units)
    if abs(value - float(word) * units) > 1e-6:
        raise Refused(f"coordinate {word} is off the {units} per um grid")
    return value


def read_boxes(block, layer, units):
    boxes = []
    current = None
    for statement in block.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current == layer:
            if len(words) != 5:
                raise Refused(f"unparsed RECT '{statement.strip()}' on {layer}")
            boxes.append(tuple(to_units(word, units) for word in words[1:]))
        elif words[0] != "RECT" and current == layer:
            raise Refused(f"unparsed statement '{' '.join(words[:4])}' on {layer}")
    return boxes


def read_abstract(text):
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise Refused("the abstract gives no DATABASE MICRONS")
    units = int(units.group(1))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
    if not size:
        raise Refused("the abstract gives no SIZE")
    width, height = (to_units(word, units) for word in size.groups())

    straps = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", body, flags=re.M)
        if use and use.group(1) in SUPPLY_USES:
            ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, flags=re.S | re.M)
            straps += [(name, box) for port in ports for box in read_boxes(port, JOIN_LAYER, units)]
    if not straps:
        raise Refused(f"the abstract has no supply pin on {JOIN_LAYER}")
    return units, (width, height), straps


# The strip runs across the strap's width from its end to the outline.
def join_strips(straps, size):
    width, height = size
    strips = []
    for name, (left, bottom, right, top) in straps:
        if left < 0 or right > width or bottom < 0 or top > height:
            raise Refused(f"{name} strap at {left} {bottom} {right} {top} leaves the outline")
        if bottom > 0:
            strips.append((name, (left, 0, right, bottom)))
        if top < height:
            strips.append((name, (left, top, right, height)))
    return strips


# The column runs the whole height, the strap's width and its clearance on
# both sides, so it holds the strap and both of its strips.
def clear_columns(straps, size, units):
    width, height = size
    clearance = round(STRAP_CLEARANCE * units)
    return [(name, (max(0, left - clearance), 0, min(width, right + clearance), height))
            for name, (left, bottom, right, top) in straps]


# Boxes minus the strips, as columns between the x edges of both, with the
# columns that have the same rows joined.
def subtract(boxes, strips):
    edges = sorted({x for box in boxes + strips for x in (box[0], box[2])})
    columns = []
    for left, right in zip(edges, edges[1:]):
        rows = []
        for box in sorted((box for box in boxes if box[0] <= left and box[2] >= right), key=lambda box: box[1]):
            if rows and box[1] <= rows[-1][1]:
                rows[-1][1] = max(rows[-1][1], box[3])
            else:
                rows.append([box[1], box[3]])
        for strip in strips:
            if strip[0] <= left and strip[2] >= right:
                cut = []
                for bottom, top in rows:
                    if strip[1] > bottom:
                        cut.append([bottom, min(top, strip[1])])
                    if strip[3] < top:
                        cut.append([max(bottom, strip[3]), top])
                rows = cut
        rows = [tuple(row) for row in rows if row[1] > row[0]]
        if columns and columns[-1][1] == left and columns[-1][2] == rows:
            columns[-1][1] = right
        else:
            columns.append([left, right, rows])
    return sorted((left, bottom, right, top) for left, right, rows in columns for bottom, top in rows)


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

def layer_numbers(technology):
    with open(technology) as file:
        text = file.read()
    numbers = {}
    for name in (JOIN_LAYER, VIA_LAYER):
        found = set(re.findall(rf"'{name}\s*:\s*(\d+)/\d+'", text))
        if len(found) != 1:
            raise Refused(f"{technology} maps {name} to {sorted(found) or 'no layer'}")
        numbers[name] = int(found.pop())
    return numbers


def read_gds(path, numbers, top_name):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise Refused(f"{path} has top cells {tops}, not [{top_name}]")
    top = layout.top_cell()
    regions = {}
    for name, number in numbers.items():
        region = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                region += db.Region(top.begin_shapes_rec(index))
        regions[name] = region.merged()
    return layout.dbu, regions


def gds_box(box, units, dbu):
    return db.DBox(*(value / units for value in box)).to_itype(dbu)


def microns(value, units):
    whole, part = divmod(abs(value), units)
    digits = len(str(units - 1))
    text = f"{whole}.{part:0{digits}d}".rstrip("0").rstrip(".")
    return "-" + text if value < 0 else text


def describe(box, units):
    return " ".join(microns(value, units) for value in box)


# The strap itself ends at the strip, so on M7 only other shapes count.
def check_strips(straps, strips, columns, regions, units, dbu):
    faults = []
    strap_region = db.Region()
    for name, box in straps:
        strap = db.Region(gds_box(box, units, dbu))
        if not (strap - regions[JOIN_LAYER]).is_empty():
            faults.append(f"the {name} strap at {describe(box, units)} um is not all on {JOIN_LAYER} in the GDS")
        strap_region += strap
    others = regions[JOIN_LAYER] - strap_region
    for name, box in columns:
        hits = others.overlapping(db.Region(gds_box(box, units, dbu)))
        if not hits.is_empty():
            first = hits.bbox().to_dtype(dbu)
            faults.append(f"the {name} strap's clearance at {describe(box, units)} um overlaps {hits.count()} "
                          f"{JOIN_LAYER} shape(s) of the GDS, within {first}")
    for name, box in strips:
        strip = db.Region(gds_box(box, units, dbu))
        for layer, shapes in ((JOIN_LAYER, others), (VIA_LAYER, regions[VIA_LAYER])):
            hits = shapes.interacting(strip)
            if not hits.is_empty():
                first = hits.bbox().to_dtype(dbu)
                faults.append(f"the {name} strip at {describe(box, units)} um touches {hits.count()} "
                              f"{layer} shape(s) of the GDS, within {first}")
    return faults


# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

def rewrite_obstruction(text, columns, units):
    section = re.search(r"^(\s*OBS\s*\n)(.*?)^(\s*END\s*\n)", text, flags=re.S | re.M)
    if not section:
        raise Refused("the abstract has no OBS")
    body = section.group(2)
    layer = re.search(rf"^(\s*LAYER\s+{JOIN_LAYER}\s*;\s*\n)((?:\s*RECT\s[^;]*;\s*\n)+)", body, flags=re.M)
    if not layer or len(re.findall(rf"^\s*LAYER\s+{JOIN_LAYER}\s*;", body, flags=re.M)) != 1:
        raise Refused(f"the OBS has no single {JOIN_LAYER} layer with rectangles")
    boxes = read_boxes(layer.group(0), JOIN_LAYER, units)
    indent = re.match(r"^(\s*)RECT", layer.group(2)).group(1)
    remaining = subtract(boxes, [box for _, box in columns])
    lines = "".join(f"{indent}RECT  {describe(box, units)} ;\n" for box in remaining)
    body = body[:layer.start(2)] + lines + body[layer.end(2):]
    return text[:section.start(2)] + body + text[section.end(2):], len(boxes), len(remaining)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", default="huffman_packer")
    parser.add_argument("--commit-folder", default="views/")
    parser.add_argument("--commit-rule", default="views-commit")
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.abstract) as file:
            text = file.read()
        units, size, straps = read_abstract(text)
        strips = join_strips(straps, size)
        if not strips:
            raise Refused(f"no supply strap ends inside the outline on {JOIN_LAYER}")
        if not os.path.isfile(args.gds):
            raise Refused(f"no GDS at {args.gds}")
        dbu, regions = read_gds(args.gds, layer_numbers(args.tech), args.top)
        columns = clear_columns(straps, size, units)
        faults = check_strips(straps, strips, columns, regions, units, dbu)
        if faults:
            for fault in faults:
                print(f"views_lef: {fault}")
            print(f"views_lef FAIL: {len(faults)} faults in the join strips and strap clearances of {args.gds}")
            return 1
        text, before, after = rewrite_obstruction(text, columns, units)
    except (OSError, RuntimeError, Refused) as error:
        print(f"views_lef FAIL: {error}")
        return 1

    lines = [line for line in text.rstrip().split("\n") if not line.lstrip().startswith("#")]
    with open(args.output + ".tmp", "w") as file:
        file.write("\n".join(header(args.commit_folder, args.commit_rule, args.top) + lines) + "\n")
    os.replace(args.output + ".tmp", args.output)
    print(f"views_lef: {len(strips)} join strips at the ends of {len(straps)} supply straps, free of "
          f"{JOIN_LAYER} and {VIA_LAYER} in the GDS; the {JOIN_LAYER} obstruction is {after} rectangles "
          f"in place of {before}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
