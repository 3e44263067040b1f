#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py: tables of the integration notes from a sign-off run
# ==============================================================================
#
# python3 scripts/integration_tables.py --timing SS.tsv TT.tsv FF.tsv \
#     --feeds FEEDS.tsv [FEEDS.tsv ...]

import argparse
import sys
import textwrap
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]

INTERFACES = [
    ("literal", "literal input", "``lit_data``, ``lit_valid``, ``lit_ready``"),
    ("table", "table load", "``tbl_data``, ``tbl_valid``, ``tbl_ready``"),
    ("packed", "packed output", "``pk_tready``, ``pk_tdata``, ``pk_tvalid``, ``pk_tlast``"),
    ("ring", "ring", "``ring_si``, ``ring_shift``, ``ring_update``, ``ring_so``"),
    ("scan", "scan", "``scan_en``, ``scan_in``, ``scan_out``"),
]


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

class Figures:
    def __init__(self, path):
        self.path = path
        self.values = {}
        self.feeds = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise Failure(f"{path} is not text")
        if not lines or lines[0] != "item\tvalue":
            raise Failure(f"{path} is not a table of figures")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) == 4 and fields[0].endswith(".feed"):
                rail = fields[0][:-len(".feed")]
                self.feeds.setdefault(rail, []).append(tuple(self.number(field, f"line {number}")
                                                             for field in fields[1:]))
            elif len(fields) == 2 and fields[0] in self.values:
                raise Failure(f"{path}:{number}: {fields[0]} is given twice")
            elif len(fields) == 2:
                self.values[fields[0]] = fields[1]
            else:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")

    def number(self, text, where):
        try:
            return float(text)
        except ValueError:
            raise Failure(f"{self.path}, {where}: '{text}' is not a number")

    def text(self, item):
        if item not in self.values:
            raise Failure(f"{self.path} has no {item}")
        return self.values[item]

    def __getitem__(self, item):
        return self.number(self.text(item), item)


def by_corner(paths, kind):
    found = {}
    for path in paths:
        figures = Figures(path)
        corner = figures.text("corner")
        if corner in found:
            raise Failure(f"{path} and {found[corner].path} are both {kind} at {corner}")
        found[corner] = figures
    return found


# ------------------------------------------------------------------------------
# Simple tables
# ------------------------------------------------------------------------------

def table(title, header, rows):
    """Each cell is a list of lines; a row takes as many lines as its tallest cell."""
    columns = len(header[0])
    widths = [max(len(line) for row in header + rows for line in row[column]) for column in range(columns)]
    rule = "  ".join("=" * width for width in widths)

    def lines_of(row):
        height = max(len(cell) for cell in row)
        for index in range(height):
            cells = [cell[index] if index < len(cell) else "" for cell in row]
            yield "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = [f".. table:: {title}", ""]
    body = [rule]
    for row in header:
        body += lines_of(row)
    body.append(rule)
    for row in rows:
        body += lines_of(row)
    body.append(rule)
    out += ["   " + line if line else "" for line in body]
    return "\n".join(out)


def ps(value):
    return f"{value:,.1f}"


def budget(value):
    return f"{value:,.0f}" if value == round(value) else f"{value:,.1f}"


def span(low, high):
    return f"{ps(low)} to {ps(high)}"


# ------------------------------------------------------------------------------
# Clocks, SRAMs and ports
# ------------------------------------------------------------------------------

def insertion_table(timing):
    header = [[["Corner"], ["``clk`` mean"], ["``clk`` range"], ["``ring_clk`` mean"], ["``ring_clk`` range"]]]
    rows = []
    for corner, figures in timing.items():
        rows.append([[corner], [ps(figures["clk.mean"])], [span(figures["clk.min"], figures["clk.max"])],
                     [ps(figures["ring_clk.mean"])], [span(figures["ring_clk.min"], figures["ring_clk.max"])]])
    slow = timing["SS"]
    note = (f".. {slow['clk.count']:,.0f} registers on clk and {slow['ring_clk.count']:,.0f} on ring_clk, "
            f"clk spread at SS {ps(slow['clk.max'] - slow['clk.min'])} ps")
    return table("Clock insertion delay at the registers (ps)", header, rows) + "\n\n" + note


def sram_table(timing):
    header = [[["Corner"], ["Arrival"], ["Ahead of the mean", "register arrival"], ["Mean lead"]]]
    rows = []
    for corner, figures in timing.items():
        rows.append([[corner], [span(figures["sram.min"], figures["sram.max"])],
                     [span(figures["sram.lead_min"], figures["sram.lead_max"])], [ps(figures["sram.lead_mean"])]])
    return table("SRAM clock arrival (ps)", header, rows)


