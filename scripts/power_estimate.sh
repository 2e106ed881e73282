#!/usr/bin/env bash
# ------------------------------------------------------------------
# power_estimate.sh  workload power of a placed or routed database
# ------------------------------------------------------------------
#
# Usage: scripts/power_estimate.sh DATABASE OUTPUT_FOLDER [SPEF]
#
#   POWER_PARASITICS  placement, global_routing or spef (default: spef when
#                     SPEF is given, global_routing for a 5_* database,
#                     placement otherwise)
#   POWER_TREE        built, ideal or auto (default auto: built where the
#                     database holds clock tree buffers)
#   POWER_ACTIVITY    an activity file of this same netlist, to skip the run
#   POWER_JOBS        compile jobs (default 2)

set -u -o pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "power_estimate: $*" >&2
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/power_estimate.sh DATABASE OUTPUT_FOLDER [SPEF]"
DATABASE=$(realpath -m "$1")
OUT=$(realpath -m "$2")
SPEF=${3:+$(realpath -m "$3")}

PERIOD_NS=0.941176
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
CELL_VERILOG=$PLATFORM_DIR/verilog/stdcell
JOBS=${POWER_JOBS:-2}

stage=$(basename "$DATABASE")
if [ -n "$SPEF" ]; then
  PARASITICS=${POWER_PARASITICS:-spef}
elif [[ $stage == 5_* ]]; then
  PARASITICS=${POWER_PARASITICS:-global_routing}
else
  PARASITICS=${POWER_PARASITICS:-placement}
fi
TREE=${POWER_TREE:-auto}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

for tool in openroad verilator; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
for file in "$DATABASE" tb/whipbird_tb.sv tests/power/power_tb.sv constraints/func.sdc \
    scripts/corner_libs.tcl scripts/power_estimate.tcl signoff/whipbird_sync.limits.toml \
    tests/cases/workload/case.txt "$PLATFORM_DIR/setRC.tcl" ${SPEF:+"$SPEF"} ${POWER_ACTIVITY:+"$POWER_ACTIVITY"}; do
  [ -f "$file" ] || fail "no file $file"
done
for group in AO INVBUF OA SIMPLE; do
  [ -f "$CELL_VERILOG/asap7sc7p5t_${group}_RVT_TT_201020.v" ] || fail "no cell models for $group in $CELL_VERILOG"
done
for model in tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv; do
  [ -f "$model" ] || fail "no file $model"
done
case $PARASITICS in
  placement|global_routing) ;;
  spef) [ -n "$SPEF" ] || fail "POWER_PARASITICS=spef needs a SPEF file" ;;
  *) fail "POWER_PARASITICS is placement, global_routing or spef, not $PARASITICS" ;;
esac
case $TREE in
  built|ideal|auto) ;;
  *) fail "POWER_TREE is built, ideal or auto, not $TREE" ;;
esac

mkdir -p "$OUT"
STEPS=$OUT/steps.tsv
printf 'step\tseconds\tpeak_mb\n' >"$STEPS"

# Each step is timed, and its peak memory kept, in steps.tsv. time puts
# a line of its own ahead of its figures when the command fails.
timed() {
  local name=$1
  shift
  /usr/bin/time -o "$OUT/$name.time" -f '%e %M' "$@"
  local code=$?
  read -r seconds kilobytes < <(tail -n 1 "$OUT/$name.time")
  printf '%s\t%s\t%d\n' "$name" "$seconds" $((kilobytes / 1024)) >>"$STEPS"
  return $code
}

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

NETLIST=$OUT/netlist.v
if ! POWER_STEP=netlist POWER_DB="$DATABASE" POWER_NETLIST="$NETLIST" PLATFORM_DIR="$PLATFORM_DIR" \
    timed netlist openroad -no_init -no_splash -exit scripts/power_estimate.tcl >"$OUT/netlist.log" 2>&1; then
  tail -n 5 "$OUT/netlist.log" >&2
  fail "writing the netlist failed, see $OUT/netlist.log"
fi
[ -s "$NETLIST" ] || fail "no netlist written from $DATABASE"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# The kit's combinational models are used as they are, without their UDP
# tables and timing, in a copy for each threshold voltage. Sequential
# cells are modelled here, since Verilator has no sequential UDPs. Only
# cell ports are traced, so that read_saif finds every pin by name.
MODELS=$OUT/models
rm -rf "$MODELS"
mkdir -p "$MODELS"
for group in AO INVBUF OA SIMPLE; do
  awk '/^`ifdef _udp_def_/ { skip = 1 }
       skip && /^`endif/  { skip = 0; next }
       skip               { next }
       /^[ \t]*specify/   { timing = 1 }
       timing && /endspecify/ { timing = 0; next }
       timing             { next }
       /^`(timescale|celldefine|endcelldefine)/ { next }
       /\/\/ Function/    { print "\t// verilator tracing_off" }
       /^endmodule/       { print "\t// verilator tracing_on" }
       { print }' "$CELL_VERILOG/asap7sc7p5t_${group}_RVT_TT_201020.v" >"$MODELS/${group}_R.v"
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$MODELS/${group}_R.v" >"$MODELS/${group}_$vt.v"
  done
