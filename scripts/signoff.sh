#!/bin/bash
# Build every level to GDS, then sign off
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failures=()

# run one step and count it
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name FAILED in $((SECONDS - start)) s"
    fi
}

# the bank from RTL to GDS and its views
step layout_grf_bank make -s gds-grf_bank abstract-grf_bank

# the sign-off command, then the own checks of the routed bank
step signoff_grf_bank signoff run signoff/grf_bank.toml -j $jobs --out build/signoff/grf_bank
step scan_shift_grf_bank make -s scan-shift-grf_bank SCAN_STAGE=6_final
step netlist_cells_grf_bank python3 scripts/cell_report.py build/grf_bank/6_final.v
step xcheck make -s xcheck

# the top from RTL to GDS on the bank's views, then its sign-off and own checks
step layout_grf make -s gds-grf
step signoff_grf signoff run signoff/grf.toml -j $jobs --out build/signoff/grf
step scan_shift_grf make -s scan-shift-grf SCAN_STAGE=6_final
step netlist_cells_grf python3 scripts/cell_report.py build/grf/6_final.v

# timing across the hierarchy on both levels' signed netlists and parasitics
step flat_timing make -s flat-timing FLAT_STAGE=route

# the table of the runs
step signoff_table python3 scripts/signoff_table.py build/signoff/grf_bank/report.json --out build/signoff/signoff_checks.csv

echo
if [ $failed -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
