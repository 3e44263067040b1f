# ==============================================================================
# move_pin_and_feed.py: layout copies with one pin or feed point moved
# ==============================================================================
#
# python3 tests/cases/footprint/move_pin_and_feed.py FINAL.def FEEDS.txt OUT_DIR

import os
import re
import sys

source_def, source_feeds, out_dir = sys.argv[1:4]
os.makedirs(out_dir, exist_ok=True)

# lit_data[0] one M4 track north
text = open(source_def).read()
track = re.search(r"^TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER M4 ;", text, flags=re.M)
if not track:
    sys.exit("move_pin_and_feed: no M4 tracks in the DEF")
pattern = re.compile(r"(\n\s+- lit_data\[0\] \+ NET [^;]*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)")
moved, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + int(track.group(1))),
                            text, count=1)
if count != 1:
    sys.exit("move_pin_and_feed: no placed pin lit_data[0]")
open(os.path.join(out_dir, "moved_pin.def"), "w").write(moved)

# First VDD feed point one M7 track north
lines = open(source_feeds).read().split("\n")
first = next((index for index, line in enumerate(lines) if line.startswith("VDD M7 ")), None)
if first is None:
    sys.exit("move_pin_and_feed: no VDD feed point on M7")
rail, layer, x, y = lines[first].split()
lines[first] = f"{rail} {layer} {x} {float(y) + 0.064:.3f}"
open(os.path.join(out_dir, "moved_feed.txt"), "w").write("\n".join(lines))
