#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_lockstep.sh  release 1.0 against the working RTL per cycle
# ------------------------------------------------------------------
#
# Usage: tests/lockstep/run_lockstep.sh [SEED...]   (seeds 1 to 4 when none is given)
# LOCKSTEP_BUILD sets the build folder, LOCKSTEP_RTL the folder of the RTL
# compared with release 1.0, and LOCKSTEP_CYCLES the clk_core cycles per seed.

set -euo pipefail

cd "$(dirname "$0")/../.."

RELEASE=870276a
PREFIX=r10_
PERIOD_NS=0.941176
BUILD=${LOCKSTEP_BUILD:-build/lockstep}
RTL=${LOCKSTEP_RTL:-rtl}
CYCLES=${LOCKSTEP_CYCLES:-500000}
TB=tests/lockstep/lockstep_tb.sv
OBJ=$BUILD/obj

seeds="${*:-1 2 3 4}"

fail() {
  echo "run_lockstep: FAIL, $*" >&2
  exit 1
}

# ------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------

for tool in git verilator python3; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
git rev-parse --git-dir >/dev/null 2>&1 || fail "not inside a git repository"
git rev-parse --verify --quiet "$RELEASE^{commit}" >/dev/null || fail "commit $RELEASE not found"
[ -f "$TB" ] || fail "$TB is missing"
[ -f "$RTL/whipbird_sync.sv" ] || fail "$RTL/whipbird_sync.sv is missing"

# ------------------------------------------------------------------
# Release 1.0 sources, modules renamed
# ------------------------------------------------------------------

release_json=$(git show "$RELEASE:design.json") || fail "design.json missing in $RELEASE"
files=$(python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' <<<"$release_json" \
  2>/dev/null) || fail "design.json of $RELEASE has no file list"
[ -n "$files" ] || fail "design.json of $RELEASE lists no file"

RELEASE_DIR=$BUILD/release
rm -rf "$RELEASE_DIR"
mkdir -p "$RELEASE_DIR"
for file in $files; do
  git show "$RELEASE:$file" >"$RELEASE_DIR/$(basename "$file")" 2>/dev/null || fail "$file missing in $RELEASE"
  [ -s "$RELEASE_DIR/$(basename "$file")" ] || fail "$file of $RELEASE is empty"
done

modules=$(sed -n -E 's/^[[:space:]]*module[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "$RELEASE_DIR"/*.sv | sort -u)
grep -q -x whipbird_sync <<<"$modules" || fail "no module whipbird_sync in release $RELEASE"
pattern=$(paste -s -d '|' <<<"$modules")
sed -E -i "s/\\b($pattern)\\b/$PREFIX\\1/g" "$RELEASE_DIR"/*.sv
if grep -q -E "\\b($pattern)\\b" "$RELEASE_DIR"/*.sv; then
  fail "a module name of release $RELEASE was left without the prefix $PREFIX"
fi
echo "run_lockstep: release $RELEASE, $(echo "$files" | wc -l) files, $(echo "$modules" | wc -l) modules renamed ${PREFIX}*"

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# port declarations of the top, spacing removed
ports() {
  awk '/^module / { on = 1 } on && /^[[:space:]]*(input|output)/ { print } on && /^\);/ { exit }' "$1" \
    | sed -E 's/[[:space:]]+/ /g; s/^ //; s/,$//'
}

ports "$RELEASE_DIR/whipbird_sync.sv" >"$BUILD/ports.release"
ports "$RTL/whipbird_sync.sv" >"$BUILD/ports.working"
[ -s "$BUILD/ports.release" ] || fail "no port found in the top of release $RELEASE"
if ! diff "$BUILD/ports.release" "$BUILD/ports.working" >"$BUILD/ports.diff"; then
  cat "$BUILD/ports.diff" >&2
  fail "the ports of $RTL/whipbird_sync.sv differ from those of release $RELEASE"
fi
for port in $(awk '$1 == "output" { print $NF }' "$BUILD/ports.release"); do
  grep -q -E "check_(port|ready)\(\"$port\"" "$TB" || fail "output $port is not compared by $TB"
done

# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

# Only the cases of release 1.0 are replayed. Later cases drive the
# repaired windows on purpose and belong to the bench.
: >"$BUILD/cases.txt"
for folder in $(git ls-tree -d --name-only "$RELEASE" tests/cases/); do
  if [ -f "$folder/packets.txt" ]; then
    echo "$folder" >>"$BUILD/cases.txt"
  fi
done
[ "$(wc -l <"$BUILD/cases.txt")" -eq 12 ] || fail "$(wc -l <"$BUILD/cases.txt") case folders of release $RELEASE found, 12 expected"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# Flops without a reset start at zero in both designs. Unique random
# values would differ between the two copies and show as mismatches.
rm -rf "$OBJ"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial 0 --x-assign 0 \
    --top-module lockstep_tb --Mdir "$OBJ" -o lockstep_tb \
    "$RELEASE_DIR"/*.sv "$RTL"/*.sv tb/models/*.sv "$TB" >"$BUILD/build.log" 2>&1; then
  grep -m 5 '%Error' "$BUILD/build.log" >&2 || true
  fail "build failed, see $BUILD/build.log"
fi
[ -x "$OBJ/lockstep_tb" ] || fail "no simulation was built, see $BUILD/build.log"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

echo "run_lockstep: $RTL against release $RELEASE, $CYCLES cycles per seed"
passed=0
failed=0
for seed in $seeds; do
  log="$BUILD/run.seed$seed.log"
  start=$(date +%s)
  code=0
  timeout 600 "$OBJ/lockstep_tb" "+seed=$seed" "+cycles=$CYCLES" \
    "+case_list=$BUILD/cases.txt" "+period_ns=$PERIOD_NS" >"$log" 2>&1 || code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -E '^LOCKSTEP (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ $code -eq 0 ] && [ "$verdict" = "LOCKSTEP PASS" ] && ! grep -q '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'seed %-6s PASS  %4d s  %s\n' "$seed" "$seconds" "$(grep -m 1 'compared with every output' "$log")"
    grep -m 1 '^windows:' "$log" || fail "no windows line in $log"
  else
    failed=$((failed + 1))
    printf 'seed %-6s FAIL  %4d s  see %s\n' "$seed" "$seconds" "$log"
    if [ $code -ne 0 ]; then
      echo "the simulation exited with $code"
    fi
    grep -E '^(LOCKSTEP|ERROR|%Error|last transfers)' "$log" | head -n 12 || true
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
