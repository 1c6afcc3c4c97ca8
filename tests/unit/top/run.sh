#!/bin/bash
# Build the top-level unit tests once and run each of them
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/sim
tests=${TESTS:-"arming rearm ecc race resets backpressure period1 format lead order finish cfgwrite clear halves abort rewrite"}
# RANDOM_START=1 starts every flop and memory from random values
start_args=()
build_args=()
if [ "${RANDOM_START:-0}" = 1 ]; then
  build_args=(--x-initial unique --x-assign unique)
  start_args=(+verilator+rand+reset+2 +verilator+seed+${SEED:-7})
  build=$build-random
fi
mkdir -p "$build"

# compile the top with the stand-in engines
echo "building in $build"
rtl="prs_pkg prs_clock_gate prs_clock_mux prs_reset_sync prs_regfile_64x64 prs_sram_256x64 prs_secded_encode
     prs_secded_decode prs_memory_clear prs_ingress prs_broadcast_tap prs_context_tap prs_return_tap prs_context prs_assigner
     prs_report prs_profile prs_csr prs_csr_core prs_complete pilica_prs"
files=()
for name in $rtl; do
  files+=("$root/rtl/$name.sv")
done
files+=("$root/models/fakeregfile_64x64.sv" "$root/models/fakeram_256x64.sv" "$root/tb/cells/ICGx1_ASAP7_75t_L.sv")
files+=("$root/tests/unit/top/stand_in_pkg.sv" "$root/tests/unit/top/stand_in_engine.sv" "$root/tests/unit/top/top_tb.sv")
if ! verilator --binary --timing -j 2 --timescale 1ns/100fs --top-module top_tb -Wno-fatal -Wno-lint -Wno-style \
     "${build_args[@]}" --Mdir "$build" -o top_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# run every test and keep its log
passed=0
failed=0
for test in $tests; do
  echo "running $test"
  "$build/top_tb" +test="$test" "${start_args[@]}" > "$build/$test.log" 2>&1
  grep -E "^(  FAIL|[a-z0-9]+: |write-back latency|lanes started|context beats)" "$build/$test.log" | head -40
  if grep -q "^TEST PASS" "$build/$test.log"; then
    echo "  $test passed ($(grep -E '^[0-9]+ passed' "$build/$test.log"))"
    passed=$((passed + 1))
  else
    echo "  $test FAILED, see $build/$test.log"
    tail -5 "$build/$test.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
