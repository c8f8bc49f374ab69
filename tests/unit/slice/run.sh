#!/usr/bin/env bash
# Slice smoke test
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${OUT:-$root/build/slice_rtl/test}"
seed="${SEED:-1}"
cd "$root"
mkdir -p "$out"

# The clock gate wrapper needs the kit's cell model, read from the platform at run time.
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cells" ]; then
    echo "run: FAIL, no cell model at $cells" >&2
    exit 1
fi

status=0
list=tests/unit/slice/kvb_slice_tb.f

# Run every slice position in the four-state simulator
for id in 0 5 6; do
    echo "run: four-state simulator, slice_id $id"
    if ! tools/sim -f "$list" "$cells" --top kvb_slice_tb --seed "$seed" +slice_id="$id" > "$out/sim_$id.log" 2>&1 \
            || ! grep -q "^1 passed, 0 failed" "$out/sim_$id.log"; then
        tail -20 "$out/sim_$id.log" >&2
        echo "run: FAIL, slice_id $id" >&2
        status=1
    else
        grep "^latency:" "$out/sim_$id.log"
    fi
done

# Run in Verilator with assertions on
echo "run: building the testbench in Verilator"
if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module kvb_slice_tb \
        -f "$list" "$cells" --Mdir "$out/verilator" -o kvb_slice_tb > "$out/verilator_build.log" 2>&1; then
    echo "run: running in Verilator"
    "$out/verilator/kvb_slice_tb" +slice_id=3 > "$out/verilator_run.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^1 passed, 0 failed" "$out/verilator_run.log"; then
        tail -20 "$out/verilator_run.log" >&2
        echo "run: FAIL in Verilator" >&2
        status=1
    fi
else
    tail -20 "$out/verilator_build.log" >&2
    echo "run: FAIL, Verilator build" >&2
    status=1
fi

# Each broken rule must fail the run
for rule in spacing unfilled dual; do
    echo "run: broken rule $rule must fail"
    if tools/sim -f "$list" "$cells" --top kvb_slice_tb --seed "$seed" +break="$rule" > "$out/break_$rule.log" 2>&1; then
        echo "run: FAIL, the $rule case passed" >&2
        status=1
    else
        grep -m1 "assertion failed" "$out/break_$rule.log"
    fi
done

if [ "$status" -eq 0 ]; then
    echo "run: PASS"
else
    echo "run: FAIL" >&2
fi
exit "$status"
