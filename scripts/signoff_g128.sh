#!/usr/bin/env bash
# ---------------------------------------------------------------
# signoff_g128.sh : the 128 MHz grade, sign-off and checks
# ---------------------------------------------------------------
set -uo pipefail

log_dir=build/signoff-g128
mkdir -p "$log_dir"
source scripts/steps.sh

threads=${THREADS:-8}

# ---------------------------------------------------------------
# Channel, then the top, which reads its views
# ---------------------------------------------------------------
# The channel's sign-off runs beside the top's build, which reads only
# the channel's views, as in scripts/signoff_all.sh.
step   build_channel   make final-channel-g128
start  antenna_gds_channel make antenna-gds-channel-g128
step   views_channel   make -j 7 views-channel-g128
start  signoff_channel signoff run signoff/ibfb_channel_g128.toml -j $((threads / 2)) --record
step   build_top       make final-top-g128
finish signoff_channel
start  antenna_gds_top make antenna-gds-top-g128

# ---------------------------------------------------------------
# Own checks of the databases and netlists, beside the top's sign-off
# ---------------------------------------------------------------
# These read neither sign-off's parasitics nor its figures, and none
# times or extracts on more than one thread
start signoff_top        signoff run signoff/ibfb_g128.toml -j $threads --record

step floorplan_channel   make floorplan-channel-g128
step floorplan_top       make floorplan-top-g128
step hold_share_channel  make hold-share-channel-g128
step hold_share_top      make hold-share-top-g128
step hold_report_channel make hold-report-channel-g128
step hold_report_top     make hold-report-top-g128
step scan_flush_channel  make scan-flush-channel-g128
step scan_flush_top      make scan-flush-top-g128
step reset_x             make reset-x-g128
step reset_x_final       make reset-x-final-g128

finish signoff_top

# ---------------------------------------------------------------
# Own checks on both sign-off runs, and the channel's clock on the
# flow's threads
# ---------------------------------------------------------------
step clock_channel       make clock-report-channel-g128
step flat_timing         make flat-timing-g128
step view_check          make view-check-g128
step level_figures       make level-figures-g128
finish antenna_gds_channel
finish antenna_gds_top

summary
