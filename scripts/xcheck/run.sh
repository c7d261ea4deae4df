#!/bin/bash
# Four-state check after reset
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
    echo "usage: $0 [--front rtl|slang] [--source-root DIR] [--out DIR] [--cycles N] [--seed N]"
    exit 2
}

front=${XCHECK_FRONT:-rtl}
source_root=$root
out=$root/build/xcheck
cycles=500
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --front) front=$2; shift 2 ;;
        --source-root) source_root=$(cd "$2" && pwd) || exit 2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --cycles) cycles=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) usage ;;
    esac
done

fail() {
    echo "xcheck: $*"
    echo "XCHECK FAIL"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "missing tool: $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.vvp "$out"/*.log

# Read the RTL file list of the top
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); assert d["top"] == "grf"; print("\n".join(d["files"]))' \
    "$root/design.json") || fail "cannot read the file list in design.json"
rtl=()
for file in $files; do
    [ -r "$source_root/$file" ] || fail "missing RTL file $source_root/$file"
    rtl+=("$source_root/$file")
done
echo "xcheck: ${#rtl[@]} RTL files from $source_root, front end $front"

# Copy the kit's SRAM models without their specify blocks, which Icarus
# can't parse (an edge-sensitive path to a vector output).
models=("$here/icg_model.v" "$here/buffer_models.v")
for macro in fakeram_256x64 fakeram7_64x21; do
    model=$FLOW_HOME/platforms/asap7/verilog/$macro.v
    [ -r "$model" ] || fail "missing SRAM model $model"
    sed '/^ *specify/,/^ *endspecify/d' "$model" > "$out/$macro.v" || fail "cannot copy $model"
    grep -q "^module $macro" "$out/$macro.v" || fail "no module $macro in $model"
    models+=("$out/$macro.v")
done

# Compile the RTL, or its elaboration by the synthesis front end
case $front in
    rtl)
        design=("${rtl[@]}")
        ;;
    slang)
        command -v yosys >/dev/null || fail "missing tool: yosys"
        lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
        echo "xcheck: elaborating with read_slang, log in $out/elaborate.log"
        TMPDIR=/tmp timeout 600 yosys -q -l "$out/elaborate.log" -p "
            read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
            read_liberty -lib $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
            read_liberty -lib $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
            read_liberty -lib $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
            read_liberty -lib $lib_dir/fakeram_256x64.lib
            read_liberty -lib $lib_dir/fakeram7_64x21.lib
            read_slang --compat vcs --top grf ${rtl[*]}
            hierarchy -check -top grf
            proc
            write_verilog -noattr $out/grf_elaborated.v" >/dev/null 2>&1 \
            || { tail -n 20 "$out/elaborate.log"; fail "elaboration failed"; }
        design=("$out/grf_elaborated.v" "$(yosys-config --datdir)/simlib.v")
        ;;
    *)
        usage
        ;;
esac

echo "xcheck: compiling with iverilog -g2012, log in $out/compile.log"
if ! timeout 600 iverilog -g2012 -o "$out/xcheck.vvp" -s grf_xcheck_tb \
        "$here/grf_xcheck_tb.sv" "${design[@]}" "${models[@]}" > "$out/compile.log" 2>&1; then
    echo "xcheck: Icarus rejects these lines, first message of each:"
    grep -E ': (error|sorry)|assertion' "$out/compile.log" | sed "s|$source_root/||" \
        | awk -F': ' '!seen[$1]++' | sort -t: -k1,1 -k2,2n | head -n 60
    echo "xcheck: $(grep -cE ': (error|sorry)' "$out/compile.log") messages in all"
    if grep -q 'syntax error' "$out/compile.log"; then
        echo "xcheck: Icarus elaborates only after every file parses, so more lines may follow"
    fi
    fail "the design does not compile in Icarus"
fi

# Simulate, with a time-out of its own
echo "xcheck: simulating $cycles cycles after reset, log in $out/sim.log"
timeout 900 vvp -n "$out/xcheck.vvp" +cycles=$cycles +seed=$seed > "$out/sim.log" 2>&1
status=$?
grep -E '^(xcheck|XCHECK)' "$out/sim.log"
if [ $status -ne 0 ]; then
    fail "vvp exited with $status"
fi
if grep -q '^XCHECK FAIL' "$out/sim.log"; then
    echo "XCHECK FAIL"
    exit 1
fi
if ! grep -q '^XCHECK PASS' "$out/sim.log"; then
    fail "the simulation ended without a verdict"
fi
echo "XCHECK PASS"
