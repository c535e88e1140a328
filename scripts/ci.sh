#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci.sh : every check of a landing, with a closing count
# ---------------------------------------------------------------
set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"
source scripts/steps.sh

# ---------------------------------------------------------------
# Threads
# ---------------------------------------------------------------
# The machine has 15 cores. The two function steps share 7 beside the
# foreground, whose placement runs on the flow's own 8 threads. The top's step
# does about a quarter more work than the channel's, so it gets one more.
top_jobs=4
channel_jobs=3
flow_threads=8

# ---------------------------------------------------------------
# Function at both levels, in the background
# ---------------------------------------------------------------
function_checks=lock,design,bench,mutants,coverage
start signoff_function_ibfb    signoff run signoff/ibfb.toml --only $function_checks -j $top_jobs \
                                   --out build/signoff/ci-function-ibfb
start signoff_function_channel signoff run signoff/ibfb_channel.toml --only $function_checks -j $channel_jobs \
                                   --out build/signoff/ci-function-channel

# ---------------------------------------------------------------
# Foreground
# ---------------------------------------------------------------

# Model and cases
step model_cases   python3 model/generate_cases.py --check
step model_tests   python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Reset simulation and the bridge proof
step reset_x       scripts/check_reset_x.sh build/ci/reset_x
step bridge_proof  make formal

# The antenna check on GDS, on its bad input
step fault_antenna_gds make fault-antenna-gds

# Flow through global placement of the channel, and the top's netlist
step flow_channel    make place-channel
step flow_top_synth  make synth-top
step floorplan_check python3 scripts/check_floorplan.py ibfb_channel

# Constraints of both levels
step signoff_early_channel signoff run signoff/ibfb_channel.toml --early build/ibfb_channel/3_place.odb \
                               -j $flow_threads --out build/signoff/ci-early-channel
step signoff_early_ibfb    signoff run signoff/ibfb.toml --early build/ibfb/1_synth.v \
                               -j $flow_threads --out build/signoff/ci-early-ibfb

# ---------------------------------------------------------------
# The 128 MHz grade
# ---------------------------------------------------------------
step grade_files              python3 scripts/grade_files.py --check
step signoff_design_channel_g128 signoff run signoff/ibfb_channel_g128.toml --only lock,design \
                                  --out build/signoff/ci-design-channel-g128
step signoff_design_ibfb_g128 signoff run signoff/ibfb_g128.toml --only lock,design \
                                  --out build/signoff/ci-design-ibfb-g128
step flow_channel_g128        make place-channel-g128
step signoff_early_channel_g128 signoff run signoff/ibfb_channel_g128.toml --early build/ibfb_channel_g128/3_place.odb \
                                  -j $flow_threads --out build/signoff/ci-early-channel-g128

# ---------------------------------------------------------------
# Function steps joined, then the count
# ---------------------------------------------------------------
finish signoff_function_ibfb
finish signoff_function_channel

summary
