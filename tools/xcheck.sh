#!/usr/bin/env bash
# Four-state check of the control outputs after reset

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-3}
PYTHON=${PYTHON:-python3}
OUT=build/xcheck
SIMULATE=(poppy sim --seed 1 --threads "$THREADS" --build-threads "$THREADS")

# Read the runs wanted, a module that replaces its RTL file and the top's build folder
runs=()
replace=""
top_build=build/pilica_prs
while [ $# -gt 0 ]; do
  case $1 in
    --replace) replace=$2; shift 2 ;;
    --top-build) top_build=${2%/}; shift 2 ;;
    -h|--help)
      echo "usage: tools/xcheck.sh [--replace FILE.sv] [--top-build DIR] [engine-rtl] [engine-synth] [engine-final] [top-rtl] [top-synth] [top-final]"
      exit 0 ;;
    *) runs+=("$1"); shift ;;
  esac
done
[ ${#runs[@]} -eq 0 ] && runs=(engine-rtl engine-synth top-rtl top-synth)
mkdir -p "$OUT"
passed=0
failed=0

# List the RTL with the package first, leaving out the file that the replacement stands for
rtl_files() {
  local skip=""
  if [ -n "$replace" ]; then
    local module
    module=$(grep -m1 -oP '^\s*module\s+\K\w+' "$replace")
    skip=$(grep -l -E "^\s*module\s+$module\b" rtl/*.sv)
    echo "xcheck: $replace stands for $skip" >&2
  fi
  echo rtl/prs_pkg.sv
  for file in rtl/*.sv; do
    [ "$file" = rtl/prs_pkg.sv ] || [ "$file" = "$skip" ] || echo "$file"
  done
  [ -z "$replace" ] || echo "$replace"
}

# Copy a level's synthesized or final netlist, so that a flow run meanwhile changes nothing under the simulation
netlist() {
  local folder=$1 stem=$2
  local copy
  copy="$OUT/$(basename "$folder")_$stem.v"
  [ -e "$folder/$stem.v" ] || return 1
  cp "$folder/$stem.v" "$copy"
  echo "$copy"
}

# Count a run whose netlist is missing as failed
missing() {
  echo "xcheck: $1 FAIL, $2 does not exist"
  failed=$((failed + 1))
}

# Simulate one list of files and judge it by its last words
simulate() {
  local name=$1 top=$2
  shift 2
  printf '%s\n' "$@" > "$OUT/$name.f"
  echo "xcheck: $name, $# files, log $OUT/$name.log"
  if "${SIMULATE[@]}" -f "$OUT/$name.f" --top "$top" > "$OUT/$name.log" 2>&1 && grep -q "^XCHECK PASS" "$OUT/$name.log"; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  grep -E "^(xcheck:|ERROR|Error)" "$OUT/$name.log" | sed 's/^/  /'
  echo "xcheck: $name $result"
}

# Model the cells that the netlists and the RTL use
models=(models/*.sv)
macros=$(basename -a -s .sv "${models[@]}")
cell_models() {
  local out=$1
  shift
  $PYTHON scripts/liberty_models.py --netlist "$@" --cell ICGx1_ASAP7_75t_L --skip $macros prs_engine --out "$out" \
    | sed 's/^/  /'
}

for run in "${runs[@]}"; do
  case $run in
    engine-rtl|top-rtl)
      mapfile -t rtl < <(rtl_files)
      cell_models "$OUT/rtl_cells.sv"
      bench=tests/xcheck/${run%-rtl}_xcheck_tb.sv
      simulate "$run" "$(basename "$bench" .sv)" "${rtl[@]}" "${models[@]}" "$OUT/rtl_cells.sv" "$bench"
      ;;
    engine-synth|engine-final)
      stem=$([ "$run" = engine-synth ] && echo 1_synth || echo final)
      if ! engine=$(netlist build/prs_engine "$stem"); then
        missing "$run" "build/prs_engine/$stem.v"
        continue
      fi
      cell_models "$OUT/${run}_cells.sv" "$engine"
      simulate "$run" engine_xcheck_tb rtl/prs_pkg.sv "${models[@]}" "$OUT/${run}_cells.sv" "$engine" \
        tests/xcheck/engine_xcheck_tb.sv
      ;;
    top-synth|top-final)
      stem=$([ "$run" = top-synth ] && echo 1_synth || echo final)
      if ! top=$(netlist "$top_build" "$stem"); then
        missing "$run" "$top_build/$stem.v"
        continue
      fi
      if ! engine=$(netlist build/prs_engine "$stem"); then
        missing "$run" "build/prs_engine/$stem.v"
        continue
      fi
      cell_models "$OUT/${run}_cells.sv" "$top" "$engine"
      simulate "$run" top_xcheck_tb rtl/prs_pkg.sv "${models[@]}" "$OUT/${run}_cells.sv" "$engine" "$top" \
        tests/xcheck/top_xcheck_tb.sv
      ;;
    *)
      echo "xcheck: no run $run"
      failed=$((failed + 1))
      ;;
  esac
done

echo "xcheck: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
