#!/usr/bin/env python3
# ==============================================================================
# feed_currents.py: feed currents and worst drop of a drop run
# ==============================================================================
#
# python3 scripts/feed_currents.py RUN signoff/NAME.toml --out FEEDS.tsv

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

from text_files import Failure, read_text

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The solver ties each source to the strap nodes within about a strap width of
# its point, and M7 carries no load. A segment is therefore taken to leave a
# feed point when exactly one of its ends is an M7 node within WINDOW_UM of the
# point on both axes (a via down to M6 from such a node included). The file
# gives magnitudes only, but all current that crosses the window edge flows
# away from the source, so their sum is the current of the point. Where that
# does not hold, the 1% check against the rail total fails.
WINDOW_UM = 0.5
TOLERANCE = 0.01
LOG_FIGURE = re.compile(r"^(Total power|Supply voltage)\s*:\s*([-+0-9.eE]+)\s+(W|V)$")
SESSION_SPEF = re.compile(r'^set ::so::spef "[^"]*/(\w+)\.spef"$', re.M)
DROP_ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), [0-9.]+ mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_config(toml_path):
    try:
        config = tomllib.loads(read_text(toml_path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{toml_path}: {error}")
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    for path in included:
        for key, value in read_config(path).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def feed_points(toml_path):
    config = read_config(toml_path)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise Failure(f"{toml_path} and its includes have no power.sources")
    points = {}
    for rail, entries in sources.items():
        points[rail] = []
        for entry in entries:
            if len(entry) != 3 or entry[0] != "M7":
                raise Failure(f"{toml_path}: source {entry} of {rail} is not an M7 point")
            points[rail].append((float(entry[1]), float(entry[2])))
    return config.get("name", Path(toml_path).stem), points


def segments(path):
    text = read_text(path)
    rows = csv.reader(text.splitlines())
    header = next(rows, None)
    if header != COLUMNS:
        raise Failure(f"{path}: unexpected header {header}")
    found = []
    for number, row in enumerate(rows, start=2):
        try:
            if len(row) != 7:
                raise ValueError
            ends = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])))
            found.append((ends, float(row[6])))
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line '{','.join(row)}'")
    if not found:
        raise Failure(f"{path} holds no segment")
    return [segment for segment in found if "M7" in (segment[0][0][0], segment[0][1][0])]


def log_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        match = LOG_FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        raise Failure(f"{path} gives no total power and supply voltage")
    return figures


def worst_drops(report, path):
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        match = DROP_ITEM.match(item.get("text", ""))
        if not match:
            raise Failure(f"{path}: unparsed drop item {item}")
        if item.get("status") != "pass":
            raise Failure(f"{path}: the drop of {rail} did not pass")
        drops[rail] = match.groups()
    return drops


def power_corner(run):
    match = SESSION_SPEF.search(read_text(run / "power" / "power.tcl"))
    if not match:
        raise Failure(f"{run}/power/power.tcl names no parasitics")
    return match.group(1)


# ------------------------------------------------------------------------------
# Current of each point
# ------------------------------------------------------------------------------

def near(node, point):
    layer, x, y = node
    return layer == "M7" and abs(x - point[0]) <= WINDOW_UM and abs(y - point[1]) <= WINDOW_UM


def point_currents(rail, points, found):
    currents = []
    for point in points:
        touched = False
        total = 0.0
        for (first, second), current in found:
            inside = near(first, point), near(second, point)
            if any(inside):
                touched = True
            if inside[0] != inside[1]:
                total += current
        if not touched:
            raise Failure(f"{rail}: no segment touches the feed point at {point[0]:.3f}, {point[1]:.3f}")
        currents.append(total * 1e3)
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("toml")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    run = arguments.run.resolve()

    name, points = feed_points(arguments.toml)
    # A run folder without its report is still being written.
    report = run / "report.json"
    try:
        judged = json.loads(read_text(report))
    except json.JSONDecodeError:
        raise Failure(f"cannot parse {report}")
    if judged.get("name") != name:
        raise Failure(f"{report} is a run of {judged.get('name')}, not of {name}")
    corner = power_corner(run)
    drops = worst_drops(judged, report)
    if set(drops) != set(points):
        raise Failure(f"{report} judges the drop of {sorted(drops)}, not of {sorted(points)}")

    logs = {rail: log_figures(run / "ir" / f"{rail}.log") for rail in points}
    supply = max(figures["Supply voltage"] for figures in logs.values())
    if supply <= 0:
        raise Failure("no rail log gives a supply voltage")
    power = logs[next(iter(points))]["Total power"]

    lines = ["item\tvalue",
             f"run\t{run}",
             f"toml\t{Path(arguments.toml).resolve()}",
             f"corner\t{corner}",
             f"supply_v\t{supply:.3f}",
             f"power_mw\t{power * 1e3:.2f}"]
    for rail, rail_points in points.items():
        currents = point_currents(rail, rail_points, segments(run / "ir" / f"{rail}.current.csv"))
        expected = logs[rail]["Total power"] / supply * 1e3
        total = sum(currents)
        if abs(total - expected) > TOLERANCE * expected:
            raise Failure(f"{rail}: feed points add up to {total:.2f} mA, "
                          f"the rail draws {expected:.2f} mA")
        largest = max(range(len(currents)), key=lambda index: currents[index])
        x, y = rail_points[largest]
        print(f"feed_currents: {rail} {total:.2f} mA at {len(currents)} points "
              f"(rail {expected:.2f} mA), largest {currents[largest]:.2f} mA at {x:.3f}, {y:.3f}")

        lines += [f"{rail}.sum_ma\t{total:.3f}",
                  f"{rail}.rail_ma\t{expected:.3f}",
                  f"{rail}.mean_ma\t{total / len(currents):.3f}",
                  f"{rail}.largest_ma\t{currents[largest]:.3f}",
                  f"{rail}.largest_x\t{x:.3f}",
                  f"{rail}.largest_y\t{y:.3f}"]
        drop, limit, instance, x, y = drops[rail]
        lines += [f"{rail}.drop_pct\t{drop}",
                  f"{rail}.limit_pct\t{limit}",
                  f"{rail}.worst_at\t{instance}",
                  f"{rail}.worst_x\t{x}",
                  f"{rail}.worst_y\t{y}"]
        for (x, y), current in zip(rail_points, currents):
            lines.append(f"{rail}.feed\t{x:.3f}\t{y:.3f}\t{current:.3f}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"feed_currents: {failure}", file=sys.stderr)
        sys.exit(1)
