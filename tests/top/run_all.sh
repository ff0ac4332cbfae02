#!/usr/bin/env bash
# Run every top-level case listed in runs.txt
set -uo pipefail
build=$1
cases=$2
here=$(cd "$(dirname "$0")" && pwd)
list=${3:-$here/runs.txt}
[ -f "$list" ] || { echo "top: $list is missing"; exit 1; }
[ -d "$build" ] || { echo "top: build folder $build is missing"; exit 1; }

# A run marked xfail must run to its end and fail a check. That failure is reported and not counted,
# while a pass, a crash or a time-out is an error.
run_case() {
  local expect=pass
  if [ "$1" = xfail ]; then
    expect=fail
    shift
  fi
  local name=$1 variant=$2 sequence=$3
  shift 3
  local log=$build/$variant/$name.log
  local outcome=failed
  if [ ! -d "$cases/$sequence" ]; then
    echo "top: $name FAILED (no sequence $sequence)"
    return 1
  fi
  echo "top: $name started"
  if timeout 1500 "$build/$variant/Vtb_top" +seq="$cases/$sequence" "$@" > "$log" 2>&1 \
     && grep -q "^top: [0-9]* passed, 0 failed" "$log"; then
    outcome=passed
  elif grep -q "^top: [0-9]* passed, [1-9][0-9]* failed" "$log"; then
    outcome=checked
  fi
  case $expect/$outcome in
    pass/passed)
      echo "top: $name passed ($(grep -c ' compared ' "$log") frames compared)"
      ;;
    fail/checked)
      echo "top: $name expected failure, first failures in $log:"
      grep -m 4 '^top: FAIL' "$log" | sed 's/^/    /'
      return 2
      ;;
    fail/passed)
      echo "top: $name FAILED: marked xfail but passed, remove the mark"
      return 1
      ;;
    *)
      echo "top: $name FAILED, last lines of $log:"
      tail -8 "$log" | sed 's/^/    /'
      return 1
      ;;
  esac
}

grep -v '^#' "$list" | grep -v '^ *$' > "$build/runs.list"
total=$(wc -l < "$build/runs.list")
[ "$total" -gt 0 ] || { echo "top: $list lists no run"; exit 1; }
repeated=$(awk '{print ($1 == "xfail") ? $2 : $1}' "$build/runs.list" | sort | uniq -d)
[ -z "$repeated" ] || { echo "top: $list names a run twice: $repeated"; exit 1; }

# one run a processor at a time, each leaving its outcome in a file
rm -rf "$build/outcomes"
mkdir -p "$build/outcomes"

# With TOP_STOP_AT_FAILURE=1 (planted faults) the first failure ends the runs, and the
# runs that were stopped or never started count as failed.
failure_seen() {
  [ "${TOP_STOP_AT_FAILURE:-0}" = 1 ] && grep -qvx '[02]' "$build"/outcomes/* 2>/dev/null
}
stopped=0
while read -r line; do
  while [ "$(jobs -pr | wc -l)" -ge "$(nproc)" ]; do
    wait -n
  done
  if failure_seen; then
    stopped=1
    break
  fi
  name=$(echo "$line" | awk '{print ($1 == "xfail") ? $2 : $1}')
  ( run_case $line; echo $? > "$build/outcomes/$name" ) &
done < "$build/runs.list"
while [ "$stopped" = 0 ] && [ "$(jobs -pr | wc -l)" -gt 0 ]; do
  wait -n
  failure_seen && stopped=1
done
if [ "$stopped" = 1 ]; then
  echo "top: stopping at the first failure"
  pkill -f "$build/[AB]/Vtb_top"
fi
wait

passed=0
expected=0
failed=0
while read -r line; do
  name=$(echo "$line" | awk '{print ($1 == "xfail") ? $2 : $1}')
  case $(cat "$build/outcomes/$name" 2>/dev/null) in
    0) passed=$((passed + 1)) ;;
    2) expected=$((expected + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done < "$build/runs.list"
echo "top: $passed passed, $expected expected failures, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
