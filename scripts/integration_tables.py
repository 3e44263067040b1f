#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py: figures of the integration notes from a release run
# ==============================================================================
#
# python3 scripts/integration_tables.py [--level l8] --run release-06 \
#     [--grades NAME ...] --timing TSV ... --feeds TSV ... --reference SDC ... \
#     --notes doc/integration.rst [--layout build/eco/flow/14_final.def] \
#     [--chains CHAINS.txt --spares SPARES.txt --floorplan FLOORPLAN.txt --handoff SLACK.tsv]

import argparse
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path

from text_files import Failure, read_text

CORNERS = ["SS", "TT", "FF"]
SESSIONS = ["signoff", "model"]
CLOCKS = ["clk", "ring_clk"]
LAYOUT = "build/eco/flow/14_final.def"

# The model session must give the sign-off run's own register arrival once
# the drivers are back, so the signoff session is held to the run's figure.
ARRIVAL_TOLERANCE_PS = 0.1

# Each level writes the blocks whose names carry its prefix and leaves the
# others as they stand. The derivative's hand-off SDC is also held to the
# layout that the runs judged, because its sign-off run need not read it.
# The derivative's pins, scan chains, spares and hand-off timing are written
# too, from that layout, its reports and the timing of its views.
LEVELS = {
    "packer": {"prefix": "", "lanes": 12, "layout": "ECO layout", "release_bars": True,
               "unjudged_sdc": False, "sessions": "3.2", "positions": "7.1", "layout_figures": False},
    "l8": {"prefix": "l8-", "lanes": 8, "layout": "derivative's layout", "release_bars": False,
           "unjudged_sdc": True, "sessions": "13.5", "positions": "13.10",
           "figures": "13.5, 13.7, 13.11, 13.12 and 13.14", "rebuild": "13.14", "layout_figures": True},
}
LAYOUT_INPUTS = ["chains", "spares", "floorplan", "handoff"]

INTERFACES = [
    ("literal", "literal input", "``lit_data``, ``lit_valid``", "``lit_ready``"),
    ("table", "table load", "``tbl_data``, ``tbl_valid``", "``tbl_ready``"),
    ("packed", "packed output", "``pk_tready``", "``pk_tdata``, ``pk_tvalid``, ``pk_tlast``"),
    ("ring", "ring", "``ring_si``, ``ring_shift``, ``ring_update``", "``ring_so``"),
    ("scan", "scan", "``scan_en``, ``scan_in[0:14]``", "``scan_out[0:14]``"),
]

BEGIN = re.compile(r"^\.\. begin figures (\S+)$")
REFERENCE_MOVED = re.compile(
    r"Port delays of (\w+) count from the clock pin of (\S+)\. Its clock arrives ([-0-9.]+) ps \(early\) "
    r"and ([-0-9.]+) ps \(late\) after that of the register nearest the mean clock arrival, within "
    r"([0-9.]+) ps at each of the corners")
REFERENCE_AT = re.compile(
    r"Port delays of (\w+) count from the clock pin of (\S+), whose arrival lies within ([0-9.]+) ps of "
    r"that of the register nearest the mean clock arrival at each of the corners")
CLOCK_PERIOD = re.compile(r"^create_clock -name clk -period ([0-9.]+) ", re.M)
HANDOFF_SDC = re.compile(r"(^|/)views/.*\.sdc$")
LITERAL_DELAYS = re.compile(
    r"^set_(input|output)_delay -clock clk -reference_pin \[get_pins \{(\S+)/CLK\}\] -max ([0-9.]+) "
    r"\[get_ports (\{lit_data\* lit_valid\}|lit_ready)\]$", re.M)


# Scan chains: the ring's chain and the shift period
RING_CHAIN = 15
SHIFT_PERIOD_NS = 10.0

VIEW_KINDS = ["setup", "output_setup", "hold", "output_hold"]
MODES = ["func", "shift"]

FLOORPLAN_SPARES = re.compile(
    r"^check_floorplan: (\d+) spares in (\d+) clusters, ([0-9.]+)% of (\d+) cells, "
    r"every register within ([0-9.]+) um of a cluster$", re.M)
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

class Figures:
    def __init__(self, path):
        self.path = path
        self.values = {}
        self.feeds = {}
        lines = read_text(path).splitlines()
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


class Report:
    def __init__(self, run):
        self.path = Path(run) / "report.json"
        try:
            report = json.loads(read_text(self.path))
        except json.JSONDecodeError:
            raise Failure(f"cannot parse {self.path}")
        try:
            self.name = report["name"]
            self.verdict = report["verdict"]
            self.release = report["release"]
            self.inputs = report["inputs"]
            self.figures = report["figures"]
        except KeyError as error:
            raise Failure(f"{self.path} has no {error}")

    def input(self, path):
        if path not in self.inputs:
            raise Failure(f"{self.path} gives no checksum of {path}")
        return self.inputs[path]

    def figure(self, name):
        if name not in self.figures:
            raise Failure(f"{self.path} has no figure {name}")
        return self.figures[name]


