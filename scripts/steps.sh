#!/usr/bin/env bash
# ---------------------------------------------------------------
# steps.sh : counted steps for ci.sh and signoff_all.sh
# ---------------------------------------------------------------
# Sourced after log_dir is set. Each step's output goes to its own log,
# and summary prints the failures and the closing count.

passed=0
failed=0
failures=()
declare -A background

# Background steps ignore an interrupt, so stop the whole group on one
trap 'trap - INT TERM; kill 0' INT TERM

# Count a finished step: name, exit status, seconds
count() {
    local name=$1
    local status=$2
    local seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "pass  $name  $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $seconds s"
    fi
    tail -n 15 "$log_dir/$name.log"
}

# One step: name, then the command
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    "$@" > "$log_dir/$name.log" 2>&1
    count "$name" $? $((SECONDS - start))
}

# One step in the background: name, then the command
start() {
    local name=$1
    shift
    echo "=== $name (background)"
    rm -f "$log_dir/$name.seconds"
    (
        begin=$SECONDS
        "$@" > "$log_dir/$name.log" 2>&1
        status=$?
        echo $((SECONDS - begin)) > "$log_dir/$name.seconds"
        exit $status
    ) &
    background[$name]=$!
}

# Wait for a background step and count it
finish() {
    local name=$1
    local status=0
    wait "${background[$name]}" || status=$?
    echo "=== $name (joined)"
    count "$name" $status "$(cat "$log_dir/$name.seconds" 2>/dev/null || echo '?')"
}

# Failures and the closing count, as the exit status
summary() {
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
