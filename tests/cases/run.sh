#!/bin/bash
# Bad inputs that the own checks must reject
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/bad_cases}
cd "$root"
rm -rf "$out"
mkdir -p "$out"
rejected=0
accepted=0

# Count a case as rejected when the check exits non-zero and prints the expected line
expect_failure() {
    local name=$1 pattern=$2 log=$out/$1.log
    shift 2
    echo "== $name: $*"
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -qE "$pattern" "$log"; then
        rejected=$((rejected + 1))
        echo "== $name rejected (exit $status): $(grep -m1 -E "$pattern" "$log")"
    else
        accepted=$((accepted + 1))
        echo "== $name ACCEPTED (exit $status), log in $log"
    fi
}

# RTL with the reset of the cache link state removed
mkdir -p "$out/no_link_reset/rtl"
cp rtl/*.sv "$out/no_link_reset/rtl/"
patch -s -d "$out/no_link_reset" -p1 < "$here/xcheck_no_link_reset.patch" || exit 1
expect_failure xcheck_no_link_reset '^xcheck: .* is .*x.* in clk cycle' \
    bash scripts/xcheck/run.sh --front slang --source-root "$out/no_link_reset" --out "$out/no_link_reset/xcheck"

# Flat timing with the core clock at half its period
expect_failure flat_half_period '^flat: FAIL setup slack' \
    env FLAT_STAGE=synth FLAT_CORNER=slow FLAT_SDC=tests/cases/grf_func_half_period.sdc FLAT_MODE=func \
    FLAT_REPORTS="$out/flat_half_period" sta -no_init -exit scripts/flat_timing.tcl

# Flat timing at placement with a SPEF that does not exist
expect_failure flat_missing_spef '^flat: ERROR missing input' \
    env FLAT_STAGE=place FLAT_CORNER=slow FLAT_TOP_SPEF="$out/none/grf.spef" FLAT_BANK_SPEF="$out/none/grf_bank.spef" \
    FLAT_REPORTS="$out/flat_missing_spef" sta -no_init -exit scripts/flat_timing.tcl

# Shift clocks with scan enable held at its port, which stops the clock gates
expect_failure shift_clocks_port_held '^shift_clocks: FAIL' \
    make -s shift-clocks LEVEL=grf_bank SHIFT_CLOCKS_STAGE=3_place \
    SHIFT_CLOCKS_SDC=tests/cases/grf_bank_shift_port_held.sdc SHIFT_CLOCKS_OUT="$out/shift_clocks"

# Scan shift with a chain dropped, two flops swapped and one chain bypassed;
# the script exits 0 only when it saw all three rejected
echo "== scan_shift_bad: python3 tests/cases/scan_shift_bad.py"
if python3 tests/cases/scan_shift_bad.py --build "$root/build" --out "$out/scan_shift" > "$out/scan_shift_bad.log" 2>&1; then
    rejected=$((rejected + 3))
    echo "== scan_shift_bad rejected: $(tail -n 1 "$out/scan_shift_bad.log")"
else
    accepted=$((accepted + 1))
    echo "== scan_shift_bad ACCEPTED a bad case, log in $out/scan_shift_bad.log"
fi

# Top scan shift with a bank's netlist missing, a bank left out of a chain,
# a time-out, and two banks swapped in one chain with a flop bypassed in
# another; the script exits 0 only when it saw all five rejected
echo "== scan_shift_bad_grf: python3 tests/cases/scan_shift_bad_grf.py"
if python3 tests/cases/scan_shift_bad_grf.py --build "$root/build" --out "$out/scan_shift_grf" > "$out/scan_shift_bad_grf.log" 2>&1; then
    rejected=$((rejected + 5))
    echo "== scan_shift_bad_grf rejected: $(tail -n 1 "$out/scan_shift_bad_grf.log")"
else
    accepted=$((accepted + 1))
    echo "== scan_shift_bad_grf ACCEPTED a bad case, log in $out/scan_shift_bad_grf.log"
fi

echo "bad cases: $rejected rejected, $accepted accepted"
[ $accepted -eq 0 ]
