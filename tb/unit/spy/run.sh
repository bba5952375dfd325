#!/usr/bin/env bash
# Spy capture testbench with the SDRAM model
# Usage: tb/unit/spy/run.sh [unit|full]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
mode=${1:-unit}
build="$root/build/spy/$mode"
mkdir -p "$build"
cd "$root"

case "$mode" in
  unit) parameters="-GFULL=0 -GSTORE_BITS=20"; limit=900 ;;
  full) parameters="-GFULL=1 -GSTORE_BITS=25"; limit=14400 ;;
  *) echo "run.sh: unknown mode $mode (unit or full)"; echo "0 passed, 1 failed"; exit 1 ;;
esac

# Take the spy RTL from another copy when SPY_RTL is set
rtl=${SPY_RTL:-rtl/host}
[ -n "${SPY_RTL:-}" ] && build="$build/$(basename "$rtl")" && mkdir -p "$build"
sources="sim/ecp5/oddrx1f.v rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/dcfifo.sv
  $rtl/sdram_ctrl.sv $rtl/spy_writer.sv $rtl/spy_control.sv $rtl/spy_read_port.sv
  $rtl/spy_capture.sv tb/models/sdram_model.sv tb/unit/spy/tb_spy.sv"
for file in $sources; do
  [ -f "$file" ] || { echo "run.sh: $file is missing"; echo "0 passed, 1 failed"; exit 1; }
done

# Build
echo "run.sh: building the $mode bench with Verilator"
if ! verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
    -Wno-MULTIDRIVEN -Wno-LATCH $parameters --top-module tb_spy -Mdir "$build/obj" -o tb_spy \
    $sources > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "0 passed, 1 failed"
  exit 1
fi

# Run and take the bench's own summary
echo "run.sh: running, log in $build/sim.log"
start=$(date +%s)
timeout "$limit" "$build/obj/tb_spy" | tee "$build/sim.log"
status=${PIPESTATUS[0]}
echo "run.sh: $mode run took $(( $(date +%s) - start )) s"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
if [ -z "$summary" ]; then
  echo "run.sh: simulation ended without a summary (exit status $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
failed=${summary#*passed, }
failed=${failed% failed}
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
