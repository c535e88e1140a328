#!/bin/sh
# ---------------------------------------------------------------
# run.sh : build the ibfb testbench and run its tests
# ---------------------------------------------------------------
# Usage: tb/run.sh [test ...]   (from the project's root; default: every test)
# BUILD, THREADS and ARGS (extra plusargs) may be set in the environment.

set -u

BUILD=${BUILD:-build/tb}
THREADS=${THREADS:-4}
PERIOD=8.474
ARGS=${ARGS:-}
TESTS_ALL="workload latency align notch_offsets history swap markers invalid saturation ahb reset_smp reset_ahb stale_acknowledge request_at_release ahb_power_up"
TESTS=${*:-$TESTS_ALL}

CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL="rtl/ibfb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ibfb_pkg.sv$')"
BENCH="tb/ahb_master.sv tb/ibfb_tb.sv"

# Build
mkdir -p "$BUILD"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -j "$THREADS" --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
  --top-module ibfb_tb --Mdir "$BUILD/obj" -o bench \
  $CELLS $SRAMS/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $RTL $BENCH > "$BUILD/build.log" 2>&1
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
