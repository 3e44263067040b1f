#!/bin/sh
# ==============================================================================
# run_latency.sh: latency from acceptance to the accumulator
# ==============================================================================
# Usage: run_latency.sh OUT [LIMIT [RTL_DIR]]

set -u
out=$1
limit=${2:-9}
rtl_dir=${3:-rtl}
log="$out/latency.log"

tools/sim/prepare.sh "$out" "$rtl_dir" || exit 1
sed 's#^tb/huffman_packer_tb.sv$#tests/latency/latency_tb.sv#' "$out/files.f" > "$out/latency.f"
poppy sim -f "$out/latency.f" --top latency_tb --timescale 1ns/1ps --threads 1 --build-threads 4 --seed 1 \
    +latency_limit="$limit" > "$log" 2>&1
status=$?

measured=$(sed -n 's/^latency max \([0-9]*\) .*/\1/p' "$log")
if [ $status -eq 0 ] && [ -n "$measured" ] && [ "$measured" -le "$limit" ] && grep -q "^LATENCY PASS" "$log"; then
    echo "latency PASS: max $measured cycles, limit $limit"
else
    grep -m 5 "ERROR\|latency max\|error" "$log"
    echo "latency FAIL: max ${measured:-unknown} cycles, limit $limit ($log)"
    exit 1
fi
