#!/usr/bin/env bash
# Rate-switch simulation of a steatite_ll netlist, ends with RATE SWITCH PASS or RATE SWITCH FAIL
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/netlist/rate_switch
offsets="97.3 311.7 533.1 771.9"
build_limit=1500
run_limit=600

usage() {
    echo "usage: $0 NETLIST [--out DIR] [--offsets 'PS ...']" >&2
    exit 2
}

netlist=
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --offsets) offsets=$2; shift 2 ;;
        -*) usage ;;
        *) [ -z "$netlist" ] || usage; netlist=$1; shift ;;
    esac
done
[ -n "$netlist" ] || usage
[ -n "$offsets" ] || usage

verdict() {
    echo "RATE SWITCH $1"
    [ "$1" = PASS ]
    exit $?
}

error() {
    echo "rate_switch: $*"
    verdict FAIL
}

# Inputs
for tool in verilator python3 timeout sha256sum; do
    command -v "$tool" >/dev/null || error "missing tool $tool"
done
[ -f "$netlist" ] || error "no netlist at $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$out" || error "can't make $out"
python3 "$here/rate_switch_cells.py" "$out/cells.v" || error "cell models not written"
bench_files=(
    "$root/tb/models/ram_fault_pkg.sv"
    "$root/model/steatite_ref_pkg.sv"
    "$root/tb/steatite_host_pkg.sv"
    "$out/cells.v"
    "$root/tb/models/fakeram_256x128.sv"
    "$root/tb/models/fakeram7_64x256.sv"
    "$netlist"
    "$root/tb/steatite_ll_tb.sv"
    "$here/rate_switch_tb.sv"
)
for file in "${bench_files[@]}"; do
    [ -f "$file" ] || error "missing $file"
done

# Clock mux output
# The monitor probes pin Y of the test mux by name; the net on it is shown for the record.
mux_net=$(python3 - "$netlist" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r"(\w+)\s+\\u_clock_mux/u_test_mux_ll\s*\((.*?)\);", text, flags=re.S)
pin = cell and re.search(r"\.Y\(\s*([^)]*?)\s*\)", cell.group(2))
if not pin:
    sys.exit(1)
print(f"{pin.group(1)} ({cell.group(1)})")
EOF
) || error "no u_clock_mux/u_test_mux_ll with a Y pin in the netlist"
echo "rate_switch: netlist $netlist"
echo "rate_switch: clk_ll measured at u_clock_mux/u_test_mux_ll pin Y, net $mux_net"

# Build
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
       -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP --x-initial unique --x-assign unique -fno-dfg
       -j 4 --build-jobs 4 --top-module rate_switch_tb -o rate_switch)
# The bench's test sequence compiles to one very large function, so the C++ is built
# without optimization; the netlist runs fast enough that way.
make_flags="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
key=$( { printf '%s\n' "${flags[@]}" "$make_flags"; cat "${bench_files[@]}"; } | sha256sum | cut -c1-16)
obj=$out/obj-$key
start=$SECONDS
if [ -x "$obj/rate_switch" ]; then
    echo "rate_switch: build $key reused"
else
    for old in "$out"/obj-*; do
        [ -d "$old" ] && rm -rf "$old"
    done
    echo "rate_switch: building $key"
    timeout "$build_limit" verilator "${flags[@]}" -MAKEFLAGS "$make_flags" --Mdir "$obj" "${bench_files[@]}" \
        > "$out/build.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || [ ! -x "$obj/rate_switch" ]; then
        grep -m 5 "%Error" "$out/build.log"
        [ "$status" -eq 124 ] && error "build timed out after $build_limit s"
        error "build failed (exit $status), see $out/build.log"
    fi
    echo "rate_switch: built in $((SECONDS - start)) s"
fi

# Runs, one per clk_rb offset, in parallel
start=$SECONDS
pids=()
for offset in $offsets; do
    (cd "$root" && timeout "$run_limit" "$obj/rate_switch" +verilator+seed+1 +verilator+rand+reset+2 \
        +test=rate +period_ns=0.8889 +rb_offset_ps="$offset" > "$out/run_$offset.log" 2>&1
     echo $? > "$out/run_$offset.status") &
    pids+=($!)
done
wait "${pids[@]}"
echo "rate_switch: ${#pids[@]} runs in $((SECONDS - start)) s"

# Results
figure() {
    sed -n "s/^rate_switch: $1 \([0-9.]*\)$/\1/p" "$2" | tail -n 1
}

failed=0
shortest_high=
shortest_low=
for offset in $offsets; do
    log=$out/run_$offset.log
    status=$(cat "$out/run_$offset.status" 2>/dev/null || echo missing)
    switches=$(figure switches "$log")
    high=$(figure shortest_high_ps "$log")
    low=$(figure shortest_low_ps "$log")
    short=$(figure short_pulses "$log")
    broken=$(figure broken_pulses "$log")
    problems=()
    [ "$status" = 0 ] || problems+=("exit $status$([ "$status" = 124 ] && echo ", timed out after $run_limit s")")
    grep -q "^BENCH PASS$" "$log" || problems+=("no BENCH PASS")
    grep -q "^MONITOR PASS$" "$log" || problems+=("no MONITOR PASS")
    [ -n "$switches" ] && [ -n "$high" ] && [ -n "$low" ] && [ -n "$short" ] && [ -n "$broken" ] \
        || problems+=("figures missing")
    [ "${switches:-0}" = 14 ] || problems+=("$switches switches")
    [ "${broken:-1}" = 0 ] || problems+=("${broken:-?} pulses not whole")
    if [ -n "$high" ] && [ -n "$low" ]; then
        awk -v high="$high" -v low="$low" 'BEGIN { exit !(high >= 444 && low >= 444) }' \
            || problems+=("pulse under 444 ps")
        shortest_high=$(printf '%s\n' $shortest_high "$high" | sort -g | head -n 1)
        shortest_low=$(printf '%s\n' $shortest_low "$low" | sort -g | head -n 1)
    fi
    echo "rate_switch: clk_rb offset $offset ps: ${switches:-?} switches, shortest high ${high:-?} ps," \
        "shortest low ${low:-?} ps, ${short:-?} pulses under 444 ps, ${broken:-?} not whole," \
        "$(grep -c '^rate_switch: change taken back' "$log") changes taken back"
    grep "^rate_switch: \(FAIL\|power-up\|flits\|M2S\|S2M\)" "$log" | sed 's/^/    /'
    grep -m 5 "^BENCH FAIL" "$log" | sed 's/^/    /'
    if [ ${#problems[@]} -gt 0 ]; then
        failed=$((failed + 1))
        echo "    failed: ${problems[*]} (log $log)"
    fi
done
echo "rate_switch: shortest clk_ll pulse over all runs: high ${shortest_high:-?} ps, low ${shortest_low:-?} ps (limit 444 ps)"

[ "$failed" -eq 0 ] && verdict PASS
echo "rate_switch: $failed runs failed"
verdict FAIL
