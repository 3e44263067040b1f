#!/bin/sh
# ==============================================================================
# reset.sh: four-state reset simulation of the RTL or a netlist
# ==============================================================================
# Usage: reset.sh OUT MODELS rtl RTL_DIR | netlist NETLIST
# A level of another top or lane count names it in RESET_TOP or LANES.

set -u
out=$1
models=$2
kind=$3
design=$4
top=${RESET_TOP:-huffman_packer}
lanes=${LANES:-12}
mkdir -p "$out"
label="RTL in $design, $top, $lanes lanes"
[ "$kind" = netlist ] && label="netlist $design, $top, $lanes lanes"

# File list
case $kind in
    rtl)
        ls "$design"/*.v > "$out/files.f" 2> /dev/null || { echo "reset FAIL: no RTL in $design"; exit 1; }
        echo "-v $models/cells_R.v" >> "$out/files.f"
        ;;
    netlist)
        test -f "$design" || { echo "reset FAIL: no netlist at $design"; exit 1; }
        echo "$design" > "$out/files.f"
        for flavour in R L SL; do
            echo "-v $models/cells_$flavour.v" >> "$out/files.f"
        done
        ;;
    *)
        echo "reset FAIL: unknown design kind $kind"
        exit 1
        ;;
esac
cat >> "$out/files.f" <<LIST
$models/fakeram7_256x32.v
$models/fakeram_256x128.v
tests/reset/reset_tb.sv
LIST

# Simulation from an unknown start
timeout 900 ${POPPY:-poppy} sim -f "$out/files.f" --top reset_tb -D RESET_TOP="$top" -G LANES="$lanes" \
    --timescale 1ns/1ps -nospecify --threads 1 --build-threads 3 --seed 1 > "$out/sim.log" 2>&1
status=$?
grep '^reset: ' "$out/sim.log" | head -n 8
result=$(grep -E '^reset (PASS|FAIL)' "$out/sim.log" | tail -n 1)
if [ $status -eq 124 ]; then
    echo "reset FAIL: the simulator timed out after 900 s ($label, $out/sim.log)"
    exit 1
elif [ $status -ne 0 ] || [ -z "$result" ]; then
    tail -n 5 "$out/sim.log"
    echo "reset FAIL: the simulator ended with status $status and ${result:-no result} ($label, $out/sim.log)"
    exit 1
fi
echo "$result ($label)"
[ "${result#reset PASS}" != "$result" ]
