#!/usr/bin/env bash
# Four-state run in Icarus
set -uo pipefail
image=$1
log=$(dirname "$image")/run.log
[ -f "$image" ] || { echo "four-state: $image is missing"; exit 1; }
command -v vvp > /dev/null || { echo "four-state: vvp is not on PATH"; exit 1; }

# Run with a time limit, showing the testbench lines as they come. The run
# covers the 164 us pixel reset and 40 lines of a frame with activity-only
# jobs, about 250 us in all, which takes about 40 minutes of CPU time.
limit=${FOUR_STATE_LIMIT:-7200}
start=$(date +%s)
timeout "$limit" stdbuf -oL vvp -n "$image" "${@:2}" 2>&1 | tee "$log" | grep --line-buffered '^four-state:'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 0 ] && grep -q '^four-state: passed' "$log"; then
  echo "four-state: done in $seconds s"
  exit 0
fi
[ "$status" -eq 124 ] && echo "four-state: FAILED, time-out after $seconds s" \
                      || echo "four-state: FAILED after $seconds s, see $log"
exit 1
