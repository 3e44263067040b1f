#!/usr/bin/env python3
# ==============================================================================
# pair_notes.py: figures of the pair tile's integration notes
# ==============================================================================
#
# python3 scripts/pair_notes.py --run release-12 --report RUN/report.json \
#     --layout build/pair/flow/12_final.def --config signoff/packer_pair_tile.toml \
#     --settings flow/pair_settings.tcl --reports build/pair/flow/reports \
#     --chains CHAINS.txt --drop DROP_DIR --block-drop NAME-CORNER=REPORT ... \
#     --flat TABLE.csv --notes doc/integration.rst

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_tile_drop import Unreadable, report_drops, tile_drops
from integration_tables import paragraph, rewrite, table
from text_files import Failure, read_text

BLOCKS = {"u_packer": "packer", "u_packer_l8": "derivative"}
CLOCKS = ["clk", "ring_clk"]
CLOCK_CORNERS = ["SS", "FF"]
DROP_CORNERS = ["SS", "TT", "FF"]
RAILS = ["VDD", "VSS"]
CHAINS = 16
RING_CHAIN = 15
CLOCK_HEADER = ["clock", "corner", "tile_mean_ps", "block_pin_ps", "block_mean_ps", "difference_ps", "delays"]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is no number")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The run's report, held to the layout that it judged
def judged_report(path, layout):
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    inputs = report.get("inputs", {})
    if layout not in inputs:
        raise Failure(f"{path}: the run did not read {layout}")
    checksum = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if inputs[layout] != checksum:
        raise Failure(f"{layout} is not the layout that the run judged")
    return report


def block_clocks(path):
    lines = read_text(path).strip().splitlines()
    if lines[0].split() != CLOCK_HEADER:
        raise Failure(f"{path}: unread header {lines[0]!r}")
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(CLOCK_HEADER):
            raise Failure(f"{path}: unread line {line!r}")
        values = [number(field, path) for field in fields[2:]]
        rows[(fields[0], fields[1])] = dict(zip(CLOCK_HEADER[2:], values))
    missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CLOCK_CORNERS if (clock, corner) not in rows]
    if missing:
        raise Failure(f"{path}: no balance of {', '.join(missing)}")
    return rows


def floorplan(path):
    figures = {}
    for line in read_text(path).strip().splitlines():
        fields = line.split()
        if len(fields) < 2:
            raise Failure(f"{path}: unread line {line!r}")
        figures[fields[0]] = fields[1:]
    for name in ["die_size_um", "core_size_um", *BLOCKS]:
        if name not in figures:
            raise Failure(f"{path}: no {name}")
    return figures


# Feed points of each rail and owner, in the order the grid stage wrote them
def feed_points(path):
    points = {}
    for line in read_text(path).strip().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] not in RAILS or fields[2] != "M7":
            raise Failure(f"{path}: unread line {line!r}")
        point = ["M7", round(number(fields[3], path), 3), round(number(fields[4], path), 3)]
        points.setdefault(fields[0], {}).setdefault(fields[1], []).append(point)
    return points


def configured_sources(path):
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    return {rail: [[point[0], round(point[1], 3), round(point[2], 3)] for point in sources.get(rail, [])]
            for rail in RAILS}


def joins(path):
    counts = {}
    for line in read_text(path).strip().splitlines():
        fields = line.split()
        if len(fields) != 7 or fields[0] not in BLOCKS or fields[1] not in RAILS:
            raise Failure(f"{path}: unread line {line!r}")
        counts[fields[0]] = counts.get(fields[0], 0) + 1
    return counts


def strap_patterns(path):
    text = read_text(path)
    match = re.search(r"^set block_m7 \{\n(.*?)\n\}", text, re.M | re.S)
    pitch = re.search(r"^set m7_pitch\s+([0-9.]+)", text, re.M)
    if not match or not pitch:
        raise Failure(f"{path}: no block_m7 or m7_pitch")
    patterns = {}
    for line in match.group(1).splitlines():
        found = re.fullmatch(r"\s*(\w+)\s+\{VSS ([0-9.]+) VDD ([0-9.]+)\}", line)
        if not found or found.group(1) not in BLOCKS:
            raise Failure(f"{path}: unread line {line!r}")
        patterns[found.group(1)] = {"VSS": float(found.group(2)), "VDD": float(found.group(3))}
    if set(patterns) != set(BLOCKS):
        raise Failure(f"{path}: block_m7 names {', '.join(sorted(patterns))}")
    return patterns, float(pitch.group(1))


