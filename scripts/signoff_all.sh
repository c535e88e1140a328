#!/usr/bin/env bash
# ---------------------------------------------------------------
# signoff_all.sh : both levels, sign-off and checks
# ---------------------------------------------------------------
set -uo pipefail

log_dir=build/signoff-all
mkdir -p "$log_dir"
source scripts/steps.sh

threads=${THREADS:-8}

# ---------------------------------------------------------------
# Channel, then the top, which reads its views
# ---------------------------------------------------------------
# The channel's sign-off runs beside the top's build, which reads only
# the channel's views. The flow pins its own thread count, so the builds
# here equal a stage-by-stage build.
step   build_channel   make final-channel
# The antenna rules on the channel's GDS (KLayout, up to 4 threads), beside the rest
start  antenna_gds_channel make antenna-gds-channel
step   views_channel   make -j 7 views-channel
start  signoff_channel signoff run signoff/ibfb_channel.toml -j $((threads / 2)) --record
step   build_top       make final-top
finish signoff_channel
# The antenna rules on the top's GDS (KLayout, up to 4 threads): the longest check
start  antenna_gds_top make antenna-gds-top

# ---------------------------------------------------------------
# Own checks of the databases and netlists, beside the top's sign-off
# ---------------------------------------------------------------
# These read neither sign-off's parasitics nor its figures, and none
# times or extracts on more than one thread
start signoff_top        signoff run signoff/ibfb.toml -j $threads --record

step floorplan_channel   python3 scripts/check_floorplan.py ibfb_channel
step floorplan_top       python3 scripts/check_floorplan.py ibfb
step hold_share_channel  make hold-share-channel
step hold_share_top      make hold-share-top
step hold_report_channel make hold-report-channel
step hold_report_top     make hold-report-top
step scan_flush_channel  make scan-flush-channel
step scan_flush_top      make scan-flush-top
step reset_x             make reset-x
step reset_x_final       make reset-x-final

finish signoff_top

# ---------------------------------------------------------------
# Own checks on both sign-off runs, and the channel's clock on the
# flow's threads
# ---------------------------------------------------------------
step clock_channel       make clock-report-channel
step flat_timing         make flat-timing
step view_check          make view-check
step level_figures       make level-figures
finish antenna_gds_channel
finish antenna_gds_top

summary
