#!/usr/bin/env bash
# Flat timing runs, one corner and mode a session
set -uo pipefail

usage() {
    echo "usage: scripts/flat_timing.sh [--estimate] [--corner ss|ff] [--mode func|shift] [--jobs N]" >&2
    exit 2
}

cd "$(dirname "$0")/.."
corners="ss ff"
modes="func shift"
estimate=0
jobs="${FLAT_JOBS:-1}"
timer="${FLAT_TIMER:-sta -no_init -no_splash -threads 1 -exit}"
top_run="${FLAT_TOP_RUN:-build/signoff/kvb_top_clock_window}"
func_sdc="${FLAT_FUNC_SDC:-constraints/kvb_top.func.sdc eco/clock_window/clock_window.sdc}"
shift_sdc="${FLAT_SHIFT_SDC:-constraints/kvb_top.shift.sdc}"

while [ $# -gt 0 ]; do
    case "$1" in
        --estimate) estimate=1; shift ;;
        --corner) [ $# -ge 2 ] || usage; corners="$2"; shift 2 ;;
        --mode) [ $# -ge 2 ] || usage; modes="$2"; shift 2 ;;
        --jobs) [ $# -ge 2 ] || usage; jobs="$2"; shift 2 ;;
        *) usage ;;
    esac
done

fail() {
    echo "flat-timing: FAIL $1"
    exit 1
}

# Keep each top's sessions apart
if [ "$estimate" -eq 1 ]; then
    out="${FLAT_OUT:-build/checks/flat_timing/estimate}"
else
    out="${FLAT_OUT:-build/checks/flat_timing/$(basename "$top_run")}"
fi

# Pick the inputs
# Sign-off runs take the routed netlists and parasitics that the sign-off command exports for each level.
# An estimate takes the newest placed netlists and no parasitics.
if [ "$estimate" -eq 1 ]; then
    export TOP_NETLIST="${TOP_NETLIST:-build/kvb_top/5_detail.v}"
    export SLICE_NETLIST="${SLICE_NETLIST:-build/kvb_slice/5_detail.v}"
    export CENTRE_NETLIST="${CENTRE_NETLIST:-build/kvb_centre/5_detail.v}"
    export TOP_SPEF="" SLICE_SPEF="" CENTRE_SPEF=""
else
    export TOP_NETLIST="${TOP_NETLIST:-$top_run/layout/final.v}"
    export SLICE_NETLIST="${SLICE_NETLIST:-build/signoff/kvb_slice/layout/final.v}"
    export CENTRE_NETLIST="${CENTRE_NETLIST:-build/signoff/kvb_centre/layout/final.v}"
fi

# Name the top's database
# Sign-off records the layout that it exported to its netlist; an estimate
# or a netlist given by hand is named by its own path.
[ -f "$TOP_NETLIST" ] || fail "top netlist $TOP_NETLIST not found"
database="$TOP_NETLIST"
if [ "$estimate" -eq 0 ] && [ "$TOP_NETLIST" = "$top_run/layout/final.v" ]; then
    exported=$(sed -n -E 's/^set ::so::(odb|def) "(.+)"$/\2/p' "$top_run/layout/export.tcl" 2>/dev/null | head -1)
    [ -n "$exported" ] || fail "cannot tell which layout $top_run/layout/export.tcl exported"
    database="${exported#"$PWD/"} (sign-off run $top_run)"
fi
export FLAT_DATABASE="$database"
mkdir -p "$out"
export FLAT_REPORTS="$out"
echo "flat-timing: kvb_top with eight kvb_slice and one kvb_centre, corners $corners, modes $modes"
echo "flat-timing: top database $database"
echo "flat-timing: netlists $TOP_NETLIST, $SLICE_NETLIST and $CENTRE_NETLIST"
echo "flat-timing: func constraints $func_sdc"
echo "flat-timing: shift constraints $shift_sdc"
[ -n "${FLAT_REFERENCE_PREFIX:-}" ] && echo "flat-timing: func port budgets moved by ${FLAT_REFERENCE_PREFIX}_CORNER.tcl"
command -v ${timer%% *} > /dev/null || fail "timer ${timer%% *} not found"

# Check every input before the first session starts
[ -f "$SLICE_NETLIST" ] || fail "slice netlist $SLICE_NETLIST not found"
[ -f "$CENTRE_NETLIST" ] || fail "centre netlist $CENTRE_NETLIST not found"
for sdc in $func_sdc $shift_sdc; do
    [ -f "$sdc" ] || fail "constraints $sdc not found"
