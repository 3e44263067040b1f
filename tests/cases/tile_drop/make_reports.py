# ==============================================================================
# make_reports.py: drop reports for the tile drop check's own test
# ==============================================================================

import json
import os
import sys

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)


def report(items):
    return {"name": "case", "verdict": "PASS",
            "checks": {"ir": {"status": "pass", "items": [{"name": name, "status": "pass", "text": text}
                                                          for name, text in items]}}}


def rail(name, percent):
    return (f"drop/{name}", f"{percent:.4f} % (at most 3), {6.3 * percent:.1f} mV at u_x (1.0, 2.0)")


# Blocks' reports: within the limit, over it, near it, within it but over
# the levels' share, a rail missing, an
# item that cannot be read
cases = {
    "good": [rail("VDD", 1.2), rail("VSS", 0.9)],
    "over": [rail("VDD", 3.2), rail("VSS", 0.9)],
    "near": [rail("VDD", 2.7), rail("VSS", 2.7)],
    "high": [rail("VDD", 2.9), rail("VSS", 2.7)],
    "missing": [rail("VDD", 1.2)],
    "unread": [rail("VDD", 1.2), ("drop/VSS", "about one percent")],
}
for name, items in cases.items():
    with open(os.path.join(out_dir, f"{name}.json"), "w") as handle:
        json.dump(report(items), handle, indent=1)


# Tile tables: the tile's worst drop, then for each block its joins, the
# joins without a feed point and the tile's worst drop next to them
def tile_table(name, rows):
    with open(os.path.join(out_dir, name), "w") as handle:
        handle.write("net\tcorner\tpart\tsources\tunfed\tdrop_mv\tdrop_pct\tpin\n")
        for net, part, unfed, drop in rows:
            handle.write(f"{net}\tSS\t{part}\t22\t{unfed}\t{6.3 * drop:.3f}\t{drop:.4f}\tu_x\n")


def tile_rows(tile, blocks):
    rows = []
    for net in ("VDD", "VSS"):
        rows.append((net, "tile", 0, tile))
        rows += [(net, name, unfed, joins) for name, unfed, joins in blocks]
    return rows


# Within 3% alone at either level, but over it once the drops next to the
# joins are added: at the block's pins, at the tile's, and at a block's
# from a second block. held.tsv has every join held by a feed point, so
# that the same figures pass.
tile_table("good.tsv", tile_rows(0.4, [("u_a", 22, 0.1)]))
tile_table("sum_block.tsv", tile_rows(0.4, [("u_a", 22, 0.4)]))
tile_table("held.tsv", tile_rows(0.4, [("u_a", 0, 0.4)]))
tile_table("sum_tile.tsv", tile_rows(2.6, [("u_a", 22, 0.1)]))
tile_table("two.tsv", tile_rows(0.4, [("u_a", 22, 0.1), ("u_b", 20, 0.1)]))
tile_table("table.tsv", [("VDD", "tile", 0, 0.4), ("VDD", "u_a", 22, 0.1)])


# Blocks' tables: worst drop and drop next to the strap ends
def block_table(name, rows):
    with open(os.path.join(out_dir, name), "w") as handle:
        handle.write("net\tcorner\tsources\tdrop_mv\tdrop_pct\tjoins_mv\tjoins_pct\tworst_pin\tjoins_pin\n")
        for net, drop, joins in rows:
            handle.write(f"{net}\tSS\tblock\t{6.3 * drop:.3f}\t{drop:.4f}\t{6.3 * joins:.3f}\t{joins:.4f}\tu_x\tu_y\n")


block_table("good_block.tsv", [("VDD", 1.2, 0.6), ("VSS", 0.9, 0.5)])
block_table("near_block.tsv", [("VDD", 2.7, 0.6), ("VSS", 2.7, 0.5)])
block_table("high_block.tsv", [("VDD", 2.9, 0.6), ("VSS", 2.7, 0.5)])
block_table("over_block.tsv", [("VDD", 3.2, 0.6), ("VSS", 0.9, 0.5)])
block_table("other_block.tsv", [("VDD", 1.5, 0.6), ("VSS", 0.9, 0.5)])
