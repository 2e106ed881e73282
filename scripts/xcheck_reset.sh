#!/usr/bin/env bash
# ------------------------------------------------------------------
# xcheck_reset.sh  four-state Icarus run, no unknown outputs after reset
# ------------------------------------------------------------------
#
# Usage: scripts/xcheck_reset.sh [FILE...]
# Each FILE replaces the RTL or model file of the same name.

set -u

cd "$(dirname "$0")/.."

BUILD=${XCHECK_BUILD:-build/checks/xcheck}

fail() {
  echo "xcheck_reset: FAIL, $*"
  exit 1
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

command -v iverilog >/dev/null 2>&1 || fail "iverilog not found"
command -v vvp >/dev/null 2>&1 || fail "vvp not found"

sources=(rtl/*.sv tb/models/*.sv)
[ -f rtl/whipbird_sync.sv ] || fail "rtl/whipbird_sync.sv is missing"

for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  name=$(basename "$replacement")
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$name" ]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$replacement replaces no file in rtl/ or tb/models/"
  echo "xcheck_reset: $name taken from $replacement"
done

# ------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------

mkdir -p "$BUILD"
rm -f "$BUILD/xcheck.vvp"

# Icarus reports every part select in an always_comb block as a "sorry"
# about its sensitivity list. That only widens the sensitivity, so those
# lines are kept out of the console but stay in the log.
if ! iverilog -g2012 -s xcheck_tb -o "$BUILD/xcheck.vvp" \
    "${sources[@]}" tb/xcheck_tb.sv >"$BUILD/compile.log" 2>&1; then
  grep -v -E 'sorry: constant selects|cannot be synthesized' "$BUILD/compile.log" | head -n 20
  fail "Icarus cannot compile the RTL, see $BUILD/compile.log"
fi
[ -f "$BUILD/xcheck.vvp" ] || fail "Icarus wrote no simulation, see $BUILD/compile.log"

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

timeout 300 vvp -n "$BUILD/xcheck.vvp" >"$BUILD/run.log" 2>&1
code=$?
grep -E '^XCHECK' "$BUILD/run.log"

[ $code -eq 0 ] || fail "vvp exited with $code, see $BUILD/run.log"
grep -q '^XCHECK FAIL' "$BUILD/run.log" && fail "unknown control outputs after reset"
grep -q '^XCHECK PASS' "$BUILD/run.log" || fail "the run ended before the check, see $BUILD/run.log"

echo "xcheck_reset: PASS"
