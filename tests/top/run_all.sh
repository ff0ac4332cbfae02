#!/usr/bin/env bash
# Run every top-level case listed in runs.txt
set -uo pipefail
build=$1
cases=$2
here=$(cd "$(dirname "$0")" && pwd)
list=$here/runs.txt
[ -f "$list" ] || { echo "top: $list is missing"; exit 1; }

run_case() {
  local name=$1 variant=$2 sequence=$3
  shift 3
  local log=$build/$variant/$name.log
  if [ ! -d "$cases/$sequence" ]; then
    echo "top: $name FAILED (no sequence $sequence)"
    return 1
  fi
  echo "top: $name started"
  if timeout 1500 "$build/$variant/Vtb_top" +seq="$cases/$sequence" "$@" > "$log" 2>&1 \
     && grep -q "^top: [0-9]* passed, 0 failed" "$log"; then
    echo "top: $name passed ($(grep -c 'compared' "$log") frames compared)"
  else
    echo "top: $name FAILED, last lines of $log:"
    tail -8 "$log" | sed 's/^/    /'
    return 1
  fi
}
export -f run_case
export build cases

grep -v '^#' "$list" | grep -v '^$' > "$build/runs.list"
total=$(wc -l < "$build/runs.list")
failed=0
while read -r line; do
  run_case $line &
done < "$build/runs.list"
for job in $(jobs -p); do
  wait "$job" || failed=$((failed + 1))
done
echo "top: $((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
