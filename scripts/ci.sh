#!/usr/bin/env bash
# Test suite: sign-off front checks, engine placement, early sign-off, floorplan

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-2}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
summary=()

# Run one step, time it and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    summary+=("PASS  $name  $((SECONDS - start)) s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name  $((SECONDS - start)) s")
  fi
  tail -25 "$OUT/$name.log"
}

# Count a step whose input is missing as failed
needs() {
  local name=$1
  local file=$2
  shift 2
  if [ -e "$file" ]; then
    step "$name" "$@"
  else
    echo "=== $name"
    echo "not run: $file is missing"
    failed=$((failed + 1))
    summary+=("FAIL  $name  not run, $file missing")
  fi
}

# Expect a check to fail on a deliberately broken input
fails() {
  ! "$@"
}

# Reference model
step model-selftest python3 model/prs_model.py selftest

# Sources, lock, testbench and mutants at both levels, side by side
pids=()
for level in prs_engine pilica_prs; do
  signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage -j "$THREADS" \
    --out "$OUT/signoff-front-$level" > "$OUT/signoff-front-$level.log" 2>&1 &
  pids+=($!)
done
front_start=$SECONDS
index=0
for level in prs_engine pilica_prs; do
  echo "=== signoff-front-$level"
  if wait "${pids[$index]}"; then
    passed=$((passed + 1))
    summary+=("PASS  signoff-front-$level  $((SECONDS - front_start)) s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  signoff-front-$level  $((SECONDS - front_start)) s")
  fi
  tail -25 "$OUT/signoff-front-$level.log"
  index=$((index + 1))
done

# Unit tests of the lane, the IFFT, the engine and the top around stand-in engines, and the probe benches
step unit-lane python3 tests/unit/lane/run_lane_test.py
step unit-ifft python3 tests/unit/ifft/run_ifft_test.py
step unit-engine python3 tests/unit/engine/run_engine_test.py
step unit-path-search python3 tests/unit/engine/run_path_search_test.py
step unit-top bash tests/unit/top/run.sh
step probes python3 tests/probe/run_probe.py

# Engine to placement with its equivalence, then the top's synthesis, which reads the routed engine's view
step place-engine make THREADS="$THREADS" place-engine
needs equivalence-engine build/prs_engine/3_place.def make THREADS="$THREADS" equivalence-engine
needs synth-top build/prs_engine/3_place.def make THREADS="$THREADS" synth-top

# Constraints and taps before routing
needs early-prs_engine build/prs_engine/3_place.def \
  signoff run signoff/prs_engine.toml --early build/prs_engine/3_place.def -j "$THREADS" --out "$OUT/early-prs_engine"
needs early-pilica_prs build/pilica_prs/1_synth.v \
  signoff run signoff/pilica_prs.toml --early build/pilica_prs/1_synth.v -j "$THREADS" --out "$OUT/early-pilica_prs"

# Floorplan and scan targets, and the check itself on its small cases
needs floorplan-prs_engine build/prs_engine/3_place.def python3 scripts/check_floorplan.py prs_engine
step floorplan-pilica_prs python3 scripts/check_floorplan.py pilica_prs --settings-only
step floorplan-case-good python3 scripts/check_floorplan.py prs_engine \
  --def tests/cases/floorplan/engine_good.def --settings tests/cases/floorplan/engine.json
step floorplan-case-broken fails python3 scripts/check_floorplan.py prs_engine \
  --def tests/cases/floorplan/engine_east_buffer_outward.def --settings tests/cases/floorplan/engine.json

# The other checks outside sign-off on their wrong cases
step flat-timing-case-broken fails python3 scripts/flat_timing.py --top-netlist tests/cases/flat_timing/top.v \
  --engine-netlist tests/cases/flat_timing/engine.v --top-spef tests/cases/flat_timing/top.spef \
  --engine-spef tests/cases/flat_timing/engine.spef --sdc 'tests/cases/flat_timing/{mode}.sdc' \
  --modes func --corners fast --out "$OUT/flat-timing-case"
step ir-drop-case-broken fails python3 scripts/ir_drop.py prs_engine --def tests/cases/ir_drop/weak_grid.def \
  --sdc tests/cases/ir_drop/shift.sdc --out "$OUT/ir-drop-case"
needs targets-case-unbalanced build/prs_engine/3_place.def fails python3 scripts/targets.py prs_engine \
  --def build/prs_engine/3_place.def --netlist build/prs_engine/3_place.v --chains tests/cases/targets/unbalanced_chains.json
needs targets-case-hold-list build/prs_engine/3_place.def fails python3 scripts/targets.py prs_engine \
  --def build/prs_engine/3_place.def --netlist build/prs_engine/3_place.v \
  --hold-buffers tests/cases/targets/unknown_hold_buffers.txt
step xcheck-case-broken fails env THREADS="$THREADS" tools/xcheck.sh \
  --replace tests/cases/xcheck/reset_sync_stuck.sv engine-rtl

echo "=== summary"
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
