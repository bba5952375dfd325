#!/bin/sh
# Build and run the lane receiver unit testbenches with Verilator and Icarus.
# Usage: tb/unit/rx/run.sh [verilator|icarus|all] [ecp5_models|dec8b10b|dcfifo|board_rx|all]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# Take RX_BUILD as given when absolute, else below the tree
out=${RX_BUILD:-build/rx/unit}
case $out in
    /*) ;;
    *) out="$root/$out" ;;
esac
which="${1:-all}"
bench="${2:-all}"
mkdir -p "$out"
cd "$root" || exit 1

models="sim/ecp5/ehxplll.v sim/ecp5/eclksyncb.v sim/ecp5/clkdivf.v sim/ecp5/delayf.v sim/ecp5/iddrx2f.v sim/ecp5/dcca.v"
common="rtl/common/sync_bit.sv rtl/common/sync_pulse.sv rtl/common/reset_sync.sv rtl/common/dcfifo.sv"
rx="rtl/rx/dec8b10b.sv rtl/rx/lane_rx.sv rtl/rx/board_rx.sv"
pkg="tb/unit/rx/tb_8b10b_pkg.sv"

model_files="sim/ecp5/ehxplll.v sim/ecp5/eclksyncb.v sim/ecp5/clkdivf.v sim/ecp5/dcsc.v sim/ecp5/delayf.v sim/ecp5/iddrx2f.v sim/ecp5/oddrx2f.v tb/unit/rx/tb_ecp5_models.sv"
dec_files="$pkg rtl/rx/dec8b10b.sv tb/unit/rx/tb_dec8b10b.sv"
fifo_files="rtl/common/sync_bit.sv rtl/common/dcfifo.sv tb/unit/rx/tb_dcfifo.sv"
board_files="$pkg $models $common $rx tb/unit/rx/tb_lane_agent.sv tb/unit/rx/tb_board_rx.sv"
lock_files="$pkg rtl/rx/dec8b10b.sv rtl/rx/lane_rx.sv tb/unit/rx/tb_lane_lock.sv"

status=0
summary=""

# Judge one run: the simulator must exit with 0 and the log must hold a
# "N passed, 0 failed" line with N above zero
judge() {
    name=$1
    log=$2
    rc=$(cat "$3" 2>/dev/null || echo missing)
    if [ "$rc" != 0 ]; then
        echo "FAIL $name: simulator exit status $rc"
        summary="$summary
FAIL $name (exit status $rc)"
        status=1
        return
    fi
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$line" ]; then
        echo "FAIL $name: no result line in $log"
        summary="$summary
FAIL $name (no result line)"
        status=1
        return
    fi
    pass=$(echo "$line" | cut -d' ' -f1)
    fail=$(echo "$line" | cut -d' ' -f3)
    if [ "$fail" -ne 0 ] || [ "$pass" -eq 0 ]; then
        summary="$summary
FAIL $name: $line"
        status=1
    else
        summary="$summary
PASS $name: $line"
    fi
}

run_verilator() {
    name=$1
    top=$2
    shift 2
    [ "$bench" = all ] || [ "$bench" = "$name" ] || return 0
    echo "== verilator $name: build"
    # -fno-life: with it on, Verilator 5.046 folds a variable that a loop with
    # a delay updates back to its value before the loop, which hides errors
    if ! verilator --binary --timing -j 0 -O2 -fno-life --timescale 1ns/1ps -Wno-fatal -Wno-lint \
            -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
            --top-module "$top" -Mdir "$out/verilator_$name" -o "$top" "$@" \
            > "$out/verilator_$name.build.log" 2>&1; then
        echo "FAIL $name: Verilator build failed, see $out/verilator_$name.build.log"
        summary="$summary
FAIL verilator $name (build)"
        status=1
        return
    fi
    echo "== verilator $name: run"
    { "$out/verilator_$name/$top"; echo $? > "$out/verilator_$name.rc"; } 2>&1 \
        | tee "$out/verilator_$name.log"
    judge "verilator $name" "$out/verilator_$name.log" "$out/verilator_$name.rc"
}

run_icarus() {
    name=$1
    top=$2
    shift 2
    [ "$bench" = all ] || [ "$bench" = "$name" ] || return 0
    echo "== icarus $name: build"
    if ! iverilog -g2012 -o "$out/icarus_$name.vvp" -s "$top" "$@" \
            > "$out/icarus_$name.build.log" 2>&1; then
        echo "FAIL $name: Icarus build failed, see $out/icarus_$name.build.log"
        summary="$summary
FAIL icarus $name (build)"
        status=1
        return
    fi
    echo "== icarus $name: run"
    { vvp -n "$out/icarus_$name.vvp"; echo $? > "$out/icarus_$name.rc"; } 2>&1 \
        | tee "$out/icarus_$name.log"
    judge "icarus $name" "$out/icarus_$name.log" "$out/icarus_$name.rc"
}

if [ "$which" = verilator ] || [ "$which" = all ]; then
    for tool in verilator; do
        command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
    done
    run_verilator ecp5_models tb_ecp5_models $model_files
    run_verilator dec8b10b tb_dec8b10b $dec_files
    run_verilator dcfifo tb_dcfifo $fifo_files
    run_verilator board_rx tb_board_rx $board_files
    run_verilator lane_lock tb_lane_lock $lock_files
fi

if [ "$which" = icarus ] || [ "$which" = all ]; then
    for tool in iverilog vvp; do
        command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
    done
    run_icarus ecp5_models tb_ecp5_models $model_files
    run_icarus dec8b10b tb_dec8b10b $dec_files
    run_icarus dcfifo tb_dcfifo $fifo_files
    run_icarus board_rx tb_board_rx $board_files
fi

echo "== summary$summary"
exit $status
