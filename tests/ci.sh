#!/usr/bin/env bash
# Landing checks, run by `make ci`. Every step runs even when an earlier one
# fails, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-4}
logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
declare -A pids

# STEPS
# $1 name, rest command; the step runs in the background with its own log
start() {
  local name=$1
  shift
  ( "$@" ) >"$logs/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  local name=$1
  if wait "${pids[$name]}"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/logs/$name.log)"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

verdict() {
  # signoff exits 0 on PARTIAL and OPEN; a FAIL or ERROR exits non-zero
  signoff run "$@" && true
}

early_tile() {
  make ci-flow NUM_CORES="$cores" &&
  verdict signoff/fcu_tile.toml -j "$cores" --out build/ci/early_fcu_tile \
    --early build/ci/fcu_tile/results/asap7/fcu_tile/base/3_3_place_gp.odb
}

early_level() {
  local level=$1
  shift
  make "synth-$level" NUM_CORES=2 &&
  verdict "signoff/$level.toml" -j 2 --out "build/ci/early_$level" "$@" \
    --early "build/$level/results/asap7/$level/base/1_2_yosys.v"
}

# The top's early run judges its own constraints with the partitions as
# blocks without views, the same in a clean checkout as in a used one.
start lock signoff lock
start bench_fcu_tile verdict signoff/fcu_tile.toml -j 3 --out build/ci/bench_fcu_tile --only lock,design,bench,coverage,mutants
start bench_fcu_link_select verdict signoff/fcu_link_select.toml -j 3 --out build/ci/bench_fcu_link_select --only lock,design,bench,coverage,mutants
start bench_fcu_top verdict signoff/fcu_top.toml -j 3 --out build/ci/bench_fcu_top --only lock,design,bench,coverage,mutants
start flow_fcu_tile early_tile
start early_fcu_link_select early_level fcu_link_select
start early_fcu_top early_level fcu_top -D tile_views=build/ci/no_views -D link_select_views=build/ci/no_views
start model_self_test python3 model/fcu_model.py --self-test
start xcheck tests/xcheck/run.sh --work build/ci/xcheck
start lanes tests/lanes/run.sh

for name in lock model_self_test xcheck lanes bench_fcu_tile bench_fcu_link_select bench_fcu_top \
            early_fcu_link_select early_fcu_top flow_fcu_tile; do
  finish "$name"
done

# The floorplan check must reject a flow setting that breaks the plan.
if python3 flow/check_floorplan.py fcu_tile build/ci/fcu_tile/results/asap7/fcu_tile/base/3_3_place_gp.odb \
     --settings tests/cases/check_floorplan_wrong_layer.mk >"$logs/floorplan_bad_input.log" 2>&1; then
  echo "FAIL floorplan_bad_input (the check passed a wrong routing layer)"
  failed=$((failed + 1))
else
  echo "PASS floorplan_bad_input"
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
