#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
OUT=$1
shift
NETLISTS=()
CASE=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) NETLISTS+=("$2"); shift 2 ;;
    --case) CASE=$2; shift 2 ;;
    *) echo "FAIL: reset X: unknown argument $1"; exit 1 ;;
  esac
done
# The simulator's command line comes from the make include of the tools.
if [ -z "${RESET_X_SIM:-}" ]; then
  echo "FAIL: reset X: no simulator command in RESET_X_SIM"
  exit 1
fi
mkdir -p "$OUT"

# NETLISTS
# Every threshold flavour is simulated with the regular cell's model, and a
# netlist replaces the RTL files named after its modules.
replaced=" "
for netlist in "${NETLISTS[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL: reset X: no netlist $netlist"
    exit 1
  fi
  copy=$OUT/$(basename "$netlist")
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  replaced+="$(sed -nE 's/^module +([A-Za-z_0-9]+).*/\1/p' "$copy" | tr '\n' ' ')"
done

# FILE LIST
{
  for file in "$ROOT"/rtl/*.sv; do
    module=$(basename "$file" .sv)
    case $replaced in *" $module "*) continue ;; esac
    if [ -n "$CASE" ] && [ -f "$CASE/$module.sv" ]; then
      echo "$CASE/$module.sv"
    else
      echo "$file"
    fi
  done
  for netlist in "${NETLISTS[@]}"; do
    echo "$OUT/$(basename "$netlist")"
  done
  ls "$ROOT"/models/*.v
  for cells in "$CELLS"/*.v; do
    echo "-v $cells"
  done
  echo "$ROOT/tests/reset_x/voq_reset_x_tb.sv"
} > "$OUT/files.f"

# RUN
$RESET_X_SIM --top voq_reset_x_tb -f "$OUT/files.f" > "$OUT/sim.log" 2>&1
status=$?
grep '^RESET X' "$OUT/sim.log" | sed 's/^RESET X \(PASS\|FAIL\): /\1: reset X: /'
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS: every control output' "$OUT/sim.log"; then
  [ $status -ne 0 ] && tail -n 5 "$OUT/sim.log"
  echo "FAIL: reset X on $(if [ ${#NETLISTS[@]} -gt 0 ]; then echo netlist; else echo RTL; fi)${CASE:+ with $(basename "$CASE")}, log $OUT/sim.log"
  exit 1
fi
echo "PASS: reset X on $(if [ ${#NETLISTS[@]} -gt 0 ]; then echo netlist; else echo RTL; fi)"