def port_table(timing):
    slow, fast = timing["SS"], timing["FF"]
    header = [[["Interface"], ["Input", "delay"], ["Output", "delay"], ["Setup at SS,", "in / out"],
               ["Hold at FF,", "in / out"], ["Ports"]]]
    rows = []
    for key, label, ports in INTERFACES:
        setup = f"{ps(slow[f'{key}.in.setup'])} / {ps(slow[f'{key}.out.setup'])}"
        hold = f"{ps(fast[f'{key}.in.hold'])} / {ps(fast[f'{key}.out.hold'])}"
        rows.append([[label], [budget(slow[f"{key}.in.delay"])], [budget(slow[f"{key}.out.delay"])],
                     [setup], [hold], textwrap.wrap(ports, 32)])
    return table("Port budgets and slack inside the block (ps)", header, rows)


# ------------------------------------------------------------------------------
# Supply current
# ------------------------------------------------------------------------------

def supply_table(feeds):
    rails = list(next(iter(feeds.values())).feeds)
    power_rail = rails[0]
    header = [[["Corner"], ["Supply", "(V)"], ["Power", "(mW)"], ["Rail", "(mA)"], ["Mean", "feed", "(mA)"]]
              + [[f"Largest {rail} feed", "(mA, at x, y in um)"] for rail in rails]]
    rows = []
    for corner, figures in feeds.items():
        if list(figures.feeds) != rails:
            raise Failure(f"{figures.path} has the rails {list(figures.feeds)}, not {rails}")
        row = [[corner], [f"{figures['supply_v']:.2f}"], [f"{figures['power_mw']:.1f}"],
               [f"{figures[f'{power_rail}.sum_ma']:.1f}"], [f"{figures[f'{power_rail}.mean_ma']:.2f}"]]
        for rail in rails:
            row.append([f"{figures[f'{rail}.largest_ma']:.2f} at {figures[f'{rail}.largest_x']:.1f}, "
                        f"{figures[f'{rail}.largest_y']:.1f}"])
        rows.append(row)
    return table("Supply current on the workload", header, rows)


def feed_grid(rail, corner, points):
    columns = sorted({x for x, y, current in points})
    lines = sorted({y for x, y, current in points}, reverse=True)
    current_at = {(x, y): current for x, y, current in points}
    header = [[["Row y (um)"]] + [[f"{x:.1f}"] for x in columns]]
    rows = []
    for y in lines:
        if any((x, y) not in current_at for x in columns):
            raise Failure(f"the {rail} feed points do not form a grid of rows and columns")
        rows.append([[f"{y:.3f}"]] + [[f"{current_at[(x, y)]:.2f}"] for x in columns])
    return table(f"{rail} feed current at {corner} (mA)", header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--feeds", nargs="+", required=True)
    arguments = parser.parse_args()

    timing = by_corner(arguments.timing, "timing figures")
    missing = [corner for corner in CORNERS if corner not in timing]
    if missing:
        raise Failure(f"no timing figures at {', '.join(missing)}")
    timing = {corner: timing[corner] for corner in CORNERS}
    if len({figures.text("run") for figures in timing.values()}) != 1:
        raise Failure("the timing figures come from more than one run")
    feeds = by_corner(arguments.feeds, "feed currents")
    for figures in feeds.values():
        if not figures.feeds:
            raise Failure(f"{figures.path} holds no feed currents")
    feeds = {corner: feeds[corner] for corner in CORNERS + sorted(set(feeds) - set(CORNERS)) if corner in feeds}

    runs = [f"{figures.text('run')} (timing {corner})" for corner, figures in timing.items()]
    runs += [f"{figures.text('run')} (drop {corner})" for corner, figures in feeds.items()]
    tables = [f".. Read from {', '.join(runs)}",
              insertion_table(timing), sram_table(timing), port_table(timing), supply_table(feeds)]

    # Feed grids at the corner of the largest current
    highest = max(feeds, key=lambda corner: feeds[corner][f"{list(feeds[corner].feeds)[0]}.sum_ma"])
    for rail, points in feeds[highest].feeds.items():
        tables.append(feed_grid(rail, highest, points))
    print("\n\n".join(tables))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"integration_tables: {failure}", file=sys.stderr)
        sys.exit(1)