done
declare -A top_spefs slice_spefs centre_spefs
for corner in $corners; do
    case "$corner" in
        ss) spef=SS ;;
        ff) spef=FF ;;
        *) fail "no corner $corner" ;;
    esac
    top_spefs[$corner]=""
    slice_spefs[$corner]=""
    centre_spefs[$corner]=""
    if [ "$estimate" -eq 0 ]; then
        upper=$(echo "$corner" | tr a-z A-Z)
        top_variable="TOP_SPEF_$upper"
        slice_variable="SLICE_SPEF_$upper"
        centre_variable="CENTRE_SPEF_$upper"
        top_spefs[$corner]="${!top_variable:-$top_run/parasitics/$spef.spef}"
        slice_spefs[$corner]="${!slice_variable:-build/signoff/kvb_slice/parasitics/$spef.spef}"
        centre_spefs[$corner]="${!centre_variable:-build/signoff/kvb_centre/parasitics/$spef.spef}"
        [ -f "${top_spefs[$corner]}" ] || fail "top parasitics ${top_spefs[$corner]} not found"
        [ -f "${slice_spefs[$corner]}" ] || fail "slice parasitics ${slice_spefs[$corner]} not found"
        [ -f "${centre_spefs[$corner]}" ] || fail "centre parasitics ${centre_spefs[$corner]} not found"
    fi
done

# Start the sessions
names=()
for corner in $corners; do
    for mode in $modes; do
        name="${corner}_$mode"
        log="$out/$name.log"
        rm -f "$log" "$out/$name.status"
        sdc="$func_sdc"
        [ "$mode" = shift ] && sdc="$shift_sdc"
        references=""
        if [ "$mode" = func ] && [ -n "${FLAT_REFERENCE_PREFIX:-}" ]; then
            references="${FLAT_REFERENCE_PREFIX}_$corner.tcl"
            [ -f "$references" ] || fail "port references $references not found"
        fi
        echo "flat-timing: starting $corner $mode (log $log)"
        (
            FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SDC="$sdc" FLAT_REFERENCES="$references" TOP_SPEF=${top_spefs[$corner]} SLICE_SPEF=${slice_spefs[$corner]} \
                CENTRE_SPEF=${centre_spefs[$corner]} $timer scripts/flat_timing.tcl > "$log" 2>&1
            echo $? > "$out/$name.status"
        ) &
        names+=("$name")
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
    done
done

# Collect the figures
failed=0
name_of_top=$(basename "$top_run")
[ "$database" = "$TOP_NETLIST" ] && name_of_top=$(basename "$TOP_NETLIST" .v)
printf 'flat-timing: %-20s %-6s %-6s %-9s %12s %14s %12s %14s\n' top corner mode kind "setup WNS" "setup TNS" "hold WNS" "hold TNS"
kinds=""
wait
for name in "${names[@]}"; do
    status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    log="$out/$name.log"
    line=$(grep -E '^FLAT ' "$log" | tail -1)
    if [ "$status" != 0 ] || [ -z "$line" ]; then
        grep -E 'flat-timing: FAIL|Error|ERROR' "$log" | head -3
        echo "flat-timing: $name did not finish (exit $status, log $log)"
        failed=1
        continue
    fi
    read -r _ corner mode kind _ setup_wns _ setup_tns _ hold_wns _ hold_tns <<< "$line"
    kinds="$kinds $kind"
    printf 'flat-timing: %-20s %-6s %-6s %-9s %9s ps %11s ps %9s ps %11s ps\n' "$name_of_top" "$corner" "$mode" "$kind" \
        "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns"
    if awk -v setup="$setup_wns" -v hold="$hold_wns" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then
        failed=1
    fi
    worst_setup=$(awk -v a="${worst_setup:-1e30}" -v b="$setup_wns" 'BEGIN { print (b < a) ? b : a }')
    worst_hold=$(awk -v a="${worst_hold:-1e30}" -v b="$hold_wns" 'BEGIN { print (b < a) ? b : a }')
done

# Judge
label="sign-off"
if [ "$estimate" -eq 1 ] || echo "$kinds" | grep -q estimate; then
    label="estimate without parasitics, not sign-off"
fi
if [ -z "$kinds" ]; then
    fail "$database: no session finished"
fi
if [ "$failed" -ne 0 ]; then
    fail "$database: worst setup ${worst_setup:-none} ps, worst hold ${worst_hold:-none} ps ($label)"
fi
echo "flat-timing: PASS $database: worst setup $worst_setup ps, worst hold $worst_hold ps ($label)"
