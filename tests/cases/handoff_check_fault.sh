#!/usr/bin/env bash
# Hand-off read-back check of rate_a on views with three faults
#   tests/cases/handoff_check_fault.sh HANDOFF_DIR [OUT]
# The SPEF loses one loaded net, the SDC loses the crossing exceptions stated
# by register, and one clock gate is held closed. Exits 0 only when
# scripts/handoff/check.tcl fails and names all three.
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?usage: handoff_check_fault.sh HANDOFF_DIR [OUT]}
out=${2:-$views/case}
rm -rf "$out"
mkdir -p "$out/work"

# Links to the built views and to what the check reads from the work folder
for file in "$views"/steatite_ll*; do
    ln -s "$file" "$out/"
done
ln -s "$views/work/liberty" "$views/work/rate_a_flat_slacks.tsv" "$views/work/rate_a_credits.tsv" "$out/work/"
rm "$out/steatite_ll_typical.spef" "$out/steatite_ll_rate_a.sdc"

python3 - "$views" "$out" << 'EOF_PY' || { echo "FAIL handoff_check_fault: no faulted views made"; exit 1; }
import re
import sys

views, out = sys.argv[1:3]

# The first net with a driver and a load loses its parasitics
spef = open(f"{views}/steatite_ll_typical.spef").read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", spef, re.M))
for found in re.finditer(r"^\*D_NET \*(\d+) .*?^\*END\n", spef, re.M | re.S):
    if len(re.findall(r"^\*I ", found.group(0), re.M)) >= 2:
        break
else:
    sys.exit("no loaded net in the SPEF")
open(f"{out}/steatite_ll_typical.spef", "w").write(spef[:found.start()] + spef[found.end():])
print(f"SPEF without net {names[found.group(1)]}")

# The crossings between clk_ll and clk_ra back to what folding alone left
sdc = open(f"{views}/steatite_ll_rate_a.sdc").read().splitlines()
kept, skip = [], False
for line in sdc:
    if line.startswith("# clk_ll to clk_ra") or line.startswith("# clk_ra to clk_ll"):
        skip = True
        continue
    if not skip:
        kept.append(line)
    skip = False
if len(sdc) - len(kept) != 8:
    sys.exit(f"expected four crossing exceptions stated by register, removed {(len(sdc) - len(kept)) // 2}")

# A clock gate in the link layer held closed
netlist = open(f"{views}/steatite_ll.v").read()
gates = [name.lstrip("\\") for name in re.findall(r"^\s*ICGx\w+ (\S+)\s+\(", netlist, re.M)]
gates = [name for name in gates if not name.startswith("u_clock_mux")]
if not gates:
    sys.exit("no clock gate in the netlist")
kept.append(f"set_case_analysis 0 [get_pins {{{gates[0]}/ENA}}]")
open(f"{out}/steatite_ll_rate_a.sdc", "w").write("\n".join(kept) + "\n")
print(f"SDC without the register crossings, with {gates[0]} held closed")
EOF_PY

make --no-print-directory handoff-check-one HANDOFF_DIR="$(realpath "$out")" HANDOFF_MODE=rate_a > "$out/check.log" 2>&1
status=$?
grep "^FAIL" "$out/check.log"
if [ $status -ne 0 ] \
        && grep -q "^FAIL: SPEF: 1 loaded drivers without parasitics" "$out/check.log" \
        && grep -q "^FAIL: [0-9]* endpoint slacks differ from the committed SDC's" "$out/check.log" \
        && grep -q "^FAIL: [0-9]* unconstrained endpoints" "$out/check.log"; then
    echo "PASS handoff_check_fault: the check rejects the lost net, the lost crossings and the closed gate"
    exit 0
fi
echo "FAIL handoff_check_fault: the check did not reject all three faults"
exit 1
