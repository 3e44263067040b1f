# ==============================================================================
# block_join_drop.py: a block's own drop next to its strap ends
# ==============================================================================

import argparse
import csv
import os
import re
import sys

RAILS = ("VDD", "VSS")
REACH_X = 3.0
REACH_Y = 6.0


class Unreadable(Exception):
    pass


# M7 rectangles of each supply pin in the block's abstract
def supply_straps(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    straps = {}
    for rail in RAILS:
        match = re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", text, re.M | re.S)
        if not match:
            raise Unreadable(f"{path}: no pin {rail}")
        rects = []
        layer = None
        for line in match.group(1).split("\n"):
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer == "M7":
                rects.append(tuple(float(value) for value in fields[1:5]))
        if not rects:
            raise Unreadable(f"{path}: no M7 strap of {rail}")
        straps[rail] = rects
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ir", required=True, help="the ir folder of the block's sign-off run")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        straps = supply_straps(args.lef)
        rows = []
        for rail in RAILS:
            zones = []
            for x0, y0, x1, y1 in straps[rail]:
                zones.append((x0 - REACH_X, y0, x1 + REACH_X, y0 + REACH_Y))
                zones.append((x0 - REACH_X, y1 - REACH_Y, x1 + REACH_X, y1))
            path = os.path.join(args.ir, f"{rail}.voltage.csv")
            worst = (0.0, "")
            joins = (0.0, "")
            try:
                with open(path) as handle:
                    reader = csv.reader(handle)
                    header = next(reader, None)
                    if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
                        raise Unreadable(f"{path}: unread header {header}")
                    for row in reader:
                        try:
                            x, y, volts = float(row[3]), float(row[4]), float(row[5])
                        except (IndexError, ValueError):
                            raise Unreadable(f"{path}: unread line {row}")
                        drop = args.supply - volts if rail == "VDD" else volts
                        if drop > worst[0]:
                            worst = (drop, row[0])
                        if drop > joins[0] and any(a <= x <= c and b <= y <= d for a, b, c, d in zones):
                            joins = (drop, row[0])
            except OSError as error:
                raise Unreadable(f"{path}: {error}")
            if not joins[1]:
                raise Unreadable(f"{path}: no pin next to a strap end of {rail}")
            rows.append((rail, worst, joins))
    except Unreadable as error:
        print(f"block join drop FAIL: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("\t".join(["net", "corner", "sources", "drop_mv", "drop_pct", "joins_mv", "joins_pct",
                                "worst_pin", "joins_pin"]) + "\n")
        for rail, worst, joins in rows:
            handle.write(f"{rail}\t{args.corner}\tblock\t{1000 * worst[0]:.3f}\t{100 * worst[0] / args.supply:.4f}\t"
                         f"{1000 * joins[0]:.3f}\t{100 * joins[0] / args.supply:.4f}\t{worst[1]}\t{joins[1]}\n")
            print(f"{rail} {args.corner}: worst {100 * worst[0] / args.supply:.3f}% at {worst[1]}, "
                  f"next to a strap end {100 * joins[0] / args.supply:.3f}% at {joins[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
