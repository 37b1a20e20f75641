#!/usr/bin/env bash
# File hashes of a configuration whose synthesized netlist is missing
#   tests/cases/file_hashes_missing.sh [CONFIG] [OUT]
# The copy points [files] synth at a netlist that was never written. Exits 0 only when
# scripts/file_hashes.sh exits non-zero and names that file on a FAIL line.
set -uo pipefail
cd "$(dirname "$0")/../.."

config=${1:-signoff/steatite_ll.toml}
out=${2:-build/cases/file_hashes_missing}
bad=$out/file_hashes_missing.toml
missing=$out/never_written/1_2_yosys.v
mkdir -p "$out"

if ! grep -q '^synth *=' "$config"; then
    echo "FAIL file_hashes_missing: $config has no synth entry to replace"
    exit 1
fi
sed "s|^synth *=.*|synth = \"$missing\"|" "$config" > "$bad"

scripts/file_hashes.sh "$bad" "$out/hashes.txt" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
if [ $status -ne 0 ] && grep -q "^FAIL file_hashes: $missing missing (\[files\] synth)" "$out/check.log"; then
    echo "PASS file_hashes_missing: the script exits non-zero and names the missing netlist"
    exit 0
fi
echo "FAIL file_hashes_missing: the script did not reject the missing netlist"
exit 1
