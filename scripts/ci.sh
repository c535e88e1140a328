#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci.sh : every check of a landing, with a closing count
# ---------------------------------------------------------------
set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# One step: name, then the command
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s"
    fi
    tail -n 15 "$log_dir/$name.log"
}

# Model and cases
step model_cases   python3 model/generate_cases.py --check
step model_tests   python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Function at both levels
step signoff_function_ibfb    signoff run signoff/ibfb.toml --only lock,design,bench,mutants \
                                  --out build/signoff/ci-function-ibfb
step signoff_function_channel signoff run signoff/ibfb_channel.toml --only lock,design,bench,mutants \
                                  --out build/signoff/ci-function-channel
step reset_x                  scripts/check_reset_x.sh build/ci/reset_x

# Flow through global placement of the channel, and the top's netlist
step flow_channel   make place-channel
step flow_top_synth make synth-top
step floorplan_check python3 scripts/check_floorplan.py ibfb_channel

# Constraints of both levels
step signoff_early_channel signoff run signoff/ibfb_channel.toml --early build/ibfb_channel/3_place.odb \
                               --out build/signoff/ci-early-channel
step signoff_early_ibfb    signoff run signoff/ibfb.toml --early build/ibfb/1_synth.v \
                               --out build/signoff/ci-early-ibfb

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
