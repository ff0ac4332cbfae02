#!/usr/bin/env bash
# Top-level runs against the netlist
set -uo pipefail
build=$1
cases=$2
list=$3
shift 3
runs=("$@")
[ -f "$list" ] || { echo "netlist: $list is missing"; exit 1; }
[ ${#runs[@]} -gt 0 ] || { echo "netlist: no run named"; exit 1; }

# take each run's variant, sequence and options from the RTL run list
run_one() {
  local name=$1 line variant sequence start status
  line=$(grep -v '^#' "$list" | awk -v name="$name" '$1 == name')
  if [ -z "$line" ]; then
    echo "netlist: $name FAILED (not in $list, or marked xfail)"
    return 1
  fi
  set -- $line
  variant=$2
  sequence=$3
  shift 3
  local binary=$build/$variant/Vtb_top log=$build/$variant/$name.log
  [ -x "$binary" ] || { echo "netlist: $name FAILED ($binary is missing)"; return 1; }
  [ -d "$cases/$sequence" ] || { echo "netlist: $name FAILED (no sequence $sequence)"; return 1; }
  echo "netlist: $name started"
  start=$(date +%s)
  timeout 7200 "$binary" +seq="$cases/$sequence" "$@" > "$log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - start ))
  grep '^netlist:' "$log" | sed "s/^netlist:/netlist: $name:/"

  # The store overwrite count is read through its register, so its check runs on the netlist and
  # its line must be in the log.
  if grep -q 'dut.core.overwrite_count is not in the netlist' "$log"; then
    echo "netlist: $name FAILED, the overwrite check reads the counter that synthesis removes"
    return 1
  fi
  if ! grep -q '^top: store overwrite count register reads ' "$log"; then
    echo "netlist: $name FAILED, the store overwrite count register was not read"
    tail -8 "$log" | sed 's/^/    /'
    return 1
  fi

  # Every smoke run starts with a frame without a reference, so its log must show activity records
  # compared and the packets checked for format version 2.
  if ! grep -q '^top: .* compared .* of which [1-9][0-9]* activity' "$log" \
     || ! grep -q '^top: [0-9]* vector packets checked for version 2' "$log"; then
    echo "netlist: $name FAILED, no activity records compared or packet format not checked"
    tail -8 "$log" | sed 's/^/    /'
    return 1
  fi

  if [ $status -eq 0 ] && grep -q "^top: [0-9]* passed, 0 failed" "$log"; then
    echo "netlist: $name passed in $seconds s ($(grep -c ' compared ' "$log") frames compared, $(grep -m 1 -o '\$finish at [0-9a-z.]*' "$log"))"
    return 0
  fi
  [ $status -eq 124 ] && echo "netlist: $name FAILED, time-out after $seconds s" \
                      || echo "netlist: $name FAILED after $seconds s, last lines of $log:"
  tail -8 "$log" | sed 's/^/    /'
  return 1
}

# all runs at once, one processor each
mkdir -p "$build/outcomes"
for name in "${runs[@]}"; do
  ( run_one "$name"; echo $? > "$build/outcomes/$name" ) &
done
wait

failed=0
for name in "${runs[@]}"; do
  [ "$(cat "$build/outcomes/$name" 2>/dev/null)" = 0 ] || failed=$((failed + 1))
done
echo "netlist: $(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
