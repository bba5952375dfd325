#!/usr/bin/env bash
# Top-level testbench runner
set -u
cd "$(dirname "$0")/../.."

simulator=verilator
if [ "${1:-}" = "--icarus" ]; then
  simulator=icarus
  shift
fi
build_only=no
if [ "${1:-}" = "--build" ]; then
  build_only=yes
  shift
fi

# Collect the sources: the RTL list, the primitive models, the SDRAM model and
# the testbench
if [ ! -f rtl/files.f ]; then
  echo "run: rtl/files.f is missing"
  echo "0 passed, 1 failed"
  exit 1
fi
rtl_files=$(grep -v '^#' rtl/files.f | grep -v '^ *$')
model_files=$(find sim/ecp5 -name '*.v' | sort)
tb_files="tb/models/sdram_model.sv tb/top/tb_top_pkg.sv tb/top/fe_board.sv tb/top/out_rx.sv tb/top/rgmii_phy.sv
  tb/top/host_driver.sv tb/top/tb_top.sv"
sources="$rtl_files $model_files $tb_files"

if [ -z "$model_files" ]; then
  echo "run: no primitive models in sim/ecp5"
  echo "0 passed, 1 failed"
  exit 1
fi
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "run: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build one variant unless the cached build matches its sources
build() {
  local variant=$1
  local number=0
  [ "$variant" = "B" ] && number=1
  local dir=${TB_BUILD:-build/tb_top}/$simulator-$variant
  local stamp
  mkdir -p "$dir"

  # Give the RTL the timescale of the primitive models. The models and the FE
  # clocks compute their delays, and a DELAYF tap of 0 is a real zero delay.
  # The lint waivers of the models are in verilator.vlt.
  # Split the generated functions. Whole, the scheduling function of variant B
  # takes about 500 s to compile at -O2, split about 70 s, and the cases run
  # about 1 % slower.
  local options="--binary --timing --top-module tb_top --timescale 1ns/1ps --sched-zero-delay
    --output-split-cfuncs 2000 -GVARIANT=$number -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O0"
  [ "$simulator" = "icarus" ] && options="-g2012 -s tb_top -P tb_top.VARIANT=$number"

  # Reuse the build only if its sources and options are unchanged
  stamp=$( (echo "$simulator $variant $options $sources"; cat $sources) | sha256sum | cut -d' ' -f1)
  if [ -f "$dir/stamp" ] && [ "$(cat "$dir/stamp")" = "$stamp" ]; then
    echo "build: $simulator variant $variant is up to date"
    return 0
  fi
  rm -f "$dir/stamp"
  echo "build: $simulator variant $variant, log in $dir/build.log"
  local start=$SECONDS
  if [ "$simulator" = "verilator" ]; then
    # Clear MAKEFLAGS, because the job server of a calling make would hold the compile to one job
    # while the stages keep every token.
    MAKEFLAGS= verilator $options -j "${BUILD_JOBS:-$(nproc)}" tb/top/verilator.vlt \
      -Mdir "$dir/obj" -o Vtb_top $sources >"$dir/build.log" 2>&1
  else
    iverilog $options -o "$dir/tb_top.vvp" $sources >"$dir/build.log" 2>&1
  fi
  local status=$?
  if [ $status -ne 0 ]; then
    grep -E '%Error|%Warning|error|Error' "$dir/build.log" | head -40
    echo "build: $simulator variant $variant failed"
    return 1
  fi
  echo "$stamp" >"$dir/stamp"
  echo "build: $simulator variant $variant done in $((SECONDS - start)) s"
}

# Build the named variants and stop
if [ "$build_only" = "yes" ]; then
  if [ $# -eq 0 ]; then
    echo "run: --build needs a variant, A or B"
    exit 1
  fi
  status=0
  for variant in "$@"; do
    if [ "$variant" != "A" ] && [ "$variant" != "B" ]; then
      echo "build: variant '$variant' is neither A nor B"
      status=1
    elif ! build "$variant"; then
      status=1
    fi
  done
  exit $status
fi

# Run the named case folders, or every case
if [ $# -gt 0 ]; then
  cases="$*"
else
  cases=$(find tests/cases/top -mindepth 1 -maxdepth 1 -type d 2>/dev/null | sort)
fi
if [ -z "$cases" ]; then
  echo "run: no cases under tests/cases/top"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
declare -A built
for case in $cases; do
  case=${case%/}
  name=$(basename "$case")
  # Take the variant from the case folder, else from VARIANT, else A
  variant=${VARIANT:-A}
  if [ -f "$case/variant" ]; then
    variant=$(tr -d ' \n' <"$case/variant")
  fi
  if [ "$variant" != "A" ] && [ "$variant" != "B" ]; then
    echo "case $name: FAIL, variant '$variant' is neither A nor B"
    failed=$((failed + 1))
    continue
  fi
  # Try each build once per run
  if [ "${built[$variant]:-}" = "" ]; then
    if build "$variant"; then
      built[$variant]=ok
    else
      built[$variant]=failed
    fi
  fi
  if [ "${built[$variant]}" != "ok" ]; then
    echo "case $name: FAIL, build of variant $variant failed"
    failed=$((failed + 1))
    continue
  fi

  # Derive the seed from the case name, so the lane skews stay fixed per case
  seed=$(printf '%s' "$name" | cksum | cut -d' ' -f1)
  dir=${TB_BUILD:-build/tb_top}/$simulator-$variant
  log=$dir/$name.log
  echo "case $name: variant $variant, seed $seed, log in $log"
  start=$SECONDS
  if [ "$simulator" = "verilator" ]; then
    "$dir/obj/Vtb_top" +case="$case" +seed="$seed" 2>&1 | tee "$log"
  else
    vvp -n "$dir/tb_top.vvp" +case="$case" +seed="$seed" 2>&1 | tee "$log"
  fi
  status=${PIPESTATUS[0]}
  seconds=$((SECONDS - start))
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  checks_failed=$(echo "$summary" | sed -n 's/^[0-9]* passed, \([0-9]*\) failed$/\1/p')
  checks_passed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed, [0-9]* failed$/\1/p')
  if [ $status -eq 0 ] && [ -n "$summary" ] && [ "$checks_failed" = "0" ] && [ "${checks_passed:-0}" -gt 0 ]; then
    echo "case $name: PASS, $summary, $seconds s"
    passed=$((passed + 1))
  else
    echo "case $name: FAIL, ${summary:-no summary line}, exit status $status, $seconds s"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