done

for vt in R L SL; do
  suffix=_ASAP7_75t_$vt
  {
    for size in 1 2 3 4; do
      cat <<EOF
module SDFHx$size$suffix (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFLx$size$suffix (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
    done
    for size in 1 2 3; do
      cat <<EOF
module DFFHQNx$size$suffix (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFLQNx$size$suffix (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule
module DHLx$size$suffix (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule
module DLLx$size$suffix (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule
EOF
    done
    cat <<EOF
module DFFHQx4$suffix (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule
module DFFLQx4$suffix (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule
module DFFASRHQNx1$suffix (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
EOF
    # ICGx1 of RVT is the testbench's own model
    for size in 1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC; do
      [ "$size$vt" = 1R ] && continue
      cat <<EOF
module ICGx$size$suffix (output GCLK, input ENA, input SE, input CLK);
  // verilator tracing_off
  logic enable_latched;
  // verilator tracing_on
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
    done
  } >"$MODELS/SEQ_$vt.v"
done

# ------------------------------------------------------------------
# Gate-level bench and workload run
# ------------------------------------------------------------------

OBJ=$OUT/obj
SOURCES=("$MODELS"/*.v tb/models/*.sv "$NETLIST" tb/whipbird_tb.sv tests/power/power_tb.sv)
stamp=$(cat "${SOURCES[@]}" | sha1sum | cut -d ' ' -f 1)

# A build is reused while the netlist, models and benches are unchanged.
if [ -n "${POWER_ACTIVITY:-}" ]; then
  ACTIVITY=$(realpath "$POWER_ACTIVITY")
  echo "power_estimate: activity taken from $ACTIVITY, no run"
elif [ -x "$OBJ/power_tb" ] && [ "$(cat "$OBJ/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "power_estimate: bench build is current"
else
  rm -rf "$OBJ"
  # Verilator is left before the compile, which then has its memory.
  if ! timed verilate verilator --main --exe --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique --trace-saif --trace-underscore \
      --top-module power_tb --Mdir "$OBJ" -o power_tb --output-groups "$JOBS" \
      "${SOURCES[@]}" >"$OUT/build.log" 2>&1; then
    grep -m 5 '%Error' "$OUT/build.log" >&2
    fail "verilating the bench failed, see $OUT/build.log"
  fi
  if ! timed compile make -C "$OBJ" -f Vpower_tb.mk -j "$JOBS" >>"$OUT/build.log" 2>&1; then
    grep -m 5 -i 'error' "$OUT/build.log" >&2
    fail "compiling the bench failed, see $OUT/build.log"
  fi
  echo "$stamp" >"$OBJ/stamp"
fi

if [ -z "${POWER_ACTIVITY:-}" ]; then
  ACTIVITY=$OUT/workload.saif
  rm -f "$ACTIVITY"
  log=$OUT/workload.log
  timed workload "$OBJ/power_tb" +verilator+seed+1 +test=workload "+period_ns=$PERIOD_NS" "+activity=$ACTIVITY" >"$log" 2>&1
  code=$?
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    grep -m 3 -E 'ERROR|BENCH FAIL|%Error' "$log" >&2
    fail "the workload does not end BENCH PASS on the netlist, see $log"
  fi
  grep -E '^FIGURE (cycles|lane_msps)' "$log"
fi
[ -s "$ACTIVITY" ] || fail "no activity file $ACTIVITY"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

report=$OUT/power.rpt
rm -f "$report"
if ! POWER_STEP=power POWER_DB="$DATABASE" POWER_ACTIVITY="$ACTIVITY" POWER_SCOPE=power_tb/bench/dut \
    POWER_PARASITICS="$PARASITICS" POWER_SPEF="$SPEF" POWER_TREE="$TREE" PLATFORM_DIR="$PLATFORM_DIR" \
    REPORT_DIR="$OUT" timed power openroad -threads 1 -no_init -no_splash -exit scripts/power_estimate.tcl \
    >"$OUT/power.log" 2>&1; then
  grep -E '^power_estimate:|Error' "$OUT/power.log" | tail -n 5 >&2
  fail "power analysis failed, see $OUT/power.log"
fi

for section in "1 Parts" "2 Units" "3 Clock tree" "4 Activity"; do
  grep -q "^# $section" "$report" 2>/dev/null || fail "section '$section' missing from $report"
done
cat "$report"
echo
column -t "$STEPS"
