#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_bench.sh  build the top-level testbench and run its cases
# ------------------------------------------------------------------
#
# Usage: scripts/run_bench.sh [CASE...]   (every case when none is given)
#        scripts/run_bench.sh --signoff   (the runs of design.json)

set -u

cd "$(dirname "$0")/.."

CASES_ALL="workload rst_core rst_cfg stalls collisions axi phase streams polarity sram abort reset_axi end_edge read_train retrain_data detect_end short_reset retrain_queue retrain_train"
PERIOD_NS=0.941176
BUILD=${BENCH_BUILD:-build/bench}
OBJ=$BUILD/obj

# one line of plusargs per run
if [ "${1:-}" = "--signoff" ]; then
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  runs=$(for name in ${*:-$CASES_ALL}; do echo "+test=$name"; done)
fi
cases=$(echo "$runs" | tr ' ,' '\n\n' | sed -n -E 's/^\+(test|then)=//p; s/^([a-z_]+)$/\1/p' | sort -u)

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if ! command -v verilator >/dev/null 2>&1; then
  echo "run_bench: verilator not found" >&2
  exit 1
fi
if [ ! -f rtl/whipbird_sync.sv ]; then
  echo "run_bench: rtl/whipbird_sync.sv is missing" >&2
  exit 1
fi
for name in $cases; do
  if [ ! -d "tests/cases/$name" ]; then
    echo "run_bench: case folder tests/cases/$name is missing" >&2
    exit 1
  fi
done

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

mkdir -p "$BUILD"
rm -rf "$OBJ"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique \
    --top-module whipbird_tb --Mdir "$OBJ" -o whipbird_tb \
    rtl/*.sv tb/models/*.sv tb/whipbird_tb.sv >"$BUILD/build.log" 2>&1; then
  grep -m 5 '%Error' "$BUILD/build.log" >&2
  echo "run_bench: build failed, see $BUILD/build.log" >&2
  exit 1
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

passed=0
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed -e 's/^+test=//' -e 's/ +/,/g')
  log="$BUILD/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OBJ/whipbird_tb" +verilator+seed+1 $plusargs "+period_ns=$PERIOD_NS" >"$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the verdict is the last line before the simulator's own report
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-12s PASS  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL  %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log")"
  fi
done <<<"$runs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
