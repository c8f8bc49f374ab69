#!/usr/bin/env bash
# Control outputs after reset from an unknown state
set -uo pipefail

usage() {
    echo "usage: scripts/check_reset_x.sh [--netlist TOP_NETLIST] [--design LIST.f] [--out DIR]" >&2
    exit 2
}

cd "$(dirname "$0")/.."
netlist=""
design=""
out=build/checks/reset_x
bench=tests/reset/kvb_reset_tb.f
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) [ $# -ge 2 ] || usage; netlist="$2"; shift 2 ;;
        --design) [ $# -ge 2 ] || usage; design="$2"; shift 2 ;;
        --out) [ $# -ge 2 ] || usage; out="$2"; shift 2 ;;
        *) usage ;;
    esac
done

fail() {
    echo "check-reset-x: FAIL $1"
    exit 1
}

mkdir -p "$out"
[ -f "$bench" ] || fail "bench list $bench not found"
[ -x tools/sim ] || fail "tools/sim not found"

# List the design
# The RTL is listed from its folders, packages first, so that a new file is never left out.
list_folder() {
    local folder=$1
    [ -d "$folder" ] || fail "RTL folder $folder not found"
    find "$folder" -maxdepth 1 -name '*_pkg.sv' | sort
    find "$folder" -maxdepth 1 -name '*.sv' ! -name '*_pkg.sv' | sort
}

if [ -n "$design" ]; then
    [ -f "$design" ] || fail "design list $design not found"
    label="$design"
    lists=(-f "$design" -f "$bench")
elif [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "netlist $netlist not found"
    label="$netlist with the slices and the centre as RTL"
    {
        list_folder rtl/common
        list_folder rtl/models
        list_folder rtl/slice
        for name in kvb_centre kvb_mask_arbiter kvb_score_scale kvb_softmax kvb_event_delay kvb_query_stage; do
            [ -f "rtl/top/$name.sv" ] || fail "centre RTL rtl/top/$name.sv not found"
            echo "rtl/top/$name.sv"
        done
        for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
            echo "$cells/asap7sc7p5t_$name.v"
        done
        echo "$cells/empty.v"
    } > "$out/design.f" || exit 1

    # Rename the RVT cell models for the other flavours in the netlist
    for flavour in L SL; do
        if grep -q "_ASAP7_75t_${flavour}[ (]" "$netlist"; then
            echo "check-reset-x: writing the ${flavour} cell models"
            {
                echo "// Written by scripts/check_reset_x.sh from the kit's RVT models, renamed to _${flavour}"
                for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
                    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file"
                done
            } > "$out/cells_$flavour.v"
            echo "$out/cells_$flavour.v" >> "$out/design.f"
        fi
    done
    echo "$netlist" >> "$out/design.f"
    lists=(-f "$out/design.f" -f "$bench")
else
    label="RTL"
    {
        list_folder rtl/common
        list_folder rtl/slice
        list_folder rtl/top
        list_folder rtl/models
    } > "$out/design.f" || exit 1
    lists=(-f "$out/design.f" -f "$bench")
fi

# Simulate
echo "check-reset-x: kvb_top from $label, both resets for 16 cycles, then 200 cycles checked"
log="$out/sim.log"
SIM_THREADS=1 tools/sim "${lists[@]}" --top kvb_reset_tb --seed 1 > "$log" 2>&1
status=$?
grep '^RESET-X' "$log"

# Judge
summary=$(grep -E '^RESET-X [0-9]+ unknown of [0-9]+ samples' "$log" | tail -1)
if [ -z "$summary" ]; then
    tail -15 "$log"
    fail "no summary in $log (simulator exit $status)"
fi
read -r unknown total <<< "$(echo "$summary" | sed -E 's/^RESET-X ([0-9]+) unknown of ([0-9]+) samples.*/\1 \2/')"
if [ "$unknown" -ne 0 ]; then
    fail "$unknown of $total control output samples unknown after reset (log $log)"
fi

# Fail on any other error of the run, such as an assertion that the unknown start trips
if [ "$status" -ne 0 ]; then
    grep -i 'error' "$log" | grep -v 'RESET-X' | sort | uniq -c | sort -rn | head -10
    fail "0 of $total samples unknown, but the simulator exited with $status (log $log)"
fi
echo "check-reset-x: PASS 0 of $total control output samples unknown after reset"
