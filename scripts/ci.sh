#!/bin/bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs=8
function_jobs=4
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

# check the tools that every step needs
step tools bash -c 'for tool in signoff yosys openroad sta verilator iverilog; do command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }; done'

# Start the function checks of both levels in the background: lock, design,
# bench, mutants and coverage (coverage from RTL freeze on). They share the
# cores with the flow steps below and are counted at the end.
mkdir -p build/ci
background=()
for level in grf_bank grf; do
    log=build/ci/function_$level.log
    echo "== function_$level: started in the background, log in $log"
    ( start=$SECONDS
      signoff run signoff/$level.toml -j $function_jobs --only lock,design,bench,mutants,coverage \
          --out build/ci/function_$level > $log 2>&1
      status=$?
      echo "elapsed $((SECONDS - start))" >> $log
      exit $status ) &
    background+=("$level:$!")
done

# synthesis of both levels, the bank's flow through global placement
step synthesis make -s synth-grf_bank synth-grf
step netlist_cells_grf_bank python3 scripts/cell_report.py build/grf_bank/1_synth.v
step netlist_cells_grf python3 scripts/cell_report.py build/grf/1_synth.v
step place_grf_bank make -s ci-place
step floorplan_grf_bank make -s check-floorplan-grf_bank
step scan_shift_grf_bank make -s scan-shift-grf_bank

# constraints and taps before routing
step early_grf_bank signoff run signoff/grf_bank.toml -j $jobs --early build/grf_bank/3_place.odb --out build/ci/early_grf_bank
step early_grf signoff run signoff/grf.toml -j $jobs --early build/grf/1_synth.v --out build/ci/early_grf

# four-state check after reset
step xcheck make -s xcheck

# collect the function checks
for entry in "${background[@]}"; do
    level=${entry%%:*}
    echo "== function_$level: waiting"
    if wait "${entry##*:}"; then
        passed=$((passed + 1))
        result=passed
    else
        failed=$((failed + 1))
        failures+=("function_$level")
        result=FAILED
    fi
    grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF|  +note)' build/ci/function_$level.log
    echo "== function_$level $result in $(sed -n 's/^elapsed //p' build/ci/function_$level.log) s"
done

echo
if [ $failed -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
