#!/usr/bin/env bash
# Test suite: sign-off front checks, unit tests, engine placement, early sign-off, floorplan

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-2}
OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.result "$OUT"/*.log

# Steps in the order of the report
steps=(model-selftest signoff-front-prs_engine signoff-front-pilica_prs
  unit-lane unit-ifft unit-engine unit-path-search unit-top probes
  place-engine equivalence-engine synth-top early-prs_engine early-pilica_prs
  floorplan-prs_engine floorplan-pilica_prs floorplan-case-good floorplan-case-broken
  flat-timing-case-broken ir-drop-case-broken targets-case-unbalanced targets-case-hold-list xcheck-case-broken
  compare-lef-case-broken targets-case-link-holds targets-case-engine-holds clock-offset-case-broken)

# Run one step into its log and keep its verdict and time
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=FAIL
  echo "started $name"
  "$@" > "$OUT/$name.log" 2>&1 && verdict=PASS
  echo "$verdict  $name  $((SECONDS - start)) s" > "$OUT/$name.result"
  echo "$verdict $name in $((SECONDS - start)) s"
  [ "$verdict" = PASS ]
}

# Count a step that cannot start as failed
not_run() {
  local name=$1
  local reason=$2
  echo "not run: $reason" > "$OUT/$name.log"
  echo "FAIL  $name  not run, $reason" > "$OUT/$name.result"
  echo "FAIL $name: not run, $reason"
}

# Run a step only when its input exists
needs() {
  local name=$1
  local file=$2
  shift 2
  if [ -e "$file" ]; then
    step "$name" "$@"
  else
    not_run "$name" "$file is missing"
  fi
}

# Expect a check to fail on a deliberately broken input
fails() {
  ! "$@"
}

# Run the groups of steps side by side, each in its own order
groups=()

# Sources, lock, testbench and mutants at both levels
for level in prs_engine pilica_prs; do
  step "signoff-front-$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
    -j "$THREADS" --out "$OUT/signoff-front-$level" &
  groups+=($!)
done

# Reference model, unit tests of the lane, the IFFT, the engine and the top around stand-in engines, and the probe benches
(
  step model-selftest python3 model/prs_model.py selftest
  step unit-lane python3 tests/unit/lane/run_lane_test.py
  step unit-ifft python3 tests/unit/ifft/run_ifft_test.py
  step unit-engine python3 tests/unit/engine/run_engine_test.py
  step unit-path-search python3 tests/unit/engine/run_path_search_test.py
  step unit-top bash tests/unit/top/run.sh
  step probes python3 tests/probe/run_probe.py
) &
groups+=($!)

# Engine to placement, then its equivalence and early sign-off beside the top's synthesis, which
# reads the routed engine's view
(
  step place-engine make THREADS="$THREADS" place-engine
  needs equivalence-engine build/prs_engine/3_place.def make THREADS="$THREADS" equivalence-engine &
  needs early-prs_engine build/prs_engine/3_place.def \
    signoff run signoff/prs_engine.toml --early build/prs_engine/3_place.def -j "$THREADS" --out "$OUT/early-prs_engine" &
  needs synth-top build/prs_engine/3_place.def make THREADS="$THREADS" synth-top
  needs early-pilica_prs build/pilica_prs/1_synth.v \
    signoff run signoff/pilica_prs.toml --early build/pilica_prs/1_synth.v -j "$THREADS" --out "$OUT/early-pilica_prs" &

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
    --chains build/prs_engine/3_2_stitch_chains.json --hold-buffers tests/cases/targets/unknown_hold_buffers.txt
  step xcheck-case-broken fails env THREADS="$THREADS" tools/xcheck.sh \
    --replace tests/cases/xcheck/reset_sync_stuck.sv engine-rtl
  step targets-case-link-holds fails python3 scripts/targets.py pilica_prs --def tests/cases/targets/scan_link_holds.def \
    --netlist tests/cases/targets/scan_link_holds.v --chains tests/cases/targets/scan_link_holds.json \
    --hold-buffers tests/cases/targets/scan_link_holds.txt --engine-netlist tests/cases/targets/scan_link_holds.v \
    --engine-chains tests/cases/targets/scan_link_holds_engine.json
  step targets-case-engine-holds fails python3 scripts/targets.py prs_engine \
    --def tests/cases/targets/engine_input_holds.def --netlist tests/cases/targets/engine_input_holds.v \
    --chains tests/cases/targets/engine_input_holds.json --hold-buffers tests/cases/targets/engine_input_holds.txt \
    --top-chains tests/cases/targets/engine_input_holds_top.json
  step compare-lef-case-broken fails python3 scripts/compare_lef.py tests/cases/compare_lef/released.lef \
    tests/cases/compare_lef/moved_pin.lef --macro small_block
  step clock-offset-case-broken fails python3 scripts/clock_offset.py --reports tests/cases/clock_offset \
    --require 20 --out "$OUT/clock-offset-case"
  wait
) &
groups+=($!)

wait "${groups[@]}"

# Log ends and verdicts in a fixed order; a step without a verdict did not run
passed=0
failed=0
summary=()
for name in "${steps[@]}"; do
  echo "=== $name"
  [ -e "$OUT/$name.log" ] && tail -25 "$OUT/$name.log"
  line="FAIL  $name  not run"
  [ -e "$OUT/$name.result" ] && line=$(cat "$OUT/$name.result")
  summary+=("$line")
  case $line in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "=== summary"
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
