#!/usr/bin/env bash
# Workload throughput of the RTL at other HDR_QUEUE_DEPTH values, ends with HDR DEPTH PASS or FAIL
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/bench/hdr_queue_depth
depths="2 4 6"
jobs=4
floor=990
build_limit=1500
run_limit=300

usage() {
    echo "usage: $0 [--out DIR] [--depths 'N ...'] [--jobs N] [-- PLUSARG ...]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --depths) depths=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --) shift; break ;;
        *) usage ;;
    esac
done
plusargs=("$@")

verdict() {
    echo "HDR DEPTH $1"
    [ "$1" = PASS ]
    exit $?
}

error() {
    echo "hdr_queue_depth: $*"
    verdict FAIL
}

# Inputs
for tool in verilator timeout; do
    command -v "$tool" >/dev/null || error "missing tool $tool"
done
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || error "--jobs $jobs is not a whole number"
[ -n "$depths" ] || error "no depth given"
for depth in $depths; do
    [[ "$depth" =~ ^[1-9][0-9]*$ ]] || error "depth $depth is not a whole number"
done
bench=$root/tb/steatite_ll_tb.sv
shared_files=(
    "$root/tb/models/ram_fault_pkg.sv"
    "$root/model/steatite_ref_pkg.sv"
    "$root/tb/steatite_host_pkg.sv"
    "$root/tb/models/fakeram_256x128.sv"
    "$root/tb/models/fakeram7_64x256.sv"
)
for file in "${shared_files[@]}" "$bench" "$root"/rtl/steatite_ll.v; do
    [ -f "$file" ] || error "missing $file"
done
mkdir -p "$out" || error "can't make $out"

# Kit cells that the RTL instantiates, as plain behaviour
cat > "$out/cells.sv" <<'EOF'
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    logic open_latch;
    always_latch if (!CLK) open_latch = ENA | SE;
    assign GCLK = CLK & open_latch;
endmodule
module OR2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
    assign Y = A | B;
endmodule
module INVx2_ASAP7_75t_R (output wire Y, input wire A);
    assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule
EOF

# The bench's test sequence compiles to one very large function, so the C++ is built
# without optimization; the workload still runs in a few seconds.
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
       -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique
       -j "$jobs" --build-jobs "$jobs" --top-module steatite_ll_tb -o bench)
make_flags="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

figure() {
    local lines
    lines=$(grep "^FIGURE $1 " "$2")
    [ "$(echo "$lines" | grep -c .)" -eq 1 ] || return 1
    echo "$lines" | sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" | grep .
}

failed=0
for depth in $depths; do
    dir=$out/depth_$depth
    rm -rf "$dir"
    mkdir -p "$dir" || error "can't make $dir"

    # The bench's DUT instance takes the depth; rtl/ is used as it stands
    sed "s/^    steatite_ll dut (\$/    steatite_ll #(.HDR_QUEUE_DEPTH($depth)) dut (/" "$bench" > "$dir/steatite_ll_tb.sv"
    changed=$(diff "$bench" "$dir/steatite_ll_tb.sv" | grep -c "^>")
    [ "$changed" -eq 1 ] || error "depth $depth: the DUT instance was changed in $changed places, not 1"

    start=$SECONDS
    timeout "$build_limit" verilator "${flags[@]}" -MAKEFLAGS "$make_flags" --Mdir "$dir/obj" \
        "${shared_files[@]}" "$out/cells.sv" "$root"/rtl/*.v "$dir/steatite_ll_tb.sv" > "$dir/build.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || [ ! -x "$dir/obj/bench" ]; then
        grep -m 5 "%Error" "$dir/build.log"
        failed=$((failed + 1))
        echo "depth $depth: build failed (exit $status$([ "$status" = 124 ] && echo ", timed out")), see $dir/build.log"
        continue
    fi
    built=$((SECONDS - start))

    start=$SECONDS
    (cd "$root" && timeout "$run_limit" "$dir/obj/bench" +verilator+seed+1 +test=workload "${plusargs[@]}" \
        +period_ns=0.8889 > "$dir/run.log" 2>&1)
    status=$?
    problems=()
    [ "$status" -eq 0 ] || problems+=("exit $status$([ "$status" = 124 ] && echo ", timed out after $run_limit s")")
    [ "$(grep -E "^BENCH (PASS|FAIL)" "$dir/run.log" | tail -n 1)" = "BENCH PASS" ] || problems+=("no BENCH PASS")
    grep -q "BENCH FAIL" "$dir/run.log" && problems+=("BENCH FAIL")
    for way in tx rx; do
        if value=$(figure ${way}_flits_per_kcycle "$dir/run.log"); then
            eval "${way}_rate=$value"
            [ "$value" -ge "$floor" ] || problems+=("$way $value below $floor")
        else
            eval "${way}_rate=?"
            problems+=("${way}_flits_per_kcycle missing or unparsed")
        fi
    done
    echo "depth $depth: tx $tx_rate rx $rx_rate protocol flits per 1000 cycles (build $built s, run $((SECONDS - start)) s)"
    grep -m 5 "BENCH FAIL" "$dir/run.log" | sed 's/^/    /'
    if [ ${#problems[@]} -gt 0 ]; then
        failed=$((failed + 1))
        echo "    failed: ${problems[*]} (log $dir/run.log)"
    fi
done

[ "$failed" -eq 0 ] && verdict PASS
echo "hdr_queue_depth: $failed of $(echo $depths | wc -w) depths failed"
verdict FAIL
