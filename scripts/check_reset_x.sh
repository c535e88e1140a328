#!/usr/bin/env bash
# ---------------------------------------------------------------
# check_reset_x.sh : four-state reset simulation in Icarus
# ---------------------------------------------------------------
# Usage: scripts/check_reset_x.sh BUILD_DIR [--level LEVEL] [--final | VERILOG ...]
# LEVEL is ibfb (default) or another top of scripts/levels.py. With no
# Verilog files the RTL of designs/LEVEL.json is simulated with
# tb/ibfb_reset_x_tb.sv. --final simulates the final netlists of the level
# and of its partition.
set -euo pipefail

build=${1:?build folder}
shift
mkdir -p "$build"

level=ibfb
if [ "${1:-}" = "--level" ]; then
    level=${2:-}
    shift 2 || true
fi
partition=$(python3 scripts/levels.py "${level:-none}" partition 2>/dev/null) || {
    echo "RESET-X FAIL no top level ${level:-given}"
    exit 1
}
design_file=designs/$level.json
if [ ! -f "$design_file" ]; then
    echo "RESET-X FAIL $design_file is missing"
    exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

if [ "${1:-}" = "--final" ]; then
    design=("build/$level/6_final.v" "build/$partition/6_final.v")
elif [ $# -gt 0 ]; then
    design=("$@")
else
    mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                              "$design_file")
fi

for file in "${design[@]}" tb/ibfb_reset_x_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "RESET-X FAIL $file is missing"
        exit 1
    fi
done

# Assertions left out: Icarus has no $stable, which the bridge's result
# assertion uses, and no assertion checks a reset value
iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$build/reset_x.vvp" -s ibfb_reset_x_tb \
    "${models[@]}" "${design[@]}" tb/ibfb_reset_x_tb.sv > "$build/compile.log" 2>&1 || {
    grep -v 'sorry: ifnone' "$build/compile.log" | head -n 20
    echo "RESET-X FAIL compile"
    exit 1
}
vvp -n "$build/reset_x.vvp" > "$build/run.log" 2>&1 || true
grep -v '^VCD' "$build/run.log" | tail -n 12
if ! grep -q '^RESET-X \(PASS\|FAIL\)' "$build/run.log"; then
    echo "RESET-X FAIL simulation ended without a verdict"
fi
grep -q '^RESET-X PASS' "$build/run.log"
