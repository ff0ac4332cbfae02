#!/bin/sh
# Murphi model check

name=$1
model=$2
deadlock=$3
shift 3

build=${BUILD:-../build/murphi}
limit=${TIME_LIMIT:-300}
threads=${THREADS:-6}
cc=${CC:-cc}

# Exit with 1 when the check cannot run and with 2 when the model finds an
# error, so that a planted bug is never confused with a broken setup.
fail() {
  echo "$name: FAIL, $1"
  exit "${2:-1}"
}

# check the tools
for tool in rumur "$cc" timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -f "$model" ] || fail "$model not found"
mkdir -p "$build" || fail "cannot create $build"

# write the configuration
source=$build/$name.m
cp "$model" "$source" || fail "cannot copy $model"
for setting in "$@"; do
  if [ "$setting" = no-liveness ]; then
    grep -q '^liveness' "$source" || fail "no liveness property to remove"
    sed -i '/^liveness/,$d' "$source"
  else
    key=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $key: " "$source" || fail "constant $key not found"
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  fi
done

# generate and compile the verifier
echo "$name: generating the verifier${*:+, settings $*}"
rumur --pack-state off --colour off --threads "$threads" --deadlock-detection "$deadlock" --output "$build/$name.c" "$source" \
  > "$build/$name.rumur.log" 2>&1 || fail "rumur failed, see $build/$name.rumur.log"
echo "$name: compiling"
"$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 || fail "compile failed, see $build/$name.cc.log"

# run it
echo "$name: checking, limit $limit s, $threads threads"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')

[ "$status" -eq 124 ] && fail "time-out after $limit s"
if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
  echo "$name: pass, $summary (wall $seconds s)"
  exit 0
fi
if [ "$status" -eq 1 ] && grep -q 'error(s) found' "$build/$name.log"; then
  reason=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')
  fail "model error: $reason, $summary, trace in $build/$name.log" 2
fi
fail "verifier exit $status, see $build/$name.log"
