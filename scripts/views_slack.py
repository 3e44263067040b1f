#!/usr/bin/env python3
# ==============================================================================
# views_slack.py: worst slacks of the hand-off views against sign-off
# ==============================================================================
#
# python3 scripts/views_slack.py RUN --timing TIMING.txt ... --sdc SDC ... \
#     [--tolerance 1.0] --out SLACK.tsv

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from text_files import Failure, read_text

KINDS = ["setup", "output_setup", "hold", "output_hold"]
CORNERS = ["SS", "TT", "FF"]

# The hand-off SDC counts the port delays from one named register, moved by
# its distance from each corner's own reference register, and the report
# gives a slack to five digits (0.1 ps on a shift path of 4.8 ns). The views
# may differ from the run by that much, and a larger difference is a fault
# of the views.
TOLERANCE_PS = 1.0

VIEW_LINE = re.compile(r"^(\w+)\s+(SS|TT|FF)\s+(\w+)\s+(-?[0-9.]+)\s+(\S+)$")
RUN_ITEM = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(")


# ------------------------------------------------------------------------------
# Both sides
# ------------------------------------------------------------------------------

def view_slacks(paths):
    slacks = {}
    for path in paths:
        lines = read_text(path).splitlines()
        if not lines:
            raise Failure(f"{path} is empty")
        for number, line in enumerate(lines, start=1):
            match = VIEW_LINE.match(line.strip())
            if not match or match.group(3) not in KINDS:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
            mode, corner, kind, slack, endpoint = match.groups()
            key = (mode, corner, kind)
            if key in slacks:
                raise Failure(f"{path}:{number}: {mode} {corner} {kind} is given twice")
            slacks[key] = (float(slack), endpoint)
    return slacks


def run_slacks(report, path):
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        raise Failure(f"{path} has no slack check")
    slacks = {}
    for item in items:
        kind, _, rest = item.get("name", "").partition("/")
        if kind not in KINDS:
            continue
        mode, _, corner = rest.partition("/")
        match = RUN_ITEM.match(item.get("text", ""))
        if not match or corner not in CORNERS:
            raise Failure(f"{path}: unparsed slack item {item}")
        slacks[(mode, corner, kind)] = (float(match.group(1)) * 1e3, item["text"])
    if not slacks:
        raise Failure(f"{path}: the slack check gives no worst slack")
    return slacks


def judged_sdc(report, path, sdc_paths):
    """Each hand-off SDC must be the file that the run judged."""
    inputs = report.get("inputs", {})
    for sdc in sdc_paths:
        if sdc not in inputs:
            raise Failure(f"{path} gives no checksum of {sdc}")
        try:
            data = Path(sdc).read_bytes()
        except OSError as error:
            raise Failure(f"cannot read {sdc}: {error.strerror}")
        if hashlib.sha256(data).hexdigest() != inputs[sdc]:
            raise Failure(f"{sdc} differs from the file that {path} judged")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    path = arguments.run / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError:
        raise Failure(f"cannot parse {path}")
    if report.get("verdict") != "PASS":
        raise Failure(f"{path} is {report.get('verdict')}, not PASS")
    judged_sdc(report, path, arguments.sdc)

    signed = run_slacks(report, path)
    views = view_slacks(arguments.timing)
    modes = sorted({mode for mode, corner, kind in signed})
    wanted = [(mode, corner, kind) for mode in modes for corner in CORNERS for kind in KINDS]
    missing = [" ".join(key) for key in wanted if key not in signed]
    if missing:
        raise Failure(f"{path} gives no slack of {', '.join(missing)}")
    missing = [" ".join(key) for key in wanted if key not in views]
    if missing:
        raise Failure(f"the views timing gives no slack of {', '.join(missing)}")
    extra = [" ".join(key) for key in views if key not in signed]
    if extra:
        raise Failure(f"the views timing gives {', '.join(extra)}, which {path} does not time")

    lines = ["item\tvalue", f"run\t{arguments.run.resolve()}", f"tolerance_ps\t{arguments.tolerance:g}"]
    faults = []
    largest = (-1.0, None)
    for mode, corner, kind in wanted:
        signoff, _ = signed[(mode, corner, kind)]
        view, endpoint = views[(mode, corner, kind)]
        difference = view - signoff
        if abs(difference) > arguments.tolerance:
            faults.append(f"{mode} {corner} {kind}: views {view:.2f} ps at {endpoint}, sign-off "
                          f"{signoff:.2f} ps, {abs(difference):.2f} ps apart")
        largest = max(largest, (abs(difference), (mode, corner, kind)))
        stem = f"{mode}.{corner}.{kind}"
        lines += [f"{stem}.signoff\t{signoff:.3f}", f"{stem}.views\t{view:.3f}"]
    if faults:
        raise Failure(f"{len(faults)} of {len(wanted)} worst slacks differ by more than {arguments.tolerance:g} ps: "
                      + "; ".join(faults))

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"views_slack: {len(wanted)} worst slacks of {len(modes)} modes within {largest[0]:.2f} ps of "
          f"{path}, the largest difference at {' '.join(largest[1])}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"views_slack: {failure}", file=sys.stderr)
        sys.exit(1)
