#!/usr/bin/env bash
# Crossing clock supervisor testbench
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
# Take SUPERVISOR_BUILD as given when absolute, else below the tree
build=${SUPERVISOR_BUILD:-build/supervisor/unit}
case $build in
  /*) ;;
  *) build="$root/$build" ;;
esac
mkdir -p "$build"
cd "$root"

sources="rtl/common/sync_bit.sv rtl/top/clock_supervisor.sv rtl/top/board_ctrl.sv tb/unit/supervisor/tb_supervisor.sv"
for file in $sources; do
  [ -f "$file" ] || { echo "run.sh: $file is missing"; echo "0 passed, 1 failed"; exit 1; }
done

# Build
echo "run.sh: building the supervisor testbench with Verilator"
if ! verilator --binary --timing -j 2 -I"$root/tb/unit/common" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
    --timescale 1ns/1ps --top-module tb_supervisor -Mdir "$build/obj" -o tb_supervisor \
    $sources > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "FAIL supervisor: Verilator build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run and take the testbench's own summary
echo "run.sh: running, log in $build/sim.log"
timeout 300 "$build/obj/tb_supervisor" | tee "$build/sim.log"
status=${PIPESTATUS[0]}
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
if [ -z "$summary" ]; then
  echo "run.sh: simulation ended without a summary (exit status $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
failed=${summary#*passed, }
failed=${failed% failed}
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
