#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py: figures of the integration notes from a release run
# ==============================================================================
#
# python3 scripts/integration_tables.py [--level l8] --run release-06 \
#     [--grades NAME ...] --timing TSV ... --feeds TSV ... --reference SDC ... \
#     --notes doc/integration.rst [--layout build/eco/flow/14_final.def]

import argparse
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path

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
LEVELS = {
    "packer": {"prefix": "", "lanes": 12, "layout": "ECO layout", "release_bars": True,
               "unjudged_sdc": False, "sessions": "3.2", "positions": "7.1"},
    "l8": {"prefix": "l8-", "lanes": 8, "layout": "derivative's layout", "release_bars": False,
           "unjudged_sdc": True, "sessions": "13.5", "positions": "13.10",
           "figures": "13.5, 13.7, 13.11 and 13.12", "rebuild": "13.14"},
}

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


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Failure(f"{path} is not text")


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
        11.1 are from run {run}, the release run of release 1.2: the sign-off runs {names}, both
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
    try:
        data = Path(release.layout_path).read_bytes()
    except OSError as error:
        raise Failure(f"cannot read {release.layout_path}: {error.strerror}")
    if hashlib.sha256(data).hexdigest() != release.layout:
        raise Failure(f"{release.layout_path} differs from the layout that the runs judged")
    text = data.decode(errors="replace")
    begin, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if begin < 0 or end < begin:
        raise Failure(f"{release.layout_path} has no COMPONENTS section")
    return {name.replace("\\", "") for name in re.findall(r"^    - (\S+) ", text[begin:end], re.M)}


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
# Notes
# ------------------------------------------------------------------------------

def level_of(name):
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
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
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
    blocks = {level["prefix"] + name: text for name, text in figures.items()}
    rewrite(arguments.notes, blocks, arguments.level)
    print(f"integration_tables: {len(blocks)} figures of run {run} written into {arguments.notes}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"integration_tables: {failure}", file=sys.stderr)
        sys.exit(1)
