#!/usr/bin/env bash
# Full-length 1080p60 run of both variants
set -euo pipefail

build=${1:?usage: full_run.sh <build folder> [frames]}
frames=${2:-5}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/full
python=/usr/bin/python3
start=$SECONDS

# check the tools
for tool in verilator git tar timeout stdbuf "$python"; do
  command -v "$tool" > /dev/null || { echo "full: $tool is missing"; exit 1; }
done

# Take the RTL, the model and the top-level testbench models from one commit, so that edits in progress in
# the checkout never mix two versions of the search rule.
commit=$(git -C "$root" rev-parse --short HEAD)
run=$(mkdir -p "$build" && cd "$build" && pwd)/$commit
echo "full: commit $commit, $frames frames, build folder $run, $(verilator --version)"
rm -rf "$run/src"
mkdir -p "$run/src"
git -C "$root" archive HEAD rtl model tests/top tests/cases/full | tar -x -C "$run/src"
git -C "$root" diff --quiet HEAD -- tests/full \
  || echo "full: tests/full has changes not in $commit, and the run uses them"

# regenerate and lengthen the sequence
echo "full: regenerating the sequence"
"$python" "$here/prepare_sequence.py" --manifest "$run/src/tests/cases/full/manifest.json" \
  --generator "$run/src/model/tools/gen_sequences.py" --frames "$frames" --out "$run/sequence"

# write the expected records and build both simulators at once
echo "full: model records and Verilator builds"
rtl=("$run/src/rtl/pkg/me_pkg.sv" $(ls "$run"/src/rtl/shell/*.sv | sort) $(ls "$run"/src/rtl/core/*.sv | sort)
     "$run/src/rtl/top/me_top.sv")
bench=("$run/src/tests/top/zbt_sram.sv" "$run/src/tests/top/video_source.sv" "$run/src/tests/top/rgmii_host.sv"
       "$here/full_probes.sv" "$here/tb_full.sv")
pids=()
for variant in A B; do
  mkdir -p "$run/$variant"
  (cd "$run/src/model" && PYTHONPATH=. "$python" -m memodel run --seq "$run/sequence/run" --variant $variant \
     --out "$run/expected_$variant.hex") > "$run/model_$variant.log" 2>&1 &
  pids+=($!)
  verilator --binary --timing --assert -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_full \
    -CFLAGS -O1 +define+SIMULATION -GVARIANT=8\'h0$variant --Mdir "$run/$variant" "${rtl[@]}" "${bench[@]}" \
    > "$run/$variant/build.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || { echo "full: a model run or build failed, see $run"; tail -n 5 "$run"/model_*.log "$run"/*/build.log; exit 1; }
done
grep -h records "$run"/model_*.log

# Run both variants side by side. The run fails unless the testbench reaches its own pass line.
simulate() {
  local variant=$1
  set +e
  timeout 1800 stdbuf -oL "$run/$variant/Vtb_full" +seq="$run/sequence/run" +frames="$frames" \
    +expected="$run/expected_$variant.hex" +received="$run/$variant/received.hex" 2>&1 \
    | tee "$run/$variant/run.log" | grep --line-buffered -E '^full: |%Error|%Fatal' \
    | sed -u "s/^full: /full $variant: /"
  echo "${PIPESTATUS[0]}" > "$run/$variant/status"
}

echo "full: simulating"
simulate A &
first=$!
simulate B &
second=$!
wait $first $second || true

# print the summary of each variant, which must hold every figure even when the run failed
failed=0
for variant in A B; do
  echo "full: summary of variant $variant"
  for figure in "lane load" "worst latency" "stream" "activity records" "store overwrites"; do
    line=$(grep -m1 "^full: summary $figure" "$run/$variant/run.log" 2>/dev/null || true)
    if [ -n "$line" ]; then
      echo "  ${line#full: summary }"
    else
      echo "  $figure: FAILED, no figure in $run/$variant/run.log"
      failed=1
    fi
  done
done

for variant in A B; do
  status=$(cat "$run/$variant/status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ] && grep -q '^full: passed$' "$run/$variant/run.log"; then
    echo "full: variant $variant passed"
  else
    echo "full: variant $variant FAILED (exit status $status), log $run/$variant/run.log"
    failed=1
  fi
done
echo "full: $(( (SECONDS - start) / 60 )) minutes"
exit $failed
