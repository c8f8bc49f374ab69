#!/usr/bin/env bash
# Arithmetic unit tests
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${OUT:-$root/build/fp}"
seed="${SEED:-1}"
cd "$root"
mkdir -p "$out"

# Check the committed tables
echo "run: checking generated tables"
python3 rtl/common/gen_tables.py --check || { echo "run: FAIL, tables are stale" >&2; exit 1; }

# Generate vectors
echo "run: generating vectors (seed $seed)"
python3 tests/unit/fp/gen_vectors.py --out "$out/vectors" --seed "$seed" || { echo "run: FAIL, vector generation" >&2; exit 1; }

status=0

# Run in Verilator
echo "run: building the testbench in Verilator"
if verilator --binary --timing -j 3 --top-module kvb_fp_tb -f tests/unit/fp/kvb_fp_tb.f \
        --Mdir "$out/verilator" -o kvb_fp_tb > "$out/verilator_build.log" 2>&1; then
    echo "run: running in Verilator"
    "$out/verilator/kvb_fp_tb" +vectors="$out/vectors" 2>&1 | tee "$out/verilator_run.log"
    if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "kvb_fp_tb: PASS" "$out/verilator_run.log"; then
        echo "run: FAIL in Verilator" >&2
        status=1
    fi
else
    cat "$out/verilator_build.log" >&2
    echo "run: FAIL, Verilator build" >&2
    status=1
fi

# Run in the four-state simulator
echo "run: running in the four-state simulator"
tools/sim -f tests/unit/fp/kvb_fp_tb.f --top kvb_fp_tb --seed "$seed" +vectors="$out/vectors" 2>&1 | tee "$out/sim_run.log"
if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "kvb_fp_tb: PASS" "$out/sim_run.log"; then
    echo "run: FAIL in the four-state simulator" >&2
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "run: PASS"
else
    echo "run: FAIL" >&2
fi
exit "$status"