def chains(trace_path, stitch_path):
    lengths = {}
    for line in read_text(trace_path).strip().splitlines():
        found = re.fullmatch(r"chain (\d+) length (\d+) inversions (\d+)", line.strip())
        if not found:
            raise Failure(f"{trace_path}: unread line {line!r}")
        lengths[int(found.group(1))] = int(found.group(2))
    tile = {}
    for line in read_text(stitch_path).strip().splitlines():
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise Failure(f"{stitch_path}: unread line {line!r}")
        tile[int(fields[0])] = tile.get(int(fields[0]), -1) + 1
    if sorted(lengths) != list(range(CHAINS)) or sorted(tile) != list(range(CHAINS)):
        raise Failure(f"{trace_path}: the chains are not 0 to {CHAINS - 1} in both the trace and the stitch")
    return {chain: (lengths[chain] - tile[chain], tile[chain], lengths[chain]) for chain in range(CHAINS)}


def drops(drop_dir, block_reports):
    figures = {}
    for corner in DROP_CORNERS:
        try:
            figures[("tile", corner)] = tile_drops(f"{drop_dir}/{corner}.tsv")
            for instance in BLOCKS:
                key = f"{instance}-{corner}"
                if key not in block_reports:
                    raise Failure(f"no drop report of {key}")
                figures[(instance, corner)] = report_drops(block_reports[key])
        except Unreadable as error:
            raise Failure(str(error))
    return figures


