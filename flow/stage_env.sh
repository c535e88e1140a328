#!/bin/bash
# ---------------------------------------------------------------
# stage_env.sh : run one stage's tool in a fixed environment
# ---------------------------------------------------------------
# Some of OpenROAD's steps walk their objects in an order that follows the
# process's memory layout, which the environment and the checkout's path
# shift: the channel's clock tree step built another tree with one more
# variable of 3,000 characters, and in a checkout at a longer path. Each
# stage therefore sees only the flow's own variables, in one order, with a
# fixed PATH, and runs in the checkout bound at one path in a mount
# namespace of its own (as root; elsewhere it runs in place and says so).
#
# The process's addresses are also fixed (setarch -R, no address space
# randomization): a flow script that sorted tool handles, whose text holds
# their addresses, gave one of two channel trees at random from the same
# placement, in two runs of six, and the same tree in six runs of six with
# fixed addresses (run 023). The scripts now sort by name; fixed addresses
# keep any order that still follows an address the same from run to run.
set -eu
norandom=()
if setarch "$(uname -m)" -R true 2>/dev/null; then
    norandom=(setarch "$(uname -m)" -R)
else
    echo "stage_env: address randomization cannot be turned off here, so a stage may not repeat" >&2
fi
names="DESIGN RESULT_DIR REPORT_DIR MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_TYP MACRO_LIBS_FAST
BLOCK_VIEWS THREADS FLOW_DIR SDC_DIR PLATFORM_DIR TECH_LEF CELL_LEF CELL_LIB_SLOW CELL_LIB_TYP
CELL_LIB_FAST SYNTH_LIBERTY DONT_USE_CELLS PDK_ROOT STAGE MODE VIEW VIEW_DIR"
fixed=(PATH=/usr/local/bin:/usr/bin:/bin)
for name in $names; do
    if [ -n "${!name+set}" ]; then
        fixed+=("$name=${!name}")
    fi
done
place=/mnt/ibfb-stage
if [ "$(id -u)" = 0 ] && unshare -m true 2>/dev/null; then
    exec unshare -m --propagation private /bin/sh -c \
        'mkdir -p "$0" && mount --bind "$PWD" "$0" && cd "$0" && exec "$@"' \
        "$place" env -i "${fixed[@]}" "${norandom[@]}" "$@"
fi
echo "stage_env: no mount namespace here, so the stage runs at $PWD and may not repeat a build made elsewhere" >&2
exec env -i "${fixed[@]}" "${norandom[@]}" "$@"
