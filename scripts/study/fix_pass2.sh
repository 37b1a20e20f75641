#!/usr/bin/env bash
# A second pass of the fix stage's hold repair on a fix stage database (run
# r17's, whose sign-off left one scan_shift hold miss at SS, at a scan input,
# before the stage planned hold at SS in scan_shift): extraction of fixed.odb,
# the hold plans (FF rate_a, FF scan_shift, SS scan_shift) against it, and the
# stage's edits and router (flow/eco_fix.tcl with FIX_INPUT) on it. Setup and
# slew are not planned again: sign-off read both clean on that database.
#   FLOW_HOME=... VERILOG_FILES=... DONT_USE_CELLS=... [PASS2_AFTER=file] scripts/study/fix_pass2.sh
# (build/ of the project holds the run; the settings as flow/flow.mk gives them to ORFS)
set -euo pipefail
project=$(cd "$(dirname "$0")/../.." && pwd)
work=$project/build/steatite_ll
results=$work/results/asap7/steatite_ll/base
pass=$work/fix2
orfs() {
    ( cd "$work" && make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/config.mk" \
        WORK_HOME="$work" VERILOG_FILES="$VERILOG_FILES" SDC_FILE="$project/constraints/flow.sdc" \
        DONT_USE_CELLS="$DONT_USE_CELLS" "$@" )
}
: "${FLOW_HOME:?}" "${VERILOG_FILES:?}" "${DONT_USE_CELLS:?}"
rm -rf "$pass" && mkdir -p "$pass"
cp "$work/fixed.odb" "$results/5_5_fix_in.odb"
cp "$work/fixed.sdc" "$results/5_5_fix_in.sdc"
cat > "$pass/extract.tcl" <<'TCL'
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_fix_in.odb 5_5_fix_in.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_fix_in.spef
TCL
orfs RUN_SCRIPT="$pass/extract.tcl" RUN_LOG_NAME_STEM=5_5_fix2_extract run
plan() {
    ( cd "$pass" && FIX_CORNER=$1 FIX_MODE=$2 FIX_PLAN="$pass/$1_$2.plan" FIX_EARLY= \
        FIX_ODB="$work/fixed.odb" FIX_SPEF="$results/5_5_fix_in.spef" FLOW_HOME="$FLOW_HOME" \
        openroad -no_splash -threads 4 -exit "$project/flow/eco_fix_plan.tcl" > "$pass/$1_$2.log" 2>&1 )
}
plan FF rate_a & a=$!
plan FF scan_shift & b=$!
plan SS scan_shift & c=$!
wait $a && wait $b && wait $c
grep -h '^eco_fix_plan:' "$pass"/*.log || true
# The router needs nearly all memory: with PASS2_AFTER naming a file, the
# edits wait until it exists (a run beside it has ended)
while [ -n "${PASS2_AFTER:-}" ] && [ ! -e "$PASS2_AFTER" ]; do
    sleep 20
done
orfs NUM_CORES=12 FIX_INPUT=5_5_fix_in FIX_INPUT_SPEF="$results/5_5_fix_in.spef" \
    FIX_PLANS="$pass/FF_rate_a.plan $pass/FF_scan_shift.plan $pass/SS_scan_shift.plan" \
    RUN_SCRIPT="$project/flow/eco_fix.tcl" RUN_LOG_NAME_STEM=5_5_fix2 run
cp "$results/5_5_fix.sdc" "$work/fixed.sdc"
cp "$results/5_5_fix.odb" "$work/fixed.odb"