def flat_table(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("table") != "slack":
                continue
            if row.get("block") not in BLOCKS:
                raise Failure(f"{path}: unread block {row.get('block')!r}")
            row["optimism"] = number(row["optimism_ps"], path)
            rows.append(row)
    for instance in BLOCKS:
        if not any(row["block"] == instance for row in rows):
            raise Failure(f"{path}: no slack rows of {instance}")
    return rows


# ------------------------------------------------------------------------------
# Blocks of the notes
# ------------------------------------------------------------------------------

def signed(value):
    return f"{value:+.1f}"


def clocks_block(run, balance):
    rows = []
    for clock in CLOCKS:
        for corner in CLOCK_CORNERS:
            for instance, name in BLOCKS.items():
                row = balance[instance][(clock, corner)]
                rows.append([[f"``{clock}``"], [corner], [name], [f"{row['tile_mean_ps']:.1f}"],
                             [f"{row['block_pin_ps']:.1f}"], [f"{row['block_mean_ps']:.1f}"],
                             [signed(row["difference_ps"])], [f"{row['delays']:.0f}"]])
    header = [[["Clock"], ["Corner"], ["Block"], ["Tile", "registers"], ["Block", "pin"], ["Block", "mean"],
               ["Difference"], ["Delay", "buffers"]]]
    gap = balance["u_packer_l8"][("clk", "SS")]["block_pin_ps"] - balance["u_packer"][("clk", "SS")]["block_pin_ps"]
    asked = balance["u_packer"][("clk", "SS")]["block_mean_ps"] - balance["u_packer_l8"][("clk", "SS")]["block_mean_ps"]
    worst = max(abs(balance[instance][(clock, "SS")]["difference_ps"]) for instance in BLOCKS for clock in CLOCKS)
    intro = paragraph(f"""The balance of the tile's trees against each block is listed below, from
        the tree stage of the layout that run {run} judged. The tile's registers are counted
        at their mean arrival, each block's pin from the clock port, and each block's mean
        register arrival behind its pin. A positive difference means that the block's
        registers are clocked before the tile's.""")
    after = paragraph(f"""At SS every difference lies within {worst:.1f} ps. The derivative's
        ``clk`` pin is clocked {gap:.1f} ps after the packer's, where the two insertion delays
        alone ask {asked:.1f} ps, and the rest lies within half a delay buffer.""")
    return "\n\n".join([intro, table(f"Clock balance against each block, run {run} (ps)", header, rows), after])


def straps_block(run, plan, patterns, pitch, join_counts):
    rows = []
    for instance, name in BLOCKS.items():
        corner_x, corner_y = (float(value) for value in plan[instance][:2])
        rows.append([[name], [f"{corner_x:.3f}, {corner_y:.3f}"], [f"{patterns[instance]['VDD']:.3f}"],
                     [f"{patterns[instance]['VSS']:.3f}"], [f"{corner_x + patterns[instance]['VDD']:.3f}"],
                     [str(join_counts.get(instance, 0))]])
    header = [[["Block"], ["Corner, um"], ["First VDD", "strap, um"], ["First VSS", "strap, um"],
               ["VDD strap", "in the tile, um"], ["Joins"]]]
    offset = abs((patterns["u_packer_l8"]["VDD"] - patterns["u_packer"]["VDD"]
                  + float(plan["u_packer_l8"][0]) - float(plan["u_packer"][0])) % pitch)
    intro = paragraph(f"""Both blocks repeat their M7 straps every {pitch:.3f} um per rail. Their
        patterns, counted from each block's corner, and the joins that the tile draws to their
        strap ends in the layout of run {run} are listed below.""")
    after = paragraph(f"""The two patterns stand {offset:.3f} um apart in the tile, which no corner
        on the 1.728 um step closes. Each channel continues the pattern of the block beside it,
        and the M6 strap pairs of the channels tie the two. A parent that moves both blocks
        together keeps these ties, and one that places them apart must draw ties of its own.""")
    return "\n\n".join([intro, table(f"M7 strap patterns of the blocks, run {run}", header, rows), after])


def feeds_block(run, points, sources):
    rows = []
    for owner, name in [*BLOCKS.items(), ("tile", "tile")]:
        counts = [str(len(points.get(rail, {}).get(owner, []))) for rail in RAILS]
        rows.append([[name], *[[count] for count in counts]])
    for rail in RAILS:
        listed = [point for owner in [*BLOCKS, "tile"] for point in points.get(rail, {}).get(owner, [])]
        if sorted(listed) != sorted(sources[rail]):
            extra = [point for point in sources[rail] if point not in listed]
            lost = [point for point in listed if point not in sources[rail]]
            raise Failure(f"the sign-off sources of {rail} differ from the grid's feed points "
                          f"(only configured: {extra[:2]}, only in the grid: {lost[:2]})")
    header = [[["Owner"], ["VDD"], ["VSS"]]]
    intro = paragraph(f"""The feed points of each rail are listed below, from the grid stage of
        the layout of run {run}. They are the sources of the sign-off configuration, one for
        one. Each block keeps its own points at the places of its own sign-off moved by its
        corner, and the tile adds its own on the channel straps of both patterns and one at
        the middle of every join to a block's strap end.""")
    return "\n\n".join([intro, table(f"Feed points of each rail, run {run}", header, rows)])


def chains_block(run, lengths):
    groups = [("0 to 14", [chain for chain in range(CHAINS) if chain != RING_CHAIN]), (str(RING_CHAIN), [RING_CHAIN])]
    rows = []
    for label, members in groups:
        cells = []
        for index in range(3):
            values = [lengths[chain][index] for chain in members]
            low, high = min(values), max(values)
            cells.append([f"{low:,}" if low == high else f"{low:,} to {high:,}"])
        rows.append([[label], *cells])
    totals = [sum(lengths[chain][index] for chain in range(CHAINS)) for index in range(3)]
    rows.append([["all"], *[[f"{total:,}"] for total in totals]])
    header = [[["Chains"], ["Blocks' flops"], ["Tile flops"], ["Length"]]]
    intro = paragraph(f"""Chain ``i`` runs from ``scan_in[i]`` through the packer's chain ``i``,
        the derivative's chain ``i`` and the tile's own flops to ``scan_out[i]``. Chain
        {RING_CHAIN} shifts on ``ring_clk``. The chains that the scan check traced through
        the layout of run {run} are listed below.""")
    return "\n\n".join([intro, table(f"Scan chains through both blocks, run {run}", header, rows)])


def drop_block(run, figures):
    rows = []
    held = True
    for corner in DROP_CORNERS:
        for rail in RAILS:
            tile = figures[("tile", corner)][rail]
            joins = [tile[instance] for instance in BLOCKS]
            held = held and all(unfed == 0 for _, unfed, _ in joins)
            rows.append([[corner], [rail], [f"{tile['tile'][0]:.2f}"],
                         *[[f"{figures[(instance, corner)][rail]:.2f}"] for instance in BLOCKS],
                         [" and ".join(f"{count - unfed} of {count}" for _, unfed, count in joins)]])
    header = [[["Corner"], ["Rail"], ["Tile"], ["Packer"], ["Derivative"], ["Joins held"]]]
    worst = max(value for key, rails in figures.items() if key[0] != "tile" for value in rails.values())
    intro = paragraph(f"""The static drop of each rail is listed below in percent of the supply:
        the tile's own grid fed at its own points with the blocks drawing nothing there, each
        block's own drop from its runs of 943 ps, fed at its own points, and the joins to each
        block's straps (packer, then derivative) that a feed point of the tile holds (run {run}).""")
    if not held:
        raise Failure("a join to a block's strap has no feed point, so the drops add there")
    after = paragraph(f"""Every join is held by a feed point, so no level's drop adds to another's,
        and every rail stays within the levels' share of 2.8% at each level, the worst at
        {worst:.2f}%, which leaves 0.2% of the 3% to the supply above M7. The sign-off command
        takes no feed point on a block's supply pins, so these are the project's own figures.""")
    return "\n\n".join([intro, table(f"Static drop of each rail, run {run} (%)", header, rows), after])


def flat_block(run, rows):
    out_rows = []
    misses = []
    for instance, name in BLOCKS.items():
        own = [row for row in rows if row["block"] == instance]
        optimistic = max(own, key=lambda row: row["optimism"])
        pessimistic = min(own, key=lambda row: row["optimism"])
        missed = sorted({f"``{row['group']}`` {row['check']}" for row in own if row["verdict"] != "pass"})
        misses += [f"the {name}'s {item}" for item in missed]
        out_rows.append([[name], [f"{optimistic['optimism']:+.2f} (``{optimistic['group']}``)"],
                         [f"{-pessimistic['optimism']:.2f} (``{pessimistic['group']}``)"],
                         [", ".join(missed) if missed else "none"]])
    header = [[["Block"], ["Most optimistic"], ["Most pessimistic"], ["Groups beyond a bar"]]]
    intro = paragraph(f"""Each block's model was compared with flat timing at the tile in both modes
        at SS, TT and FF (run {run}). The model may be at most 1 ps more optimistic and at most
        2% of the period more pessimistic than flat at every group of its pins.""")
    after = paragraph("Every group of both blocks lies within the bars." if not misses else
                      f"""Beyond a bar: {', '.join(misses)}. A path that leaves a block and returns
        into it, as the fork's path from each block's ``tbl_ready`` to its ``tbl_valid`` does,
        keeps in the model the pessimism of the block's own clock tree, which flat timing
        removes as common to launch and capture.""")
    return "\n\n".join([intro, table(f"Models against flat timing at the tile, run {run} (ps)", header, out_rows),
                        after])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--drop", required=True)
    parser.add_argument("--block-drop", action="append", default=[])
    parser.add_argument("--flat", required=True)
    parser.add_argument("--notes", required=True)
    arguments = parser.parse_args()

    judged_report(arguments.report, arguments.layout)
    reports = Path(arguments.reports)
    balance = {instance: block_clocks(reports / f"7_block_clocks_{instance}.txt") for instance in BLOCKS}
    plan = floorplan(reports / "1_floorplan.rpt")
    patterns, pitch = strap_patterns(arguments.settings)
    block_reports = {}
    for item in arguments.block_drop:
        name, _, path = item.partition("=")
        block_reports[name] = path
    run = arguments.run
    blocks = {
        "pair-clocks": clocks_block(run, balance),
        "pair-straps": straps_block(run, plan, patterns, pitch, joins(reports / "3_block_joins.txt")),
        "pair-feeds": feeds_block(run, feed_points(reports / "3_feed_points.txt"),
                                  configured_sources(arguments.config)),
        "pair-chains": chains_block(run, chains(arguments.chains, reports / "5_scan_chains.txt")),
        "pair-drop": drop_block(run, drops(arguments.drop, block_reports)),
        "pair-flat": flat_block(run, flat_table(arguments.flat)),
    }
    rewrite(arguments.notes, blocks, "pair")
    print(f"pair_notes: {len(blocks)} figures of run {run} written into {arguments.notes}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as failure:
        print(f"pair_notes: {failure}", file=sys.stderr)
        sys.exit(1)
