#!/bin/sh
# ==============================================================================
# reset_pulse.sh: short core reset pulses on the RTL or a netlist
# ==============================================================================
# Usage: reset_pulse.sh OUT MODELS rtl RTL_DIR | netlist NETLIST
# A level of another top or lane count names it in RESET_TOP or LANES.

set -u
out=$1
models=$2
kind=$3
design=$4
top=${RESET_TOP:-huffman_packer}
lanes=${LANES:-12}
limit=${RESET_PULSE_TIMEOUT:-600}
mkdir -p "$out"
label="RTL in $design, $top, $lanes lanes"
[ "$kind" = netlist ] && label="netlist $design, $top, $lanes lanes"

# File list
case $kind in
    rtl)
        ls "$design"/*.v > "$out/files.f" 2> /dev/null || { echo "reset-pulse FAIL: no RTL in $design"; exit 1; }
        echo "-v $models/cells_R.v" >> "$out/files.f"
        ;;
    netlist)
        test -f "$design" || { echo "reset-pulse FAIL: no netlist at $design"; exit 1; }
        echo "$design" > "$out/files.f"
        for flavour in R L SL; do
            echo "-v $models/cells_$flavour.v" >> "$out/files.f"
        done
        ;;
    *)
        echo "reset-pulse FAIL: unknown design kind $kind"
        exit 1
        ;;
esac
for model in fakeram7_256x32 fakeram_256x128; do
    test -f "$models/$model.v" || { echo "reset-pulse FAIL: no model $models/$model.v"; exit 1; }
    echo "$models/$model.v" >> "$out/files.f"
done
echo tests/reset/pulse_tb.sv >> "$out/files.f"

# Simulation
start=$(date +%s)
timeout "$limit" ${POPPY:-poppy} sim -f "$out/files.f" --top reset_pulse_tb -D RESET_TOP="$top" -G LANES="$lanes" \
    --timescale 1ns/1ps -nospecify --threads 1 --build-threads 3 --seed 1 > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep '^reset-pulse: ' "$out/sim.log"
result=$(grep -E '^reset-pulse (PASS|FAIL)' "$out/sim.log" | tail -n 1)

# The bench's result line decides, and it must agree with the exit status.
if [ $status -eq 124 ]; then
    echo "reset-pulse FAIL: the simulator timed out after $limit s ($label, $out/sim.log)"
    exit 1
elif [ -z "$result" ]; then
    tail -n 5 "$out/sim.log"
    echo "reset-pulse FAIL: the simulator ended with status $status and no result ($label, $out/sim.log)"
    exit 1
elif [ "${result#reset-pulse PASS}" != "$result" ] && [ $status -ne 0 ]; then
    tail -n 5 "$out/sim.log"
    echo "reset-pulse FAIL: the simulator ended with status $status after a pass ($label, $out/sim.log)"
    exit 1
elif [ "${result#reset-pulse FAIL}" != "$result" ] && [ $status -eq 0 ]; then
    echo "$result ($label, $seconds s)"
    echo "reset-pulse FAIL: the simulator ended with status 0 after a failure ($label, $out/sim.log)"
    exit 1
fi
echo "$result ($label, $seconds s)"
[ "${result#reset-pulse PASS}" != "$result" ]
