#!/usr/bin/env bash
# Top-level runs with line coverage
set -uo pipefail
build=$1
cases=$2
list=$3
[ -f "$list" ] || { echo "coverage: $list is missing"; exit 1; }

grep -v '^#' "$list" | grep -v '^ *$' > "$build/runs.list"
total=$(wc -l < "$build/runs.list")
[ "$total" -gt 0 ] || { echo "coverage: $list lists no run"; exit 1; }
echo "coverage: $total runs from $list"

# A run marked xfail still counts towards coverage, but must fail as listed.
run_case() {
  local expect=pass
  if [ "$1" = xfail ]; then
    expect=fail
    shift
  fi
  local name=$1 variant=$2 sequence=$3
  shift 3
  local log=$build/logs/$name.log outcome=failed
  [ -d "$cases/$sequence" ] || { echo "coverage: $name FAILED (no sequence $sequence)"; return 1; }
  timeout 3000 "$build/$variant/Vtb_top" +seq="$cases/$sequence" "$@" \
    +verilator+coverage+file+"$build/data/$name.dat" > "$log" 2>&1 \
    && grep -q "^top: [0-9]* passed, 0 failed" "$log" && outcome=passed
  if [ ! -s "$build/data/$name.dat" ]; then
    echo "coverage: $name FAILED, no coverage data written (see $log)"
    return 1
  fi
  case $expect/$outcome in
    pass/passed) echo "coverage: $name passed" ;;
    fail/failed) echo "coverage: $name failed as expected" ;;
    *) echo "coverage: $name FAILED ($outcome, expected to ${expect}), last lines of $log:"
       tail -6 "$log" | sed 's/^/    /'
       return 1 ;;
  esac
}

# one run a processor at a time
rm -rf "$build/data" "$build/logs" "$build/outcomes"
mkdir -p "$build/data" "$build/logs" "$build/outcomes"
index=0
while read -r line; do
  while [ "$(jobs -pr | wc -l)" -ge "$(nproc)" ]; do
    wait -n
  done
  index=$((index + 1))
  ( run_case $line; echo $? > "$build/outcomes/$index" ) &
done < "$build/runs.list"
wait

failed=0
for index in $(seq 1 "$total"); do
  [ "$(cat "$build/outcomes/$index" 2>/dev/null)" = 0 ] || failed=$((failed + 1))
done
echo "coverage: $((total - failed)) runs as listed, $failed failed"
[ "$failed" -eq 0 ]
