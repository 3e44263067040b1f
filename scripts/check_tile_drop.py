# ==============================================================================
# check_tile_drop.py: drops of a tile and its blocks added at the joins
# ==============================================================================

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
TILE_HEADER = ["net", "corner", "part", "sources", "unfed", "drop_mv", "drop_pct", "pin"]
BLOCK_HEADER = ["net", "corner", "sources", "drop_mv", "drop_pct", "joins_mv", "joins_pct", "worst_pin", "joins_pin"]


class Unreadable(Exception):
    pass


def read_rows(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().strip().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if lines[0].split("\t") != header:
        raise Unreadable(f"{path}: unread header {lines[0]!r}")
    return [line.split("\t") for line in lines[1:]]


# The tile's worst drop, and next to each block's joins its worst drop, the
# joins without a feed point and all joins, a rail each
def tile_drops(path):
    drops = {}
    for fields in read_rows(path, TILE_HEADER):
        try:
            drops.setdefault(fields[0], {})[fields[2]] = (float(fields[6]), int(fields[4]), int(fields[3]))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: unread line {fields!r}")
    missing = [rail for rail in RAILS if "tile" not in drops.get(rail, {})]
    if missing:
        raise Unreadable(f"{path}: no drop of {' '.join(missing)}")
    return drops


# A block's worst drop and its drop next to its strap ends, a rail each
def block_drops(path):
    drops = {}
    for fields in read_rows(path, BLOCK_HEADER):
        try:
            drops[fields[0]] = (float(fields[4]), float(fields[6]))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: unread line {fields!r}")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{path}: no drop of {' '.join(missing)}")
    return drops


# Worst drop in percent of each rail from the ir check of a sign-off report
def report_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    checks = report.get("checks")
    check = checks.get("ir") if isinstance(checks, dict) else None
    if not check or not check.get("items"):
        raise Unreadable(f"{path}: no ir check with items")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise Unreadable(f"{path}: unparsed drop item {item}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{path}: no drop of {' '.join(missing)}")
    return drops


# Drop at the pins of each level: its own, and where the joins are not all
# held by feed points, the other levels' drops next to the joins
def judge(label, tile, blocks, limit, share):
    lines, faults = [], []
    for rail in RAILS:
        parts = sorted(set(tile[rail]) - {"tile"})
        if parts != sorted(blocks):
            raise Unreadable(f"{label}: the tile's table has joins of {', '.join(parts)} on {rail}, "
                             f"and the blocks given are {', '.join(sorted(blocks))}")
        unfed = {name: tile[rail][name][1] for name in blocks}
        open_blocks = [name for name in blocks if unfed[name] > 0]
        levels = [("tile", tile[rail]["tile"][0],
                   [(name, blocks[name][rail][1]) for name in open_blocks])]
        for name in blocks:
            added = []
            if unfed[name] > 0:
                added = [("tile", tile[rail][name][0])]
                added += [(other, blocks[other][rail][1]) for other in open_blocks if other != name]
            levels.append((name, blocks[name][rail][0], added))
        for level, own, added in levels:
            total = own + sum(value for _, value in added)
            terms = " + ".join(f"{part} {value:.3f}" for part, value in added) or "nothing, joins held"
            lines.append(f"{label:<16} {rail:<4} at {level:<12} own {own:6.3f}  added {terms}  = {total:.3f}%")
            if total > share:
                faults.append(f"{label} {rail}: at the pins of {level}, its own {own:.3f}% and the drops "
                              f"next to the joins add to {total:.3f}%, over the levels' share of {share:.1f}% "
                              f"of the {limit}%")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--above-m7", type=float, required=True,
                        help="share of the limit kept for the supply above M7, in percent")
    parser.add_argument("--tile", nargs=2, action="append", required=True, metavar=("LABEL", "TILE_TABLE"))
    parser.add_argument("--block", nargs=4, action="append", required=True,
                        metavar=("LABEL", "INSTANCE", "REPORT", "BLOCK_TABLE"))
    args = parser.parse_args()

    faults = []
    try:
        for label, tile_path in args.tile:
            tile = tile_drops(tile_path)
            blocks = {}
            for block_label, name, report_path, table_path in args.block:
                if block_label != label:
                    continue
                report = report_drops(report_path)
                table = block_drops(table_path)
                for rail in RAILS:
                    if abs(table[rail][0] - report[rail]) > 0.01:
                        raise Unreadable(f"{table_path}: {rail} drop of {table[rail][0]}% is not the report's "
                                         f"{report[rail]}%")
                blocks[name] = table
            if not blocks:
                raise Unreadable(f"{label}: no block")
            lines, found = judge(label, tile, blocks, args.limit, args.limit - args.above_m7)
            print("\n".join(lines))
            faults += found
    except Unreadable as error:
        print(f"tile drop FAIL: {error}")
        return 1
    for fault in faults:
        print(f"tile drop: {fault}")
    if faults:
        print(f"tile drop FAIL: {len(faults)} sums over the levels' share of {args.limit - args.above_m7:.1f}%")
        return 1
    print(f"tile drop PASS: at the pins of every level of {len(args.tile)} runs, on both rails, the drops "
          f"add to at most {args.limit - args.above_m7:.1f}%, leaving {args.above_m7}% of {args.limit}% above M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
