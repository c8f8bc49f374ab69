#!/bin/sh
# Floorplan check on a bad case
cd "$(dirname "$0")/../../.." || exit 1

echo "check_floorplan: a load chain input on the inner edge must fail"
output=$(python3 scripts/check_floorplan.py --slice tests/cases/floorplan/slice_pin_wrong_edge.def --centre /nonexistent --top /nonexistent --only pins)
status=$?
echo "$output"
if [ $status -ne 1 ]; then
    echo "FAIL: the check exited $status on the bad case"
    exit 1
fi
if ! echo "$output" | grep -q "^FAIL slice pin sides: .*ld_in_valid on the south edge"; then
    echo "FAIL: the check did not name the misplaced pin"
    exit 1
fi
echo "PASS: the bad case fails on its misplaced pin"

echo "check_floorplan: an ingress cell outside its region must fail"
output=$(python3 scripts/check_floorplan.py --slice tests/cases/floorplan/slice_pin_wrong_edge.def --centre /nonexistent --top tests/cases/floorplan/top_cell_outside_region.def --only regions)
status=$?
echo "$output"
if [ $status -ne 1 ]; then
    echo "FAIL: the check exited $status on the bad case"
    exit 1
fi
if ! echo "$output" | grep -q "^FAIL top region of u_ingress: .* 1 outside"; then
    echo "FAIL: the check did not count the cell outside its region"
    exit 1
fi
echo "PASS: the bad case fails on its cell outside the region"
