#!/usr/bin/env bash
# Hand-off view check on views with the link clock's faults
#   tests/cases/handoff_views_fault.sh HANDOFF_DIR SIGNOFF_GDS FINAL_NETLIST
# The rate_a SDC gets the generated clock on the inner pin back, and the TT
# rate_a model loses its arcs from clk_ra. Exits 0 only when
# scripts/handoff/check_views.py fails and names both.
set -euo pipefail

views=${1:?usage: handoff_views_fault.sh HANDOFF_DIR SIGNOFF_GDS FINAL_NETLIST}
gds=${2:?}
netlist=${3:?}
case_dir=$(mktemp -d "${TMPDIR:-/tmp}/handoff_case.XXXXXX")
trap 'rm -rf "$case_dir"' EXIT

# Links to the built views
mkdir -p "$case_dir/work"
for file in "$views"/steatite_ll* "$views"/work/*.sdc; do
    ln -s "$file" "$case_dir/${file#"$views"/}"
done

# The committed clock definition back in the rate_a SDC
rm "$case_dir/steatite_ll_rate_a.sdc"
{ cat "$views/steatite_ll_rate_a.sdc"; grep '^create_generated_clock' "$views/work/rate_a_flat.sdc"; } \
    > "$case_dir/steatite_ll_rate_a.sdc"

# The TT rate_a model without its arcs from clk_ra
rm "$case_dir/steatite_ll_TT_rate_a.lib"
python3 - "$views/steatite_ll_TT_rate_a.lib" "$case_dir/steatite_ll_TT_rate_a.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
groups = re.compile(r'\n *timing\(\) \{\n *related_pin : "clk_ra";.*?\n      \}(?=\n)', re.S)
open(sys.argv[2], "w").write(groups.sub("", text))
PYTHON

python3 "$(dirname "$0")/../../scripts/handoff/check_views.py" --dir "$case_dir" --odb-gds "$gds" --final-netlist "$netlist" \
    --modes rate_a rate_b scan_shift --corners SS TT FF > "$case_dir/check.log" && status=0 || status=$?
grep FAIL "$case_dir/check.log" || true
if [ "$status" -ne 0 ] && grep -q "^FAIL  rate_a: every clock is at a port" "$case_dir/check.log" \
        && grep -q "^FAIL  steatite_ll_TT_rate_a.lib: setup arcs at all" "$case_dir/check.log"; then
    echo "PASS handoff_views_fault: the view check rejects both faults"
    exit 0
fi
echo "FAIL handoff_views_fault: the view check did not reject both faults"
exit 1
