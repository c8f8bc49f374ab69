#!/usr/bin/env bash
# Testbench runs
set -uo pipefail

usage() {
    echo "usage: tb/run.sh [--simulator verilator|four-state] [--test NAME]... [--rtl DIR] [--out DIR]" >&2
    exit 2
}

cd "$(dirname "$0")/.."
simulators="verilator four-state"
tests="workload latency_query_last latency_desc_last latency_fill_last trie partial backtoback malformed registers core_reset reg_reset backpressure infinite_scores interface_edges stale_max pv_clock_stop reg_reset_write"
rtl=rtl
selected=""
period="+period_ns=1.111"
out=build/bench

while [ $# -gt 0 ]; do
    case "$1" in
        --simulator)
            [ $# -ge 2 ] || usage
            case "$2" in
                verilator|four-state) simulators="$2" ;;
                *) usage ;;
            esac
            shift 2
            ;;
        --test)
            [ $# -ge 2 ] || usage
            echo " $tests " | grep -q " $2 " || { echo "run.sh: no run named $2" >&2; exit 2; }
            selected="$selected $2"
            shift 2
            ;;
        --rtl)
            [ $# -ge 2 ] || usage
            rtl="${2%/}"
            shift 2
            ;;
        --out)
            [ $# -ge 2 ] || usage
            out="$2"
            shift 2
            ;;
        *)
            usage
            ;;
    esac
done

[ -z "$selected" ] || tests="${selected# }"

# Check that the file list names every RTL file.
missing=0
for folder in common models slice top; do
    if [ ! -d "$rtl/$folder" ]; then
        echo "run.sh: $rtl/$folder is not an RTL folder" >&2
        exit 2
    fi
done
for file in $(find "$rtl/common" "$rtl/models" "$rtl/slice" "$rtl/top" -name '*.sv' | sort); do
    if ! grep -qx "rtl/${file#"$rtl"/}" tb/kvb_tb.f; then
        echo "run.sh: $file is not in tb/kvb_tb.f" >&2
        missing=1
    fi
done
[ "$missing" -eq 0 ] || exit 1

mkdir -p "$out"

# Point the file list at another RTL folder
list=tb/kvb_tb.f
if [ "$rtl" != rtl ]; then
    list="$out/kvb_tb.f"
    sed "s#^rtl/#$rtl/#" tb/kvb_tb.f > "$list"
fi
echo "run.sh: RTL from $rtl/, logs in $out/"

passed=0
failed=0

# A run passes on exit 0 with BENCH PASS and no BENCH FAIL in its log.
report() {
    local simulator=$1 name=$2 status=$3 log=$4 seconds=$5
    local note
    if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        note=$(grep -E '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')
        printf '%-10s %-20s PASS  %4ss  %s\n' "$simulator" "$name" "$seconds" "$note"
    else
        failed=$((failed + 1))
        note=$(grep -m1 'BENCH FAIL' "$log" || grep -m1 -E '%Error|%Fatal|ERROR|FATAL' "$log" || tail -1 "$log")
        printf '%-10s %-20s FAIL  %4ss  %s\n' "$simulator" "$name" "$seconds" "$note"
    fi
}

for simulator in $simulators; do
    mkdir -p "$out/$simulator"
    if [ "$simulator" = verilator ]; then
        echo "verilator: building the bench (log $out/verilator/build.log)"
        if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
                -j 2 --top-module kvb_tb -o bench --Mdir "$out/verilator/obj" \
                -f "$list" > "$out/verilator/build.log" 2>&1; then
            grep -m5 '%Error' "$out/verilator/build.log" >&2
            for name in $tests; do
                failed=$((failed + 1))
                printf '%-10s %-20s FAIL  the bench does not build\n' "$simulator" "$name"
            done
            continue
        fi
    fi

    for name in $tests; do
        log="$out/$simulator/$name.log"
        start=$SECONDS
        if [ "$simulator" = verilator ]; then
            "$out/verilator/obj/bench" +verilator+seed+1 "+test=$name" "$period" > "$log" 2>&1
        else
            tools/sim -f "$list" --top kvb_tb --seed 1 "+test=$name" "$period" > "$log" 2>&1
        fi
        report "$simulator" "$name" $? "$log" $((SECONDS - start))
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
