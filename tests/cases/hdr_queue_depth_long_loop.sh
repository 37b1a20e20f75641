#!/usr/bin/env bash
# Header queue depth check with the outside loop stretched to 60 cycles
#   tests/cases/hdr_queue_depth_long_loop.sh [OUT]
# The 24 M2S credits then cover far less than the workload's rate, so the throughput falls
# below 990. Exits 0 only when scripts/bench/hdr_queue_depth.sh fails on that figure.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/cases/hdr_queue_depth_long_loop}
mkdir -p "$out"

scripts/bench/hdr_queue_depth.sh --out "$out/run" --depths 4 -- +round_trip=60 > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
if [ $status -ne 0 ] && [ "$(tail -n 1 "$out/check.log")" = "HDR DEPTH FAIL" ] \
    && grep -q "failed: .*[rt]x [0-9]* below 990" "$out/check.log"; then
    echo "PASS hdr_queue_depth_long_loop: the check exits non-zero on a throughput below 990"
    exit 0
fi
echo "FAIL hdr_queue_depth_long_loop: the check did not reject the long loop"
exit 1
