#!/usr/bin/env bash
# The slice's coverage check of the sign-off command, run alone.
#
# In the whole run of the slice's sign-off, the simulator's build of the bench
# can turn a short-circuit && into a C++ bitwise AND, which reads a null
# handle (signoff/pending, row voq_slice:coverage:run). This runs the same
# check with --only coverage, whose build keeps the short-circuit, and passes
# only on its PASS line.
#
#   check_slice_coverage.sh SOURCE_DIR OUT_DIR JOBS
set -u
SRC=$1
OUT=$2
JOBS=$3
mkdir -p "$(dirname "$OUT")"
LOG=$OUT.log
( cd "$SRC" && signoff run signoff/voq_slice.toml --only coverage -j "$JOBS" --out "$OUT" ) > "$LOG" 2>&1
code=$?
line=$(grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) +coverage ' "$LOG" | tail -n 1)
if [ -z "$line" ]; then
  echo "FAIL: slice coverage alone: no coverage line in $LOG (exit $code)"
  exit 1
fi
status=$(echo "$line" | awk '{print $1}')
figures=$(python3 - "$OUT/report.json" <<'PY' 2>/dev/null
import json, sys
figures = json.load(open(sys.argv[1]))["checks"]["coverage"]["figures"]
print("lines %.1f%%, branches %.1f%%" % (figures["lines_percent"]["value"], figures["branches_percent"]["value"]))
PY
)
if [ "$status" = PASS ] && [ $code = 0 ] && [ -n "$figures" ]; then
  echo "PASS: slice coverage alone: $figures, every run passed ($LOG)"
  exit 0
fi
echo "FAIL: slice coverage alone: $line"
grep -E '^ +(fail|error) ' "$LOG" | head -n 5
exit 1
