#!/usr/bin/env bash
# Top-level cases of one set, several at a time
set -u
cd "$(dirname "$0")/../.."
start=$SECONDS

# Run one case per core, at most 16 at a time
cores=$(nproc 2>/dev/null || echo 4)
jobs=${JOBS:-$((cores < 16 ? cores : 16))}
out=${TB_BUILD:-build/tb_top}/cases
mkdir -p "$out"
rm -f "$out"/*.log

# Choose the set: ci leaves out the cases marked release, release runs every case. The hand-written
# cases of tests/cases/coverage belong to both.
set_name=${1:-ci}
if [ "$set_name" != "ci" ] && [ "$set_name" != "release" ]; then
  echo "run_all: unknown set '$set_name', give ci or release"
  echo "0 passed, 1 failed"
  exit 1
fi
cases=$(for c in $(find tests/cases/top tests/cases/coverage -mindepth 1 -maxdepth 1 -type d | sort); do
  if [ "$set_name" = "ci" ] && [ "$(cat "$c/set" 2>/dev/null)" = "release" ]; then
    continue
  fi
  echo "$c"
done)
if [ -z "$cases" ]; then
  echo "run_all: no cases of set $set_name under tests/cases"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "run_all: set $set_name, $(echo "$cases" | wc -l) cases, $jobs at a time"

# Start the longest cases first, by the crossing of their END line, so that none is left to run alone
cases=$(for c in $cases; do
  end=$(sed -n 's/^END \([0-9][0-9]*\).*/\1/p' "$c/stimulus.txt" 2>/dev/null | head -1)
  echo "${end:-0} $c"
done | sort -k1,1nr -k2,2 | cut -d' ' -f2)

# Take each case's variant as run.sh does: the case folder, else VARIANT, else A
variant_of() {
  local variant=${VARIANT:-A}
  [ -f "$1/variant" ] && variant=$(tr -d ' \n' <"$1/variant")
  echo "$variant"
}
variants=$(for c in $cases; do variant_of "$c"; done | grep -xE 'A|B' | sort -u)

# Build the variants side by side, sharing the cores, before any case runs
count=$(echo "$variants" | wc -w)
build_jobs=$(((jobs + count - 1) / (count > 0 ? count : 1)))
declare -A build_pid
for v in $variants; do
  echo "run_all: building variant $v with $build_jobs jobs"
  BUILD_JOBS=$build_jobs bash tb/top/run.sh --build "$v" >"$out/build_$v.log" 2>&1 &
  build_pid[$v]=$!
done
built=""
for v in $variants; do
  if wait "${build_pid[$v]}"; then
    built="$built $v"
  fi
  cat "$out/build_$v.log"
done

# Run the cases of every variant that built. The cases of a failed build are not started, because
# each of their runs would rebuild the same folder at once.
runnable=$(for c in $cases; do
  case " $built " in *" $(variant_of "$c") "*) echo "$c" ;; esac
done)
echo "run_all: $(echo "$runnable" | grep -c .) cases to run, builds done after $((SECONDS - start)) s"

# Run the cases at nice 10. In CI they share the cores with long single-threaded stages (synthesis,
# the planted-fault benches), which then finish first. On an idle machine the cases lose nothing.
if [ -n "$runnable" ]; then
  echo "$runnable" | xargs -P "$jobs" -I{} nice -n 10 bash -c 'bash tb/top/run.sh {} > "'"$out"'/$(basename {}).log" 2>&1; grep -E "^case " "'"$out"'/$(basename {}).log" | tail -1'
fi

# Count the cases
passed=0
failed=0
for c in $cases; do
  log=$out/$(basename "$c").log
  if grep -qE '^case .*: PASS' "$log" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    if [ -f "$log" ]; then
      echo "run_all: $(basename "$c") failed, log in $log"
    else
      echo "run_all: $(basename "$c") failed, variant $(variant_of "$c") was not built"
    fi
  fi
done
echo "run_all: set $set_name took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
