#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
OUT=$1
shift
CASE=
RUNS=()
while [ $# -gt 0 ]; do
  case $1 in
    --case) CASE=$2; shift 2 ;;
    --run) RUNS+=("$2"); shift 2 ;;
    *) echo "FAIL: probes: unknown argument $1"; exit 1 ;;
  esac
done
# The simulator's command line comes from the make include of the tools.
if [ -z "${PROBE_SIM:-}" ]; then
  echo "FAIL: probes: no simulator command in PROBE_SIM"
  exit 1
fi
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "FAIL: probes: no run given"
  exit 1
fi
mkdir -p "$OUT"

# FILE LIST
# A bad case replaces the RTL files named after its modules.
{
  for file in "$ROOT"/rtl/*.sv; do
    module=$(basename "$file" .sv)
    if [ -n "$CASE" ] && [ -f "$CASE/$module.sv" ]; then
      echo "$CASE/$module.sv"
    else
      echo "$file"
    fi
  done
  ls "$ROOT"/models/*.v
  echo "-v $CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "-v $CELLS/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$ROOT/tb/voq_ref_model.sv"
  echo "$ROOT/tb/voq_agents.sv"
  echo "$ROOT/tb/voq_tb.sv"
  echo "$ROOT/tests/probes/voq_probes.sv"
} > "$OUT/files.f"

# RUNS
# Each run is judged on the probe's own verdict; the bench's verdict is the sign-off's.
pass=1
for run in "${RUNS[@]}"; do
  log=$OUT/$run.log
  $PROBE_SIM --top voq_tb -f "$OUT/files.f" $(echo "+$run" | sed 's/,/ +/g') +period_ns=1.0 > "$log" 2>&1
  status=$?
  grep -E '^PROBE (launches|tracker|slice|strobes|links|release|fills|FAIL)' "$log" | sed "s/^/$run: /"
  if [ $status -ne 0 ] || grep -q '^PROBE FAIL' "$log" || ! grep -q '^PROBE PASS' "$log"; then
    [ $status -ne 0 ] && tail -n 5 "$log"
    echo "FAIL: probes in $run${CASE:+ with $(basename "$CASE")}, log $log"
    pass=0
  fi
done
[ $pass = 1 ] || exit 1
echo "PASS: probes in ${#RUNS[@]} runs"