class Layout:
    """Die, signal pins and cells of the final DEF that the runs judged."""

    def __init__(self, path, checksum):
        try:
            data = Path(path).read_bytes()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        if hashlib.sha256(data).hexdigest() != checksum:
            raise Failure(f"{path} differs from the layout that the runs judged")
        self.path = path
        self.text = data.decode(errors="replace")
        self.cells = {name.replace("\\", ""): master
                      for name, master in re.findall(r"^    - (\S+) (\S+)", self.section("COMPONENTS"), re.M)}
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", self.text, re.M)
        if not units or not die:
            raise Failure(f"{path} has no units or die area")
        self.scale = float(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.signal_pins = None

    def section(self, name):
        begin, end = self.text.find(f"\n{name} "), self.text.find(f"\nEND {name}")
        if begin < 0 or end < begin:
            raise Failure(f"{self.path} has no {name} section")
        return self.text[begin:end]

    def pins(self):
        """Signal pins by name: layer and shape in um, from their placed points."""
        if self.signal_pins is not None:
            return self.signal_pins
        self.signal_pins = {}
        for name, body in re.findall(r"^    - (\S+) (\+ NET .*?);", self.section("PINS"), re.M | re.S):
            if "+ SPECIAL" in body:
                continue
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            point = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", body)
            if len(shapes) != 1 or len(point) != 1 or point[0][2] != "N":
                raise Failure(f"{self.path}: pin {name} is not one shape placed with orientation N")
            layer, *box = shapes[0]
            x, y = int(point[0][0]), int(point[0][1])
            left, bottom, right, top = (int(box[0]) + x, int(box[1]) + y, int(box[2]) + x, int(box[3]) + y)
            self.signal_pins[name] = (layer, tuple(value / self.scale for value in (left, bottom, right, top)))
        return self.signal_pins


class Release:
    """Every figure file of the run, by grade, session and corner."""

    def __init__(self, timing_paths, feed_paths, layout, level, grades=None):
        self.layout_path = layout
        self.level = level
        self.reports = {}
        self.timing = {}
        self.feeds = {}
        for path in timing_paths:
            figures = Figures(path)
            report = self.report(figures.text("run"))
            key = (figures.text("session"), figures.text("corner"))
            if key[0] not in SESSIONS or key[1] not in CORNERS:
                raise Failure(f"{path} is of session {key[0]} at {key[1]}")
            grade = self.timing.setdefault(report.name, {})
            if key in grade:
                raise Failure(f"{path} and {grade[key].path} are both {report.name} {key[0]} at {key[1]}")
            grade[key] = figures
        for path in feed_paths:
            figures = Figures(path)
            report = self.report(figures.text("run"))
            if not figures.feeds:
                raise Failure(f"{path} holds no feed currents")
            grade = self.feeds.setdefault(report.name, {})
            corner = figures.text("corner")
            if corner in grade:
                raise Failure(f"{path} and {grade[corner].path} are both {report.name} feeds at {corner}")
            grade[corner] = figures

        self.grades = sorted(self.timing, key=lambda grade: -self.period(grade))
        if grades is not None and sorted(grades) != sorted(self.timing):
            raise Failure(f"timing figures of {sorted(self.timing)}, not of the grades {sorted(grades)}")
        if sorted(self.feeds) != sorted(self.timing):
            raise Failure(f"timing figures of {sorted(self.timing)} but feed currents of {sorted(self.feeds)}")
        for grade in self.grades:
            missing = [f"{session} at {corner}" for session in SESSIONS for corner in CORNERS
                       if (session, corner) not in self.timing[grade]]
            missing += [f"feeds at {corner}" for corner in CORNERS if corner not in self.feeds[grade]]
            if missing:
                raise Failure(f"{grade} has no figures of {', '.join(missing)}")
        self.check()

    def report(self, run):
        if run not in self.reports:
            self.reports[run] = Report(run)
        return self.reports[run]

    def period(self, grade):
        periods = {figures["clk.period"] for figures in self.timing[grade].values()}
        if len(periods) != 1:
            raise Failure(f"{grade} is timed at the clk periods {sorted(periods)}")
        return periods.pop()

    def signoff_report(self, grade):
        runs = {figures.text("run") for figures in self.timing[grade].values()}
        if len(runs) != 1:
            raise Failure(f"the timing figures of {grade} come from {len(runs)} runs")
        return self.report(runs.pop())

    # --------------------------------------------------------------------------
    # One layout, signed off, reproduced
    # --------------------------------------------------------------------------

    def check(self):
        layouts = {run: report.input(self.layout_path) for run, report in self.reports.items()}
        if len(set(layouts.values())) != 1:
            raise Failure("the runs judged different layouts: "
                          + ", ".join(f"{run} {checksum[:12]}" for run, checksum in sorted(layouts.items())))
        self.layout = next(iter(layouts.values()))

        for grade in self.grades:
            report = self.signoff_report(grade)
            if report.verdict != "PASS" or (self.level["release_bars"] and not report.release):
                raise Failure(f"{report.path} is {report.verdict}, release bars {report.release}, not a release PASS")
            for corner in CORNERS:
                signoff = self.timing[grade][("signoff", corner)]
                model = self.timing[grade][("model", corner)]
                bits = signoff["literal.in.ports"] - 1
                if bits != 8 * self.level["lanes"]:
                    raise Failure(f"{signoff.path}: lit_data has {bits:.0f} bits, not {8 * self.level['lanes']} "
                                  f"({self.level['lanes']} lanes)")
                for clock in CLOCKS:
                    judged = report.figure(f"clock_arrival_{clock}_func_{corner}_ns") * 1e3
                    if abs(signoff[f"{clock}.mean"] - judged) > ARRIVAL_TOLERANCE_PS:
                        raise Failure(f"{signoff.path}: {clock} mean {signoff[f'{clock}.mean']:.3f} ps, "
                                      f"the run judged {judged:.3f} ps")
                    if signoff[f"{clock}.count"] != model[f"{clock}.count"]:
                        raise Failure(f"{grade} at {corner}: {clock} registers differ between the sessions")

    def timed(self, grade, corner, session):
        return self.timing[grade][(session, corner)]

    def judged_layout(self):
        if not hasattr(self, "layout_file"):
            self.layout_file = Layout(self.layout_path, self.layout)
        return self.layout_file


# ------------------------------------------------------------------------------
# Text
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


# A number stays on the line of its unit, and a literal on one line.
UNIT = re.compile(r"(\d) (ps|mV|mA|mW|um|V)\b")


def paragraph(text):
    text = UNIT.sub(lambda match: f"{match.group(1)}\0{match.group(2)}", " ".join(text.split()))
    text = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines = textwrap.fill(text, 75, break_on_hyphens=False, break_long_words=False)
    return lines.replace("\0", " ")


def ps(value):
    return f"{value:,.1f}"


def budget(value):
    return f"{value:,.0f}" if value == round(value) else f"{value:,.1f}"


def span(low, high, form=ps):
    return f"{form(low)} to {form(high)}"


def grade_name(release, grade):
    return f"{release.period(grade):.0f} ps"


def count(value):
    return f"{value:,.0f}"


# ------------------------------------------------------------------------------
# Blocks of the notes
# ------------------------------------------------------------------------------

def sources_block(release, run):
    names = " and ".join(f"``{grade}`` ({grade_name(release, grade)})" for grade in release.grades)
    sizes = {tuple(release.signoff_report(grade).figure(f"{area}_{side}_um")
                   for area in ("die", "core") for side in ("width", "height")) for grade in release.grades}
    if len(sizes) != 1:
        raise Failure(f"the sign-off runs give the die and core sizes {sorted(sizes)}")
    die_width, die_height, core_width, core_height = sizes.pop()
    if release.level["prefix"]:
        level = release.level
        bars = ("at the release bars" if all(release.signoff_report(grade).release for grade in release.grades)
                else "without the release bars")
        return paragraph(f"""The {level['layout']} has a die of {die_width:.2f} um by {die_height:.2f} um
            and a core of {core_width:.2f} um by {core_height:.2f} um. The figures of sections
            {level['figures']} are from run {run}: the sign-off run {names}, SIGNOFF PASS {bars}, and
            its runs of the drop check alone at SS and FF. Every one of them judged the same layout,
            whose final DEF has the SHA-256 checksum {release.layout[:16]}. ``make
            integration-notes`` writes them into these notes from those runs (section
            {level['rebuild']}).""")
    return paragraph(f"""The ECO layout has a die of {die_width:.2f} um by {die_height:.2f} um and a
        core of {core_width:.2f} um by {core_height:.2f} um. The figures of sections 3, 4, 7 and
        11.1 are from run {run}, a release run: the sign-off runs {names}, both
        SIGNOFF PASS at the release bars, and their runs of the drop check alone at SS and FF.
        Every one of them judged the same ECO layout, whose final DEF has the SHA-256 checksum
        {release.layout[:16]}. ``make integration-notes`` writes them into these notes from those
        runs (section 10).""")


def insertion_block(release, run):
    header = [[["Grade"], ["Corner"], ["``clk``", "mean"], ["``clk``", "min"], ["``clk``", "max"],
               ["``ring_clk``", "mean"], ["``ring_clk``", "min"], ["``ring_clk``", "max"]]]
    rows = []
    for grade in release.grades:
        for corner in CORNERS:
            model = release.timed(grade, corner, "model")
            row = [[grade_name(release, grade)], [corner]]
            for clock in CLOCKS:
                row += [[ps(model[f"{clock}.{kind}"])] for kind in ("mean", "min", "max")]
            rows.append(row)

    first = release.grades[0]
    model = release.timed(first, "SS", "model")
    signoff = release.timed(first, "SS", "signoff")
    driver = signoff["clk.mean"] - model["clk.mean"]
    ring_driver = signoff["ring_clk.mean"] - model["ring_clk.mean"]
    spread = max(abs(release.timed(grade, corner, "model")[f"{clock}.{kind}"]
                     - release.timed(first, corner, "model")[f"{clock}.{kind}"])
                 for grade in release.grades for corner in CORNERS for clock in CLOCKS
                 for kind in ("mean", "min", "max"))
    agree = ("give the same figures to 0.001 ps" if spread < 0.0005
             else f"agree within {spread:.3f} ps")
    same = (f"The two grades {agree}, because the period does not move the clock tree."
            if len(release.grades) > 1 else "")
    every = "every corner and grade" if len(release.grades) > 1 else "every corner"
    each = "of each grade at each corner" if len(release.grades) > 1 else "at each corner"
    intro = paragraph(f"""The clock insertion delay {each} is listed below (run {run}).""")
    after = paragraph(f"""The ``clk`` figures cover {count(model['clk.count'])} registers, of
        which {count(model['clk.spares'])} are spare flip-flops, and the ``ring_clk`` figures
        {count(model['ring_clk.count'])}. {same} With the modelled driver, as the sign-off run counts
        them, the means at SS are {ps(signoff['clk.mean'])} ps for ``clk`` and
        {ps(signoff['ring_clk.mean'])} ps for ``ring_clk``, {ps(driver)} ps and {ps(ring_driver)} ps
        more, and they equal the sign-off run's own figures within {ARRIVAL_TOLERANCE_PS} ps at
        {every}. The spread of ``clk`` at SS is
        {ps(model['clk.max'] - model['clk.min'])} ps.""")
    return "\n\n".join([intro, table(f"Clock insertion delay at the registers, run {run} (ps)", header, rows),
                        after])


def sram_block(release, run):
    header = [[["Grade"], ["Corner"], ["Arrival"], ["Ahead of the mean", "register arrival"], ["Mean lead"]]]
    rows = []
    for grade in release.grades:
        for corner in CORNERS:
            model = release.timed(grade, corner, "model")
            rows.append([[grade_name(release, grade)], [corner], [span(model["sram.min"], model["sram.max"])],
                         [span(model["sram.lead_min"], model["sram.lead_max"])], [ps(model["sram.lead_mean"])]])
    intro = paragraph(f"""How early the {count(model['sram.count'])} SRAMs are clocked is listed
        below, read in the sessions of section {release.level['sessions']} and counted the same way
        (run {run}).""")
    return "\n\n".join([intro, table(f"SRAM clock arrival, run {run} (ps)", header, rows)])


def ports_block(release, run):
    each = "for each grade, at every corner" if len(release.grades) > 1 else "at every corner"
    parts = [paragraph(f"""The port delays and the worst slack that remains inside the block are
        listed below {each}, from the sign-off run's own timing session with the modelled drivers
        (run {run}). The minimum delays are all 0.""")]
    worst = []
    for grade in release.grades:
        header = [[["Interface"], ["Ports"], ["Delay"], ["Setup", "SS"], ["Setup", "TT"], ["Setup", "FF"],
                   ["Hold", "SS"], ["Hold", "TT"], ["Hold", "FF"]]]
        rows = []
        for key, label, inputs, outputs in INTERFACES:
            for direction, ports in (("in", inputs), ("out", outputs)):
                timed = {corner: release.timed(grade, corner, "signoff") for corner in CORNERS}
                delays = {timed[corner][f"{key}.{direction}.delay"] for corner in CORNERS}
                if len(delays) != 1:
                    raise Failure(f"{grade}: the {key} {direction} delay differs between corners")
                row = [[label if direction == "in" else ""], textwrap.wrap(ports, 30), [budget(delays.pop())]]
                for check in ("setup", "hold"):
                    for corner in CORNERS:
                        slack = timed[corner][f"{key}.{direction}.{check}"]
                        worst.append((slack, check, corner, grade, ports))
                        row.append([ps(slack)])
                rows.append(row)
        parts.append(table(f"Port delays and slack inside the block at {grade_name(release, grade)}, "
                           f"run {run} (ps)", header, rows))

    def worst_of(check):
        found = [min(entry for entry in worst if entry[1] == check and entry[3] == grade)
                 for grade in release.grades]
        places = {(" or ".join(ports.split(", ")), corner) for slack, check, corner, grade, ports in found}
        if len(found) == 1:
            ports, corner = places.pop()
            return f"{ps(found[0][0])} ps, on {ports} at {corner}"
        if len(places) == 1:
            ports, corner = places.pop()
            if len({ps(entry[0]) for entry in found}) == 1:
                return f"{ps(found[0][0])} ps at both grades, on {ports} at {corner}"
            slacks = " and ".join(f"{ps(slack)} ps at {grade_name(release, grade)}"
                                  for slack, check, corner, grade, ports in found)
            return f"{slacks}, both on {ports} at {corner}"
        return " and ".join(f"{ps(slack)} ps at {grade_name(release, grade)} ({ports}, {corner})"
                            for slack, check, corner, grade, ports in found)

    parts.append(paragraph(f"""The worst setup slack at a port is {worst_of('setup')}. The worst
        hold slack at a port is {worst_of('hold')}."""))
    return "\n\n".join(parts)


def signoff_runs(release):
    return "sign-off runs" if len(release.grades) > 1 else "sign-off run"


def feed_span(figures, rail):
    currents = [current for x, y, current in figures.feeds[rail]]
    return span(min(currents), max(currents), lambda value: f"{value:.2f}")


def supply_block(release, run):
    rails = list(release.feeds[release.grades[0]]["SS"].feeds)
    header = [[["Grade"], ["Corner"], ["Supply", "(V)"], ["Power", "(mW)"], ["Rail", "(mA)"],
               ["Mean feed", "(mA)"]] + [[f"{rail} feeds", "(mA)"] for rail in rails]]
    rows = []
    for grade in release.grades:
        for corner in CORNERS:
            figures = release.feeds[grade][corner]
            if list(figures.feeds) != rails:
                raise Failure(f"{figures.path} has the rails {list(figures.feeds)}, not {rails}")
            row = [[grade_name(release, grade)], [corner], [f"{figures['supply_v']:.2f}"],
                   [f"{figures['power_mw']:.1f}"], [f"{figures[f'{rails[0]}.sum_ma']:.1f}"],
                   [f"{figures[f'{rails[0]}.mean_ma']:.2f}"]]
            row += [[feed_span(figures, rail)] for rail in rails]
            rows.append(row)
    intro = paragraph(f"""The current of each rail on the workload is listed below, with the
        range of its feed points (run {run}: TT from the {signoff_runs(release)}, SS and FF from the
        drop runs).""")
    return "\n\n".join([intro, table(f"Supply current on the workload, run {run}", header, rows)])


def feeds_block(release, run):
    parts = [paragraph(f"""The current of each feed point is listed below, for VDD and then for
        VSS, at the positions of section {release.level['positions']} in die coordinates (run
        {run}).""")]
    rails = list(release.feeds[release.grades[0]]["SS"].feeds)
    extremes = []
    for rail in rails:
        points = None
        columns = []
        for grade in release.grades:
            for corner in CORNERS:
                figures = release.feeds[grade][corner]
                positions = [(x, y) for x, y, current in figures.feeds[rail]]
                if points is None:
                    points = positions
                elif positions != points:
                    raise Failure(f"{figures.path}: the {rail} feed points differ from the other runs'")
                columns.append([current for x, y, current in figures.feeds[rail]])
                extremes += [(current, rail, x, y, grade, corner) for x, y, current in figures.feeds[rail]]
        header = [[["x (um)"], ["y (um)"]] + [[grade_name(release, grade), corner]
                                             for grade in release.grades for corner in CORNERS]]
        rows = []
        for index, (x, y) in enumerate(points):
            rows.append([[f"{x:.3f}"], [f"{y:.3f}"]] + [[f"{column[index]:.2f}"] for column in columns])
        parts.append(table(f"{rail} feed current, run {run} (mA)", header, rows))

    def where(entry):
        current, rail, x, y, grade, corner = entry
        return (f"{current:.2f} mA ({rail} at {x:.3f}, {y:.3f} um, "
                f"{grade_name(release, grade)}, {corner})")

    parts.append(paragraph(f"""The largest feed current is {where(max(extremes))}, and the
        smallest {where(min(extremes))}."""))
    return "\n\n".join(parts)


def drop_block(release, run):
    rails = list(release.feeds[release.grades[0]]["SS"].feeds)
    header = [[["Grade"], ["Corner"], ["Limit", "(mV)"]] + [[f"Block, {rail}"] for rail in rails]
              + [[f"Parent, {rail}"] for rail in rails]]
    rows = []
    shares = []
    for grade in release.grades:
        for corner in CORNERS:
            figures = release.feeds[grade][corner]
            supply = figures["supply_v"] * 1e3
            limits = {figures[f"{rail}.limit_pct"] for rail in rails}
            if len(limits) != 1:
                raise Failure(f"{figures.path}: the rails have the limits {sorted(limits)}")
            limit = limits.pop()
            row = [[grade_name(release, grade)], [corner], [f"{limit * supply / 100:.1f}"]]
            for rail in rails:
                drop = figures[f"{rail}.drop_pct"]
                row.append([f"{drop * supply / 100:.2f} mV, {drop:.2f}%"])
            for rail in rails:
                share = limit - figures[f"{rail}.drop_pct"]
                shares.append((share, rail, grade, corner, figures))
                row.append([f"{share * supply / 100:.2f} mV, {share:.2f}%"])
            rows.append(row)

    share, rail, grade, corner, figures = min(shares)
    supply = figures["supply_v"] * 1e3
    limit = figures[f"{rail}.limit_pct"]
    drop = figures[f"{rail}.drop_pct"]
    intro = paragraph(f"""The static drop inside the block and the share that it leaves to the
        parent are listed below (run {run}: TT from the {signoff_runs(release)}, SS and FF from the
        drop runs).""")
    after = paragraph(f"""The parent's share of a rail is the limit less the block's worst drop
        on that rail, as the drop check of the run judged it from the ideal feed points to the
        worst cell or SRAM pin, both taken as a percentage of the corner's supply. The smallest
        share is that of {rail} at {grade_name(release, grade)} and {corner}: {limit:g}% of
        {supply:.0f} mV is {limit * supply / 100:.2f} mV, the block's worst drop is
        {drop * supply / 100:.2f} mV ({drop:.2f}%, at ``{figures.text(f'{rail}.worst_at')}``), and
        {share * supply / 100:.2f} mV ({share:.2f}% of {rail}) remain. That is the parent's budget
        for its own drop from the chip supply to the feed points at that corner.""")
    return "\n\n".join([intro, table(f"Static drop and the share left to the parent, run {run}", header, rows),
                        after])


def handoff_sdc(release, grade, texts):
    """The hand-off SDC of a grade, and whether the grade's run read it."""
    report = release.signoff_report(grade)
    names = [path for path in texts if path in report.inputs]
    if len(names) == 1:
        if hashlib.sha256(texts[names[0]].encode()).hexdigest() != report.input(names[0]):
            raise Failure(f"{names[0]} differs from the file that {report.path} judged")
        return names[0], True
    judged = [path for path in report.inputs if HANDOFF_SDC.search(path)]
    if names or judged or not release.level["unjudged_sdc"]:
        raise Failure(f"{report.path} names {len(names)} of the hand-off SDC files {list(texts)}, not one")
    periods = []
    for path, text in texts.items():
        match = CLOCK_PERIOD.search(text)
        if not match:
            raise Failure(f"{path} creates no clock clk")
        if float(match.group(1)) == release.period(grade):
            periods.append(path)
    if len(periods) != 1:
        raise Failure(f"{len(periods)} of the hand-off SDC files {list(texts)} clock clk at "
                      f"{grade_name(release, grade)}, not one")
    return periods[0], False


def layout_cells(release):
    """Instance names of the layout, once it is the one that the runs judged."""
    return set(release.judged_layout().cells)


def distances(early, late):
    if early.startswith("-") and late.startswith("-"):
        return f"{early[1:]} ps (early) and {late[1:]} ps (late) before"
    return f"{early} ps (early) and {late} ps (late) after"


def references(path, text):
    comment = " ".join(line[1:].strip() for line in text.splitlines() if line.startswith("#"))
    moved = REFERENCE_MOVED.search(comment)
    fixed = REFERENCE_AT.search(comment)
    delays = dict((kind, (register, float(delay))) for kind, register, delay, ports
                  in LITERAL_DELAYS.findall(text))
    if not moved or moved.group(1) != "clk" or not fixed or fixed.group(1) != "ring_clk" or len(delays) != 2:
        raise Failure(f"{path}: unparsed reference comment or literal port delays")
    return moved.groups()[1:], fixed.groups()[1:], delays


def reference_block(release, run, sdc_paths):
    texts = {path: read_text(path) for path in sdc_paths}
    parsed = {path: references(path, text) for path, text in texts.items()}
    if release.level["unjudged_sdc"]:
        cells = layout_cells(release)
        for path, (moved, fixed, delays) in parsed.items():
            for name in {moved[0], fixed[0]} | {name for name, delay in delays.values()}:
                if name not in cells:
                    raise Failure(f"{path}: {name} is no cell of {release.layout_path}")
    found = {}
    judged = {}
    for grade in release.grades:
        path, judged[grade] = handoff_sdc(release, grade, texts)
        found[grade] = parsed[path]
    if len({repr(value) for value in found.values()}) != 1:
        raise Failure("the hand-off SDC files of the grades name different references or literal delays")
    (register, early, late, spread), (ring_register, ring_spread), delays = found[release.grades[0]]
    ring = ("which is each corner's choice" if float(ring_spread) == 0
            else f"within {ring_spread} ps of each corner's choice")
    if len(release.grades) > 1:
        closing = "The hand-off SDC of both grades names the same registers with the same distances"
    elif all(judged.values()):
        closing = "The sign-off run read this hand-off SDC"
    else:
        closing = (f"The sign-off run did not read the hand-off SDC, whose registers are cells of the "
                   f"layout that it judged and whose ``clk`` period is "
                   f"{grade_name(release, release.grades[0])}")
    return paragraph(f"""On the {release.level['layout']} the register is ``{register}``, whose clock
        arrives {distances(early, late)} each corner's choice, within {spread} ps, so the literal
        input's 613 ps reads as {delays['input'][1]:g} ps for inputs and {delays['output'][1]:g} ps
        for ``lit_ready``. The port delays of ``ring_clk`` count from ``{ring_register}``, {ring}.
        {closing} (run {run}).""")


# ------------------------------------------------------------------------------
# Blocks from the layout and its reports
# ------------------------------------------------------------------------------

def pin_groups(lanes):
    """Edge, layer, order, pins in that order, and how the table names them."""
    def chains(first, last):
        return [f"scan_{side}[{chain}]" for chain in range(first, last + 1) for side in ("in", "out")]

    bits = 8 * lanes
    return [
        ("west", "M4", "north to south", [f"lit_data[{bit}]" for bit in range(bits)] + ["lit_valid", "lit_ready"],
         f"``lit_data[0:{bits - 1}]``, ``lit_valid``, ``lit_ready``"),
        ("west", "M4", "north to south", [f"tbl_data[{bit}]" for bit in range(32)] + ["tbl_valid", "tbl_ready"],
         "``tbl_data[0:31]``, ``tbl_valid``, ``tbl_ready``"),
        ("east", "M4", "north to south",
         [f"pk_tdata[{bit}]" for bit in range(128)] + ["pk_tvalid", "pk_tlast", "pk_tready"],
         "``pk_tdata[0:127]``, ``pk_tvalid``, ``pk_tlast``, ``pk_tready``"),
        ("north", "M5", "west to east",
         chains(0, 7) + ["clk", "rst_n", "scan_en"] + chains(8, RING_CHAIN - 1) + chains(RING_CHAIN, RING_CHAIN),
         f"``scan_in[k]`` and ``scan_out[k]`` of chains 0 to 7, ``clk``, ``rst_n``, ``scan_en``, chains 8 "
         f"to {RING_CHAIN - 1}, chain {RING_CHAIN}"),
        ("south", "M5", "west to east", ["ring_clk", "ring_rst_n", "ring_si", "ring_shift", "ring_update", "ring_so"],
         "``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_shift``, ``ring_update``, ``ring_so``"),
    ]


def centre(box):
    left, bottom, right, top = box
    return (left + right) / 2, (bottom + top) / 2


def pins_block(release, run):
    layout = release.judged_layout()
    pins = layout.pins()
    die_left, die_bottom, die_right, die_top = layout.die
    on_edge = {"west": lambda box: box[0] == die_left, "east": lambda box: box[2] == die_right,
               "south": lambda box: box[1] == die_bottom, "north": lambda box: box[3] == die_top}
    groups = pin_groups(release.level["lanes"])
    grouped = [name for group in groups for name in group[3]]
    stray = sorted(set(pins) - set(grouped))
    if stray:
        raise Failure(f"{layout.path}: the pins {', '.join(stray[:4])} belong to no pin group")
    missing = [name for name in grouped if name not in pins]
    if missing:
        raise Failure(f"{layout.path} has no pin {', '.join(missing[:4])}")

    rows = []
    for edge, layer, order, names, text in groups:
        axis = 1 if edge in ("west", "east") else 0
        places = []
        for name in names:
            found, box = pins[name]
            x, y = centre(box)
            if found != layer:
                raise Failure(f"{layout.path}: pin {name} is on {found}, not {layer}")
            if not on_edge[edge](box):
                raise Failure(f"{layout.path}: pin {name} at x = {x:.3f} um, y = {y:.3f} um is not on the "
                              f"{edge} edge")
            places.append((x, y)[axis])
        # North to south runs down in y, west to east up in x.
        for index, (before, after) in enumerate(zip(places, places[1:])):
            if (after >= before) if axis else (after <= before):
                raise Failure(f"{layout.path}: pin {names[index + 1]} is out of order {order} after {names[index]}")
        coordinate = "y" if axis else "x"
        rows.append([[edge], [layer], [order], [f"{coordinate} = {places[0]:.3f} to {places[-1]:.3f}"],
                     textwrap.wrap(text, 35, break_on_hyphens=False, break_long_words=False)])

    sizes = {tuple(sorted((round(box[2] - box[0], 3), round(box[3] - box[1], 3)))) for layer, box in pins.values()}
    if len(sizes) != 1:
        raise Failure(f"{layout.path}: the signal pins have the shapes {sorted(sizes)} um")
    short, long = sizes.pop()

    def pitch(edge):
        places = sorted(centre(pins[name][1])[1] for group in groups if group[0] == edge for name in group[3])
        return (places[-1] - places[0]) / (len(places) - 1)

    def at(name):
        x, y = centre(pins[name][1])
        return f"x\0=\0{x:.3f} um"

    intro = paragraph(f"""The pin groups keep the edges, layers and order of section 2, with
        {8 * release.level['lanes']} literal pins in place of 96. They are listed below with the span of
        their centres in die coordinates, as the final DEF of the layout that run {run} judged places
        them. Each signal pin is a shape of {short:.3f} um by {long:.3f} um at the die edge.""")
    header = [[["Edge"], ["Layer"], ["Order"], ["Span of centres (um)"], ["Pins, in order"]]]
    after = paragraph(f"""The west pins stand about {pitch('west'):.2f} um apart and the east pins
        about {pitch('east'):.2f} um apart. ``clk`` lies at {at('clk')}, ``rst_n`` at {at('rst_n')} and
        ``scan_en`` at {at('scan_en')} on the north edge, and ``ring_clk`` at {at('ring_clk')} on the
        south edge.""")
    return "\n\n".join([intro, table("Pin groups of the derivative", header, rows), after])


def numbers(values):
    """Chain numbers, with runs of three or more as ranges."""
    parts = []
    run = [values[0]]
    for value in values[1:] + [None]:
        if value is not None and value == run[-1] + 1:
            run.append(value)
            continue
        parts += [f"{run[0]} to {run[-1]}"] if len(run) > 2 else [str(member) for member in run]
        run = [value]
    return ", ".join(parts)


def scan_flops(layout):
    return [name for name, master in layout.cells.items() if master.startswith("SDF")]


def spare_cells(layout):
    """Cells of each spare cluster in the layout, by cluster name."""
    clusters = {}
    for name, master in layout.cells.items():
        match = re.match(r"^(spare_\d+)_(\w+)$", name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = master
    return clusters


def chains_block(release, run, path):
    layout = release.judged_layout()
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        match = re.match(r"^chain (\d+) length (\d+) inversions (\d+)$", line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        chain, length, inversions = (int(value) for value in match.groups())
        if chain in chains:
            raise Failure(f"{path}:{number}: chain {chain} is given twice")
        chains[chain] = (length, inversions)
    if sorted(chains) != list(range(RING_CHAIN + 1)):
        raise Failure(f"{path} gives the chains {sorted(chains)}, not 0 to {RING_CHAIN}")
    flops = len(scan_flops(layout))
    total = sum(length for length, inversions in chains.values())
    if total != flops:
        raise Failure(f"{path}: the chains hold {count(total)} flip-flops, but {layout.path} has "
                      f"{count(flops)} scan flip-flops")

    # Chains of one clock, length and polarity share a row, the ring's last.
    kinds = {}
    for chain, (length, inversions) in sorted(chains.items()):
        clock = "ring_clk" if chain == RING_CHAIN else "clk"
        kinds.setdefault((clock, length, inversions % 2 == 1), []).append(chain)
    order = sorted(kinds, key=lambda kind: (kind[0] == "ring_clk", kinds[kind][0]))
    rows = []
    for kind in order:
        clock, length, inverting = kind
        rows.append([textwrap.wrap(numbers(kinds[kind]), 39), [f"``{clock}``"], [str(length)],
                     ["yes" if inverting else "no"]])
    longest = max(length for length, inversions in chains.values())
    spare_flops = sum(master.startswith("DFF") for cells in spare_cells(layout).values() for master in cells.values())

    intro = paragraph(f"""The chains of the derivative's layout are listed below, as the scan
        check traced them through the final DEF that run {run} judged (``make l8-check-scan``). The
        trace ends each chain at its own ``scan_in`` pin and finds every flip-flop of chain
        {RING_CHAIN} on ``ring_clk`` and those of the others on ``clk``.""")
    header = [[["Chains"], ["Clock"], ["Length"], ["Inverting"]]]
    after = paragraph(f"""The chains hold all {count(flops)} scan flip-flops of the layout. A full
        load takes {longest} shifts, or {longest * SHIFT_PERIOD_NS / 1e3:.2f} us at 100 MHz. The first
        stages of the four synchronizers and the {spare_flops} spare flip-flops are in no chain.""")
    return "\n\n".join([intro, table("Scan chains of the derivative", header, rows), after])


def spares_block(release, run, spares_path, floorplan_path):
    layout = release.judged_layout()
    lines = read_text(spares_path).splitlines()
    if not lines or lines[0].split() != ["cluster", "x_um", "y_um", "flavour", "slack_ps"]:
        raise Failure(f"{spares_path} is not a table of spare clusters")
    placed = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            if len(fields) != 5 or not re.match(r"^spare_\d+$", fields[0]) or fields[3] not in FLAVOURS:
                raise ValueError
            placed[fields[0]] = (fields[3], float(fields[4]))
        except ValueError:
            raise Failure(f"{spares_path}:{number}: unparsed line '{line}'")
    if not placed:
        raise Failure(f"{spares_path} lists no cluster")

    text = read_text(floorplan_path)
    found = FLOORPLAN_SPARES.findall(text)
    if len(found) != 1 or not re.search(r"^check_floorplan: pass$", text, re.M):
        raise Failure(f"{floorplan_path} is not the report of a passing floorplan check with one line of spares")
    spares, clusters, share, cells, reach = found[0]

    built = spare_cells(layout)
    if sorted(built) != sorted(placed) or len(built) != int(clusters):
        raise Failure(f"{layout.path} holds {len(built)} spare clusters, {spares_path} lists {len(placed)} and "
                      f"{floorplan_path} counts {clusters}")
    sizes = set()
    for cluster, members in built.items():
        tie = members.get("tie", "")
        if not tie.endswith(f"_{placed[cluster][0]}"):
            raise Failure(f"{layout.path}: the tie cell of {cluster} is {tie or 'missing'}, not of flavour "
                          f"{placed[cluster][0]}")
        sizes.add(len(members) - 1)
    if len(sizes) != 1 or min(sizes) * len(built) != int(spares):
        raise Failure(f"{layout.path}: the spare clusters hold {sorted(sizes)} cells besides the tie, and "
                      f"{floorplan_path} counts {spares} spares in {clusters} clusters")
    size = sizes.pop()

    rows = []
    for flavour in FLAVOURS:
        slacks = [slack for kind, slack in placed.values() if kind == flavour]
        if slacks:
            rows.append([[FLAVOURS[flavour]], [str(len(slacks))], [count(len(slacks) * size)],
                         [span(min(slacks), max(slacks))]])
    intro = paragraph(f"""The layout carries {len(built)} clusters of spare cells for later changes
        in metal and vias alone, each with the {size} cells and the tie cell of "Huffman Literal Packer:
        Design Plan", section 13.1, so {count(int(spares))} spare cells and {count(int(spares) + len(built))}
        with the ties. They are listed below by flavour, with the worst setup slack of the registers
        within reach of each cluster when it was placed.""")
    header = [[["Flavour"], ["Clusters"], ["Spare cells"], ["Worst slack within", "reach (ps)"]]]
    after = paragraph(f"""The floorplan check of the placed layout found every register within
        {float(reach):.1f} um of a cluster, and the spares {float(share):.1f}% of the {count(int(cells))}
        placed cells. The final DEF that run {run} judged holds the same clusters.""")
    return "\n\n".join([intro, table("Spare clusters of the derivative", header, rows), after])


def handoff_block(release, run, path):
    figures = Figures(path)
    grade = release.grades[0]
    report = release.signoff_report(grade)
    if Path(figures.text("run")).resolve() != report.path.parent.resolve():
        raise Failure(f"{path} compares the views with {figures.text('run')}, not with the sign-off run "
                      f"{report.path.parent}")
    tolerance = figures["tolerance_ps"]
    rows = []
    largest = []
    for mode in MODES:
        for corner in CORNERS:
            slacks = {(kind, side): figures[f"{mode}.{corner}.{kind}.{side}"]
                      for kind in VIEW_KINDS for side in ("signoff", "views")}
            differences = [(abs(slacks[(kind, "views")] - slacks[(kind, "signoff")]), kind) for kind in VIEW_KINDS]
            difference, kind = max(differences)
            if difference > tolerance:
                raise Failure(f"{path}: {mode} {corner} {kind} differs by {difference:.2f} ps, above "
                              f"{tolerance:g} ps")
            largest.append((difference, kind, mode, corner))
            row = [[mode], [corner]]
            for check in ("setup", "hold"):
                for side in ("signoff", "views"):
                    row.append([ps(min(slacks[(check, side)], slacks[(f"output_{check}", side)]))])
            row.append([f"{difference:.2f}"])
            rows.append(row)
    difference, kind, mode, corner = max(largest)
    intro = paragraph(f"""The hand-off netlist, SPEF and SDC were timed alone in OpenSTA at every
        mode and corner (``make l8-views-timing``), and their worst slacks are compared below with those
        of the sign-off run (run {run}). Setup and hold are the worst of the register and the output
        endpoints, and the difference is the largest of the four kinds of endpoint.""")
    header = [[["Mode"], ["Corner"], ["Setup,", "sign-off"], ["Setup,", "views"], ["Hold,", "sign-off"],
               ["Hold,", "views"], ["Largest", "difference"]]]
    after = paragraph(f"""The views give the sign-off run's worst slacks within {difference:.2f} ps
        (``{kind}`` in ``{mode}`` at {corner}), and the comparison stops at a difference above
        {tolerance:g} ps or a mode or corner that either side does not give.""")
    return "\n\n".join([intro, table(f"Worst slack of the hand-off views against run {run} (ps)", header, rows),
                        after])


# ------------------------------------------------------------------------------
# Notes
# ------------------------------------------------------------------------------

# Figures of other levels, which their own generators write
OTHER_LEVELS = {"pair": "pair-"}


def level_of(name):
    for level, prefix in OTHER_LEVELS.items():
        if name.startswith(prefix):
            return level
    for level, settings in LEVELS.items():
        if settings["prefix"] and name.startswith(settings["prefix"]):
            return level
    return "packer"


def rewrite(path, blocks, level):
    lines = read_text(path).splitlines()
    out = []
    written = set()
    index = 0
    while index < len(lines):
        match = BEGIN.match(lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        own = level_of(name) == level
        if own and name not in blocks:
            raise Failure(f"{path}:{index + 1}: no figures named {name}")
        if name in written:
            raise Failure(f"{path}:{index + 1}: figures {name} stand twice")
        end = f".. end figures {name}"
        try:
            stop = lines.index(end, index + 1)
        except ValueError:
            raise Failure(f"{path}:{index + 1}: figures {name} have no '{end}'")
        if any(BEGIN.match(line) for line in lines[index + 1:stop]):
            raise Failure(f"{path}:{index + 1}: figures {name} hold other figures")
        if own:
            out += [lines[index], "", *blocks[name].splitlines(), "", end]
        else:
            out += lines[index:stop + 1]
        written.add(name)
        index = stop + 1
    missing = sorted(set(blocks) - written)
    if missing:
        raise Failure(f"{path} has no place for the figures {', '.join(missing)}")
    Path(path).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="packer")
    parser.add_argument("--grades", nargs="+")
    parser.add_argument("--run", required=True)
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--feeds", nargs="+", required=True)
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--layout", default=LAYOUT)
    for name in LAYOUT_INPUTS:
        parser.add_argument(f"--{name}")
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    given = [name for name in LAYOUT_INPUTS if getattr(arguments, name) is not None]
    if level["layout_figures"] and len(given) != len(LAYOUT_INPUTS):
        raise Failure(f"the level {arguments.level} needs --{' --'.join(LAYOUT_INPUTS)}")
    if given and not level["layout_figures"]:
        raise Failure(f"the level {arguments.level} takes no --{' --'.join(given)}")
    release = Release(arguments.timing, arguments.feeds, arguments.layout, level, arguments.grades)
    run = arguments.run
    figures = {
        "sources": sources_block(release, run),
        "insertion": insertion_block(release, run),
        "sram": sram_block(release, run),
        "ports": ports_block(release, run),
        "supply": supply_block(release, run),
        "feeds": feeds_block(release, run),
        "drop": drop_block(release, run),
        "reference": reference_block(release, run, arguments.reference),
    }
    if level["layout_figures"]:
        figures["pins"] = pins_block(release, run)
        figures["chains"] = chains_block(release, run, arguments.chains)
        figures["spares"] = spares_block(release, run, arguments.spares, arguments.floorplan)
        figures["handoff"] = handoff_block(release, run, arguments.handoff)
    blocks = {level["prefix"] + name: text for name, text in figures.items()}
    rewrite(arguments.notes, blocks, arguments.level)
    print(f"integration_tables: {len(blocks)} figures of run {run} written into {arguments.notes}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"integration_tables: {failure}", file=sys.stderr)
        sys.exit(1)
