#!/usr/bin/env bash
# ---------------------------------------------------------------
# signoff_all.sh : both levels and the ECO, sign-off and checks
# ---------------------------------------------------------------
set -uo pipefail

log_dir=build/signoff-all
mkdir -p "$log_dir"
source scripts/steps.sh

threads=${THREADS:-8}

# ---------------------------------------------------------------
# Channel, then the top, which reads its views and its sign-off run
# ---------------------------------------------------------------
# The channel's sign-off runs beside the top's build, which reads only
# the channel's views. The flow pins its own thread count, so the builds
# here equal a stage-by-stage build.
step   build_channel   make final-channel
step   views_channel   make -j 7 views-channel
start  signoff_channel signoff run signoff/ibfb_channel.toml -j $((threads / 2)) --record
step   build_top       make final-top
finish signoff_channel

# The ECO reads only the top's routed database and the channel's views, so
# it is built beside the top's sign-off run
start  signoff_top     signoff run signoff/ibfb.toml -j $threads --record
step   build_eco       make final-eco
finish signoff_top

# ---------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------
step floorplan_channel  python3 scripts/check_floorplan.py ibfb_channel
step floorplan_top      python3 scripts/check_floorplan.py ibfb
step clock_channel      make clock-report-channel
step hold_share_channel make hold-share-channel
step hold_share_top     make hold-share-top
step hold_report_channel make hold-report-channel
step hold_report_top    make hold-report-top
step flat_timing        make flat-timing
step view_check         make view-check
step level_figures      python3 scripts/level_figures.py
step scan_flush_channel python3 scripts/scan_flush.py ibfb_channel
step scan_flush_top     python3 scripts/scan_flush.py ibfb
step reset_x_final      scripts/check_reset_x.sh build/reset_x_final --final

# ---------------------------------------------------------------
# Release 1.4: the ECO on the top's routed database, then its checks
# ---------------------------------------------------------------
# The channel and its checks are release 1.3's; the ECO level is the top.
step signoff_eco        signoff run signoff/ibfb_eco.toml -j $threads --record

step floorplan_eco      make floorplan-eco
step hold_share_eco     make hold-share-eco
step hold_report_eco    make hold-report-eco
step flat_timing_eco    make flat-timing-eco
step view_check_eco     make view-check-eco
step level_figures_eco  make level-figures-eco
step scan_flush_eco     make scan-flush-eco
step reset_x_eco        make reset-x-eco
step reset_x_final_eco  make reset-x-final-eco

summary
