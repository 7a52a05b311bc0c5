#!/usr/bin/env bash
set -u

STEPS=$1
KIND=$2
NAME=$3
shift 3
NEEDS=
FILES=
TIMEOUT=7200
while [ $# -gt 0 ]; do
  case $1 in
    --needs) NEEDS=$2; shift 2 ;;
    --files) FILES=$2; shift 2 ;;
    --timeout) TIMEOUT=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "signoff step $NAME: unknown argument $1"; exit 1 ;;
  esac
done
mkdir -p "$STEPS"
LOG=$STEPS/$NAME.log
RECORD=$STEPS/$NAME.result
rm -f "$LOG" "$RECORD"
echo "$NAME" >> "$STEPS/order"
START=$(date +%s)

# The record is written last, so that a step cut off half-way has none and
# the summary counts it as not run.
finish() {
  printf 'kind=%s\nstatus=%s\nstart=%s\nend=%s\nlog=%s\nline=%s\n' \
    "$KIND" "$1" "$START" "$(date +%s)" "$LOG" "$2" > "$RECORD.new"
  mv "$RECORD.new" "$RECORD"
  printf '%-5s %-28s %-10s %s\n' "$KIND" "$NAME" "$1" "$2"
  exit 0
}

# INPUTS
for need in $NEEDS; do
  status=$(sed -n 's/^status=//p' "$STEPS/$need.result" 2>/dev/null)
  if [ "$status" != PASS ]; then
    finish "CANNOT RUN" "needs $need, which is ${status:-not run}"
  fi
done
for file in $FILES; do
  if [ ! -s "$file" ]; then
    finish "CANNOT RUN" "missing $file"
  fi
done

# RUN
timeout --kill-after=60 "$TIMEOUT" "$@" > "$LOG" 2>&1
code=$?
if [ $code = 124 ]; then
  finish "CANNOT RUN" "timed out after $TIMEOUT s"
elif [ $code = 137 ]; then
  finish "CANNOT RUN" "killed, out of memory or past the time-out of $TIMEOUT s"
fi

# VERDICT
# A level is judged by the sign-off command's last line. A make target that
# has no rule, or whose input file has none, cannot run.
if [ "$KIND" = level ]; then
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL) ' "$LOG" | tail -n 1)
  if [ -z "$verdict" ]; then
    finish "CANNOT RUN" "no verdict line, exit $code"
  fi
  status=$(echo "$verdict" | cut -d' ' -f2)
  case $status in
    PASS|OPEN|PARTIAL) [ $code = 0 ] || status=FAIL ;;
    *) status=FAIL ;;
  esac
  finish "$status" "$verdict"
fi
missing=$(grep -m1 -E "No rule to make target" "$LOG" | sed -E 's/^make(\[[0-9]+\])?: \*\*\* //')
if [ $code = 0 ]; then
  passed=$(grep -c -E '^PASS' "$LOG")
  finish PASS "$([ "$passed" -gt 1 ] && echo "$passed passed, the last: ")$(grep -E '^PASS' "$LOG" | tail -n 1)"
elif [ -n "$missing" ]; then
  finish "CANNOT RUN" "$missing"
else
  reason=$(grep -m1 -E '^FAIL' "$LOG")
  finish FAIL "${reason:-$(grep -v -E '^make(\[[0-9]+\])?: ' "$LOG" | tail -n 1)}"
fi
