#!/usr/bin/env bash
# Line coverage of the RTL over the unit benches and the release set
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: scripts/coverage.sh <out folder>"
  exit 2
fi
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
jobs=${JOBS:-5}
start=$SECONDS

# Check the tools
for tool in verilator verilator_coverage python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "coverage: $tool is not on PATH"
    exit 1
  fi
done

# Copy the tree, so that the coverage builds stay out of build/
tree=$out/tree
rm -rf "$tree" "$out/data" "$out/logs" "$out/bin"
mkdir -p "$tree" "$out/data" "$out/logs" "$out/bin"
inside=${out#"$root"/}
[ "$inside" = "$out" ] && inside=build
tar -C "$root" --exclude=./build --exclude=./.git --exclude="./$inside" -cf - . | tar -C "$tree" -xf - || {
  echo "coverage: the copy of the tree failed"
  exit 1
}
echo "coverage: tree copied to $tree"

# Put the coverage wrapper in front of verilator
export COVERAGE_VERILATOR
COVERAGE_VERILATOR=$(command -v verilator)
export COVERAGE_DATA=$out/data
export COVERAGE_BUILD_JOBS=2
printf '#!/usr/bin/env bash\nexec bash "%s" "$@"\n' "$root/scripts/coverage_verilator.sh" >"$out/bin/verilator"
chmod +x "$out/bin/verilator"
export PATH=$out/bin:$PATH

# Run the unit benches one after another on one core, beside the top-level cases
benches="rx:bash tb/unit/rx/run.sh verilator
cal:bash tb/unit/cal/run.sh
core:bash tb/unit/core/run.sh
host:bash tb/unit/host/run.sh
spy:bash tb/unit/spy/run.sh unit"
: >"$out/logs/units.log"
(
  cd "$tree" || exit 1
  export COVERAGE_BUILD_JOBS=1
  while IFS=: read -r name command; do
    bench_start=$SECONDS
    echo "coverage: unit bench $name started" | tee -a "$out/logs/units.log"
    if $command >"$out/logs/unit_$name.log" 2>&1; then
      echo "coverage: unit bench $name passed in $((SECONDS - bench_start)) s" | tee -a "$out/logs/units.log"
    else
      echo "coverage: unit bench $name FAILED in $((SECONDS - bench_start)) s, log $out/logs/unit_$name.log" |
        tee -a "$out/logs/units.log"
    fi
  done <<<"$benches"
) &
units_pid=$!

# Run the release set with the other cores
echo "coverage: release set with $((jobs - 1)) jobs, unit benches beside it, logs in $out/logs"
(cd "$tree" && JOBS=$((jobs - 1)) TB_BUILD=$tree/build/tb_top bash tb/top/run_all.sh release) 2>&1 |
  tee "$out/logs/top_release.log" | grep --line-buffered -E '^(case |run_all: )'
top_status=${PIPESTATUS[0]}
wait $units_pid

# Judge the runs
failed=0
[ $top_status -eq 0 ] || { echo "coverage: the release set did not pass"; failed=1; }
if grep -q FAILED "$out/logs/units.log" || [ "$(grep -c ' passed in ' "$out/logs/units.log")" -ne 5 ]; then
  echo "coverage: a unit bench did not pass"
  failed=1
fi

# Keep the coverage files that the runs wrote
empty=$(find "$out/data" -name '*.dat' -empty | wc -l)
find "$out/data" -name '*.dat' -empty -delete
files=$(find "$out/data" -name '*.dat' | sort)
count=$(echo "$files" | grep -c .)
echo "coverage: $count coverage files, $empty runs wrote none"
if [ "$count" -eq 0 ]; then
  echo "coverage: no coverage file was written"
  exit 1
fi
for bench in rx-unit-verilator_ unit-cal-obj unit-core-obj_A unit-core-obj_B host-unit-obj spy-unit-obj \
    tb_top-verilator-A-obj tb_top-verilator-B-obj; do
  if ! echo "$files" | grep -q "/$bench"; then
    echo "coverage: no coverage file from $bench"
    failed=1
  fi
done

# Merge and annotate
if ! verilator_coverage --write "$out/merged.dat" $files >"$out/logs/merge.log" 2>&1; then
  cat "$out/logs/merge.log"
  echo "coverage: the merge failed"
  exit 1
fi
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" >"$out/logs/annotate.log" 2>&1 ||
  echo "coverage: the annotation failed, see $out/logs/annotate.log"

# Count the lines of rtl/
python3 "$root/scripts/coverage_report.py" "$out/merged.dat" --root "$tree" --out "$out/coverage.md" \
  --uncovered "$out/uncovered.txt"
report_status=$?
echo "coverage: report $out/coverage.md, uncovered lines $out/uncovered.txt, $((SECONDS - start)) s"
[ $report_status -eq 0 ] && [ $failed -eq 0 ]
