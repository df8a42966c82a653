#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: $0 [--bad] [--cycles N] [--work DIR] [LEVEL ...]" >&2
  echo "  LEVEL is fcu_top, fcu_tile or fcu_link_select (default: all three)" >&2
  echo "  --bad runs on a copy of rtl/ with tests/cases/$BAD_CASE applied" >&2
  exit 2
}

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
ICG_MODEL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH=$ROOT/tests/xcheck/fcu_reset_xcheck_tb.sv
BAD_CASE=xcheck_skid_valid_no_reset.patch

bad=0
cycles=400
work=$ROOT/build/x/xcheck
levels=()
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1 ;;
    --cycles) cycles=$2; shift ;;
    --work) work=$2; shift ;;
    fcu_top|fcu_tile|fcu_link_select) levels+=("$1") ;;
    *) usage ;;
  esac
  shift
done
[ ${#levels[@]} -gt 0 ] || levels=(fcu_top fcu_tile fcu_link_select)

# TOOLS AND FILES
for tool in iverilog vvp; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL xcheck: $tool is not installed" >&2
    exit 1
  fi
done
for file in "$ICG_MODEL" "$BENCH"; do
  if [ ! -f "$file" ]; then
    echo "FAIL xcheck: $file is missing" >&2
    exit 1
  fi
done

mkdir -p "$work"

# SOURCES
# A bad run patches a copy of rtl/ in a temporary folder and never the
# checkout.
rtl=$ROOT/rtl
if [ $bad = 1 ]; then
  scratch=$(mktemp -d "${TMPDIR:-/tmp}/xcheck.XXXXXX")
  trap 'rm -rf "$scratch"' EXIT
  cp -r "$ROOT/rtl" "$scratch/rtl"
  if ! patch -p1 --batch --silent -d "$scratch" < "$ROOT/tests/cases/$BAD_CASE"; then
    echo "FAIL xcheck: tests/cases/$BAD_CASE no longer applies to rtl/" >&2
    exit 1
  fi
  rtl=$scratch/rtl
  echo "xcheck: RTL patched with tests/cases/$BAD_CASE (deliberate test bug)"
fi

# Packages must come ahead of the modules that import them.
packages=$(grep -l '^package ' "$ROOT"/model/ram/*.sv)
models=$(grep -L '^package ' "$ROOT"/model/ram/*.sv)
sources=("$BENCH" $packages $models "$rtl"/*.sv "$ICG_MODEL")

# LEVELS
passed=0
failed=0
for level in "${levels[@]}"; do
  start=$EPOCHREALTIME
  image=$work/$level.vvp
  compile_log=$work/$level.compile.log
  run_log=$work/$level.run.log

  if ! iverilog -g2012 -o "$image" -s fcu_reset_xcheck_tb -Pfcu_reset_xcheck_tb.LEVEL=\"$level\" \
      "${sources[@]}" > "$compile_log" 2>&1; then
    # Print what Icarus rejected, with its file and line, and fail the level.
    grep -E 'error|sorry|give up' "$compile_log" | grep -v -e 'constant selects in always_\* processes' \
      -e 'ifnone with an edge-sensitive path' | sed -e "s|^$ROOT/||" | head -20
    echo "FAIL $level: Icarus rejects the sources (log $compile_log)"
    failed=$((failed + 1))
    continue
  fi

  # Icarus accepts selects in always_comb but makes the block sensitive to the
  # whole vector. That changes no result, so it is listed and not failed.
  partial=$(grep 'constant selects in always_\* processes' "$compile_log" \
    | sed -e "s|^$ROOT/||" -e "s|^$rtl/|rtl/|" | cut -d: -f1,2 | sort -u | tr '\n' ' ')
  if [ -n "$partial" ] && [ "$partial" != "${noted:-}" ]; then
    echo "note: Icarus widens the sensitivity of always_comb selects at $partial"
    noted=$partial
  fi

  vvp -n "$image" +cycles=$cycles > "$run_log" 2>&1
  status=$?
  seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }")
  grep '^FAIL ' "$run_log"
  grep "^PASS $level:" "$run_log" | sed -e "s|$| ($seconds s)|"
  if [ $status -eq 0 ] && grep -q "^PASS $level:" "$run_log" && ! grep -q '^FAIL' "$run_log"; then
    passed=$((passed + 1))
  else
    grep -q '^FAIL' "$run_log" || tail -5 "$run_log"
    echo "FAIL $level: simulation exited with status $status after $seconds s (log $run_log)"
    failed=$((failed + 1))
  fi
done

echo "xcheck: $passed passed, $failed failed"
[ $failed -eq 0 ]
