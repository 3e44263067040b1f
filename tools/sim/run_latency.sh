#!/bin/sh
# ==============================================================================
# run_latency.sh: latency from acceptance to the accumulator
# ==============================================================================
# Usage: run_latency.sh OUT [--top NAME] [--limit N] [--lanes N] [--rtl-dir DIR] [--design JSON] [--cases DIR]

set -u
out=$1
shift
top=huffman_packer
limit=9
lanes=12
rtl_dir=rtl
design=design.json
cases=tests/cases
while [ $# -gt 0 ]; do
    case $1 in
        --top)     top=$2; shift 2 ;;
        --limit)   limit=$2; shift 2 ;;
        --lanes)   lanes=$2; shift 2 ;;
        --rtl-dir) rtl_dir=$2; shift 2 ;;
        --design)  design=$2; shift 2 ;;
        --cases)   cases=$2; shift 2 ;;
        *) echo "run_latency: unknown option $1" >&2; exit 2 ;;
    esac
done
log="$out/latency.log"
label="$top, $lanes lanes, RTL in $rtl_dir"

tools/sim/prepare.sh "$out" "$rtl_dir" "$design" || exit 1
sed 's#^tb/huffman_packer_tb.sv$#tests/latency/latency_tb.sv#' "$out/files.f" > "$out/latency.f"
poppy sim -f "$out/latency.f" --top latency_tb -D LATENCY_TOP="$top" -G LANES="$lanes" --timescale 1ns/1ps \
    --threads 1 --build-threads 4 --seed 1 +latency_limit="$limit" +case_dir="$cases/doubles/" > "$log" 2>&1
status=$?

measured=$(sed -n 's/^latency max \([0-9]*\) .*/\1/p' "$log")
if [ $status -eq 0 ] && [ -n "$measured" ] && [ "$measured" -le "$limit" ] && grep -q "^LATENCY PASS" "$log"; then
    echo "latency PASS: max $measured cycles, limit $limit ($label)"
else
    grep -m 5 "ERROR\|FAIL\|latency max\|error" "$log"
    echo "latency FAIL: max ${measured:-unknown} cycles, limit $limit ($label, $log)"
    exit 1
fi
