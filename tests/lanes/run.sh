#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# Each argument is LANES=PERIOD, the refresh period expected at that size.
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(2=256 4=128)
fi

build=${BUILD:-build}/lanes
icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fcu_tile.json"))["files"]))') || exit 1
mkdir -p "$build"
failed=0

for entry in "${cases[@]}"; do
  lanes=${entry%%=*}
  period=${entry#*=}
  if ! [[ $lanes =~ ^[0-9]+$ && $period =~ ^[0-9]+$ && $entry == *=* ]]; then
    echo "FAIL $entry: expected LANES=PERIOD"
    failed=1
    continue
  fi

  # BUILD
  work=$build/lanes$lanes
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fcu_lanes_tb \
      -GLANES="$lanes" --Mdir "$work" -o lanes_tb \
      "$icg_model" model/ram/fcu_ram_fault.sv model/ram/fakeram7_64x28.sv $files tests/lanes/fcu_lanes_tb.sv \
      > "$work.build.log" 2>&1; then
    echo "FAIL LANES=$lanes: the bench did not build, see $work.build.log"
    failed=1
    continue
  fi

  # RUN
  "$work/lanes_tb" +expect_period="$period" > "$work.log" 2>&1
  grep "^LANES=\|^ERROR" "$work.log"
  if ! grep -qx "LANES PASS" "$work.log" || grep -q "^ERROR\|LANES FAIL" "$work.log"; then
    echo "FAIL LANES=$lanes: $(grep -m 1 "LANES FAIL" "$work.log" || echo "no verdict, see $work.log")"
    failed=1
  else
    echo "PASS LANES=$lanes: refresh period $period cycles"
  fi
done

exit $failed
