#!/usr/bin/env python3
# ==============================================================================
# check_stage_clocks.py: clock periods and uncertainty each stage timed
# ==============================================================================
#
# python3 scripts/check_stage_clocks.py --synthesis DIR --layout DIR
#     --stage NAME[=MODE,MODE] ... --period [MODE:]CLOCK=PS ...
#     --setup [MODE:]CLOCK=PS ... [--hold [MODE:]CLOCK=PS ...]

import argparse
import glob
import os
import sys

SYNTHESIS = "synthesis"
ONE_SDC = "default"
TOLERANCE = 0.05
KINDS = (("period", "period_ps", "period"),
         ("setup", "setup_ps", "setup uncertainty"),
         ("hold", "hold_ps", "hold uncertainty"))


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

# A stage without modes read one SDC, which the timer calls mode default.
def stage_spec(text):
    name, _, modes = text.partition("=")
    modes = [mode for mode in modes.split(",") if mode] if modes else [ONE_SDC]
    if not name or not modes:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME or NAME=MODE,MODE")
    return name, modes


# A value without a mode holds in every mode that names none of its own.
def expectation(text):
    key, _, value = text.partition("=")
    mode, _, clock = key.rpartition(":")
    try:
        return mode or None, clock, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not [MODE:]CLOCK=PS")


def expected(table, mode, clock):
    return table.get((mode, clock), table.get((None, clock)))


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def read_report(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no report {path}")
    with open(path) as file:
        lines = [(number, line.split()) for number, line in enumerate(file, 1) if line.strip()]
    if not lines:
        raise Unreadable(f"{path} is empty")
    header = lines[0][1]
    if header[:4] != ["mode", "clock", "period_ps", "setup_ps"] or header[4:] not in ([], ["hold_ps"]):
        raise Unreadable(f"{path}: unparsed header '{' '.join(header)}'")
    rows = {}
    for number, words in lines[1:]:
        try:
            if len(words) != len(header):
                raise ValueError
            values = {column: float(word) for column, word in zip(header[2:], words[2:])}
        except ValueError:
            raise Unreadable(f"{path}: unparsed line {number}: '{' '.join(words)}'")
        if tuple(words[:2]) in rows:
            raise Unreadable(f"{path}: {' '.join(words[:2])} stands twice")
        rows[tuple(words[:2])] = values
    return rows


# Misses of one stage, and its figures as period/setup[/hold] by mode
def check_stage(modes, rows, expectations, kinds):
    misses = []
    found = {mode for mode, _ in rows}
    misses += [f"mode {mode} is missing" for mode in modes if mode not in found]
    misses += [f"mode {mode} is not expected" for mode in sorted(found - set(modes))]

    figures = []
    for mode in modes:
        if mode not in found:
            continue
        wanted = {clock for _, clock in expectations["period"]
                  if expected(expectations["period"], mode, clock) is not None}
        clocks = {clock for row_mode, clock in rows if row_mode == mode}
        misses += [f"{mode} {clock} is missing" for clock in sorted(wanted - clocks)]
        misses += [f"{mode} clock {clock} is not expected" for clock in sorted(clocks - wanted)]
        shown = []
        for clock in sorted(wanted & clocks):
            values = rows[(mode, clock)]
            for kind, column, label in kinds:
                want = expected(expectations[kind], mode, clock)
                if column not in values:
                    misses.append(f"{mode} {clock} has no {label}")
                elif abs(values[column] - want) > TOLERANCE:
                    misses.append(f"{mode} {clock} {label} {values[column]:g} ps, expected {want:g}")
            shown.append(f"{clock} {'/'.join(f'{values[column]:g}' for _, column, _ in kinds if column in values)}")
        figures.append(f"{mode} {', '.join(shown)}")
    return misses, "; ".join(figures)


# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesis", required=True, help="synthesis folder, with clocks.txt")
    parser.add_argument("--layout", required=True, help="layout folder, with reports/STAGE_clocks.txt")
    parser.add_argument("--stage", type=stage_spec, action="append", required=True)
    parser.add_argument("--period", type=expectation, action="append", required=True)
    parser.add_argument("--setup", type=expectation, action="append", required=True)
    parser.add_argument("--hold", type=expectation, action="append", default=[])
    args = parser.parse_args()

    kinds = [kind for kind in KINDS if kind[0] != "hold" or args.hold]
    expectations = {kind: {(mode, clock): value for mode, clock, value in getattr(args, kind)}
                    for kind, _, _ in KINDS}
    for mode, clock in expectations["period"]:
        for kind, _, label in kinds:
            if expected(expectations[kind], mode, clock) is None:
                parser.error(f"no expected {label} of {clock}{' in ' + mode if mode else ''}")

    # Synthesis does not time hold.
    stages = [(SYNTHESIS, [ONE_SDC], os.path.join(args.synthesis, "clocks.txt"), kinds[:2])]
    stages += [(name, modes, os.path.join(args.layout, "reports", f"{name}_clocks.txt"), kinds)
               for name, modes in args.stage]

    print(f"stage_clocks: period/setup/hold uncertainty in ps from {args.synthesis}/clocks.txt "
          f"and {args.layout}/reports")
    failed = []
    for name, modes, path, stage_kinds in stages:
        try:
            misses, figures = check_stage(modes, read_report(path), expectations, stage_kinds)
        except (OSError, Unreadable) as error:
            misses = [str(error)]
        if misses:
            print(f"stage_clocks: {name:<14} FAIL: {'; '.join(misses)}")
            failed.append(name)
        else:
            print(f"stage_clocks: {name:<14} pass: {figures}")

    # A stage that reads constraints but is not listed would go unchecked.
    listed = {stage[0] for stage in stages}
    for path in sorted(glob.glob(os.path.join(args.layout, "reports", "*_clocks.txt"))):
        name = os.path.basename(path)[:-len("_clocks.txt")]
        with open(path) as file:
            header = file.readline().split()
        if name not in listed and header[:2] == ["mode", "clock"]:
            print(f"stage_clocks: {name:<14} FAIL: {path} is the report of a stage that is not listed")
            failed.append(name)

    if failed:
        print(f"stage_clocks FAIL: missed at {' '.join(failed)}")
        return 1
    print(f"stage_clocks PASS: {len(stages)} stages timed as expected")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"stage_clocks FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
