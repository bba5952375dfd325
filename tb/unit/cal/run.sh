#!/usr/bin/env bash
# Calibration unit testbench
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
# Take CAL_BUILD as given when absolute, else below the tree
build=${CAL_BUILD:-build/unit/cal}
case $build in
  /*) ;;
  *) build="$root/$build" ;;
esac
mkdir -p "$build"
cd "$root"

# Generate the code-density stream and the expected tables
if [ ! -f "$build/data/table.hex" ] || [ tb/unit/cal/gen_build.py -nt "$build/data/table.hex" ]; then
  echo "run.sh: generating the build stream"
  python3 tb/unit/cal/gen_build.py --out "$build/data" || { echo "0 passed, 1 failed"; exit 1; }
fi

# Build the simulation, from another RTL copy when CAL_RTL is set
rtl=${CAL_RTL:-$root/rtl/cal}
obj="$build/obj${CAL_RTL:+_$(basename "$rtl")}"
echo "run.sh: building $rtl with Verilator"
if ! verilator --binary --timing -j 0 -I"$root/tb/unit/common" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
    --top-module tb_cal_unit -Mdir "$obj" -o tb_cal_unit \
    "$rtl/cal_hist.sv" "$rtl/cal_table.sv" "$rtl/cal_unit.sv" tb/unit/cal/tb_cal_unit.sv \
    > "$obj.log" 2>&1; then
  tail -40 "$obj.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run it and take the testbench's own summary
echo "run.sh: running"
timeout 900 "$obj/tb_cal_unit" +data="$build/data" "$@" | tee "$obj.sim.log"
status=${PIPESTATUS[0]}
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$obj.sim.log" | tail -1)
if [ -z "$summary" ]; then
  echo "run.sh: simulation ended without a summary (exit status $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
failed=${summary#*passed, }
failed=${failed% failed}
echo "$summary"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
