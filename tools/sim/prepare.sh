#!/bin/sh
# ==============================================================================
# prepare.sh: memory models and file list for a testbench build
# ==============================================================================
# Usage: prepare.sh OUT [RTL_DIR [DESIGN_JSON]]

set -eu
out=$1
rtl_dir=${2:-rtl}
design=${3:-design.json}
mkdir -p "$out/models"

# Memory models without the OR on write
for macro in fakeram7_256x32 fakeram_256x128; do
    source_model="$FLOW_HOME/platforms/asap7/verilog/$macro.v"
    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$source_model" > "$out/models/$macro.v"
    if ! grep -q "mem\[addr_in\] <= wd_in;" "$out/models/$macro.v"; then
        echo "prepare: write port of $macro not corrected" >&2
        exit 1
    fi
done

# RTL in the order of the design description, then models and bench
python3 - "$rtl_dir" "$design" > "$out/files.f" <<'PY'
import json, os, sys
rtl_dir, design = sys.argv[1:3]
listed_dir = os.path.join(os.path.dirname(design), "rtl")
for name in json.load(open(design))["files"]:
    print(os.path.join(rtl_dir, os.path.relpath(name, listed_dir)))
PY
cat >> "$out/files.f" <<LIST
$out/models/fakeram7_256x32.v
$out/models/fakeram_256x128.v
tb/icg_cell.v
tb/huffman_packer_tb.sv
LIST
