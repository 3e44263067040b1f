# ==============================================================================
# cell_kinds.py: final netlist cells counted by kind
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="+", help="LABEL=NETLIST, one column each")
args = parser.parse_args()

# Kinds by the name that synthesis or the layout stage gives an instance,
# in the order of the table
KINDS = [
    ("from synthesis, kept or resized", r"_\d+_|u_.*|gen_.*"),
    ("rebuilt by timing repair", r"remap\d+"),
    ("repair buffers", r"rebuffer\d+|load_slew\d+"),
    ("port buffers", r"input\d+|output\d+"),
    ("hold buffers", r"hold\d+|hold_mend\d+"),
    ("clock tree and SRAM clock buffers", r"clkbuf_.*|sram_clock.*|own_leaf.*"),
    ("scan_en tree", r"scan_en_buffer_.*|port_buffer_scan_en\d*"),
    ("spare cells and their tie cells", r"spare_.*"),
]

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\(")
FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count(path):
    counts = {name: 0 for name, _ in KINDS}
    flavours = {name: 0 for name in FLAVOUR.values()}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            name = name.lstrip("\\")
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            for kind, pattern in KINDS:
                if re.fullmatch(pattern, name):
                    counts[kind] += 1
                    break
            else:
                sys.exit(f"cell_kinds FAIL: {path}: no kind for {name} ({master})")
            flavours[FLAVOUR[master.rsplit("_", 1)[1]]] += 1
    if not sum(counts.values()):
        sys.exit(f"cell_kinds FAIL: {path}: no standard cell")
    return counts, flavours


columns = []
for item in args.netlist:
    label, _, path = item.partition("=")
    if not path:
        sys.exit(f"cell_kinds FAIL: {item} is not LABEL=NETLIST")
    try:
        columns.append((label, *count(path)))
    except OSError as error:
        sys.exit(f"cell_kinds FAIL: {error}")

print(f"{'cells':<36}" + "".join(f"{label:>14}" for label, _, _ in columns))
for kind, _ in KINDS:
    print(f"{kind:<36}" + "".join(f"{counts[kind]:>14,}" for _, counts, _ in columns))
print(f"{'total':<36}" + "".join(f"{sum(counts.values()):>14,}" for _, counts, _ in columns))
for flavour in FLAVOUR.values():
    print(f"{flavour + ' share, %':<36}" + "".join(
        f"{100.0 * flavours[flavour] / sum(counts.values()):>14.1f}" for _, counts, flavours in columns))
