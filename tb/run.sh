#!/bin/sh
# ---------------------------------------------------------------
# run.sh : build the ibfb testbench and run its tests
# ---------------------------------------------------------------
# Usage: tb/run.sh [test ...]   (from the project's root; default: every test)
# BUILD, THREADS and ARGS (extra plusargs) may be set in the environment.
# BENCH=channel builds the channel partition's testbench instead.

set -u

BENCH=${BENCH:-top}
THREADS=${THREADS:-4}
PERIOD=8.474
ARGS=${ARGS:-}

CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

case $BENCH in
  top)
    BUILD=${BUILD:-build/tb}
    TOP=ibfb_tb
    TESTS_ALL="workload align notch_offsets history swap markers invalid saturation power_up_ahb reset_smp_bridge
      reset_ahb_bridge kick_enable"
    RTL="rtl/ibfb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ibfb_pkg.sv$')"
    SOURCES="tb/ahb_master.sv tb/ibfb_tb.sv"
    ;;
  channel)
    BUILD=${BUILD:-build/tb_channel}
    TOP=ibfb_channel_tb
    TESTS_ALL="workload latency registers swap breaks invalid notch_offsets history saturation reset"
    RTL=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ibfb_channel.json"))["files"]))')
    SOURCES="tb/ibfb_channel_tb.sv"
    ;;
  *)
    echo "BENCH is top or channel, not $BENCH"
    exit 1
    ;;
esac
TESTS=${*:-$TESTS_ALL}

# Build
mkdir -p "$BUILD"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -j "$THREADS" --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
  --top-module $TOP --Mdir "$BUILD/obj" -o bench \
  $CELLS $SRAMS/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $RTL $SOURCES > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$BUILD/build.log"
  echo "BUILD FAIL (see $BUILD/build.log)"
  exit 1
fi

# Runs, THREADS at a time
echo $TESTS | tr ' ' '\n' | xargs -P "$THREADS" -I @ sh -c \
  '"$0/obj/bench" +verilator+seed+1 +test=@ $1 +period_ns=$2 > "$0/run.@.log" 2>&1' "$BUILD" "$ARGS" "$PERIOD"

status=0
for test in $TESTS; do
  log="$BUILD/run.$test.log"
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^$' | tail -n 1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'readmem file not found' "$log"; then
    printf '%-18s pass  %6s s\n' "$test" "$seconds"
  else
    printf '%-18s FAIL  %6s s  (%s)\n' "$test" "$seconds" "$log"
    status=1
  fi
  grep '^FIGURE ' "$log" | sed 's/^/                   /'
done
exit $status
