#!/usr/bin/env bash
# Build and check the egress protocol models
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
models=${1:-$here}
build=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (install the Debian package rumur and a C compiler)" >&2
    exit 2
  fi
done
mkdir -p "$build"

passed=0
failed=0
printf '%-14s %-6s %10s %12s %8s  %s\n' model result states rules seconds note

for name in xbar_messages xbar_pipeline; do
  source_file=$models/$name.m
  verifier=$build/$name
  log=$build/$name.log
  rm -f "$verifier" "$verifier.c" "$log"
  note=""
  states="-"
  rules="-"
  seconds="-"

  # generate and compile
  if [ ! -f "$source_file" ]; then
    note="model file $source_file is missing"
  elif ! rumur --threads 1 --output "$verifier.c" "$source_file" > "$build/$name.rumur.log" 2>&1; then
    note="rumur failed, see $build/$name.rumur.log"
  elif ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    note="compilation failed, see $build/$name.cc.log"
  fi

  # check
  if [ -z "$note" ]; then
    start=$(date +%s.%N)
    timeout "$limit" "$verifier" > "$log" 2>&1
    status=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    summary=$(sed -n 's/^[[:space:]]*\([0-9]\+\) states, \([0-9]\+\) rules fired.*/\1 \2/p' "$log" | tail -n 1)
    if [ -n "$summary" ]; then
      states=${summary% *}
      rules=${summary#* }
    fi

    if [ "$status" -eq 124 ]; then
      note="not finished within $limit s"
    elif [ "$status" -ne 0 ]; then
      note=$(grep -m 1 -A 2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
      if [ -z "$note" ]; then
        note=$(grep -m 1 -E 'not hit|failed|deadlock|error' "$log" | sed 's/^[[:space:]]*//')
      fi
      note="checker exit $status: ${note:-no message, see $log}"
    elif ! grep -q 'No error found' "$log" || [ -z "$summary" ]; then
      note="checker log has no result line, see $log"
    fi
  fi

  if [ -z "$note" ]; then
    passed=$((passed + 1))
    printf '%-14s %-6s %10s %12s %8s\n' "$name" PASS "$states" "$rules" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-14s %-6s %10s %12s %8s  %s\n' "$name" FAIL "$states" "$rules" "$seconds" "$note"
  fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
