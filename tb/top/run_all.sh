#!/usr/bin/env bash
# Top-level cases of one set, several at a time
set -u
cd "$(dirname "$0")/../.."
jobs=${JOBS:-8}
out=${TB_BUILD:-build/tb_top}/cases
mkdir -p "$out"
rm -f "$out"/*.log

# Choose the set: ci leaves out the cases marked release, release runs every case
set_name=${1:-ci}
if [ "$set_name" != "ci" ] && [ "$set_name" != "release" ]; then
  echo "run_all: unknown set '$set_name', give ci or release"
  echo "0 passed, 1 failed"
  exit 1
fi
cases=$(for c in $(find tests/cases/top -mindepth 1 -maxdepth 1 -type d | sort); do
  if [ "$set_name" = "ci" ] && [ "$(cat "$c/set" 2>/dev/null)" = "release" ]; then
    continue
  fi
  echo "$c"
done)
if [ -z "$cases" ]; then
  echo "run_all: no cases of set $set_name under tests/cases/top"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "run_all: set $set_name, $(echo "$cases" | wc -l) cases"

# Build each variant once, with its first case, before the parallel runs
first_a=$(for c in $cases; do [ "$(cat "$c/variant" 2>/dev/null)" = "A" ] && echo "$c" && break; done)
first_b=$(for c in $cases; do [ "$(cat "$c/variant" 2>/dev/null)" = "B" ] && echo "$c" && break; done)
for c in $first_a $first_b; do
  echo "run_all: building with $(basename "$c")"
  bash tb/top/run.sh "$c" > "$out/$(basename "$c").log" 2>&1
  grep -E '^case ' "$out/$(basename "$c").log" | tail -1
done

# Run the rest side by side
rest=$(for c in $cases; do [ "$c" != "$first_a" ] && [ "$c" != "$first_b" ] && echo "$c"; done)
echo "$rest" | xargs -P "$jobs" -I{} bash -c 'bash tb/top/run.sh {} > "'"$out"'/$(basename {}).log" 2>&1; grep -E "^case " "'"$out"'/$(basename {}).log" | tail -1'

# Count the cases
passed=0
failed=0
for c in $cases; do
  log=$out/$(basename "$c").log
  if grep -qE '^case .*: PASS' "$log" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "run_all: $(basename "$c") failed, log in $log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
