#!/usr/bin/env bash
# Smoke test of the synthesized netlist in the top-level testbench
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: scripts/netlist_smoke.sh <A|B> <out folder>"
  exit 2
fi
variant=$1
case "$variant" in
  A) number=0; cases="tests/cases/top/smoke_idle tests/cases/top/span_three_a" ;;
  B) number=1; cases="tests/cases/netlist/smoke_idle_b tests/cases/top/span_three_b" ;;
  *) echo "netlist: unknown variant '$variant', give A or B"; exit 2 ;;
esac
mkdir -p "$2" || exit 1
out=$(cd "$2" && pwd)
cd "$root" || exit 1
start=$SECONDS

# Stop on the first failed step
fail() {
  echo "netlist: FAIL, $*"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tools and the inputs
for tool in yosys yosys-config python3 verilator iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
cells=$(yosys-config --datdir)/ecp5
for file in rtl/files.f "$cells/cells_sim.v" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tb/netlist/dp16kd.v \
    tb/netlist/tbuf.v tb/netlist/probe_shim.py tb/netlist/ram_check.sv tb/top/verilator.vlt; do
  [ -f "$file" ] || fail "$file is missing"
done
for case in $cases; do
  [ -f "$case/stimulus.txt" ] || fail "case $case is missing"
  [ "$(tr -d ' \n' <"$case/variant")" = "$variant" ] || fail "case $case is not of variant $variant"
done
rtl=$(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$')
shell_rtl=$(echo "$rtl" | grep -v '^rtl/core/')
core_rtl=$(echo "$rtl" | grep -E '^rtl/(common|core)/')
export TMPDIR=${TMPDIR:-/tmp}

# Synthesize the shell and the core side by side, as the flow does
echo "netlist: synthesizing the shell and core $variant into $out, logs there"
mkdir -p "$out/shell"
python3 flow/core_stub.py rtl/core/core_top.sv "$out/shell/core_stub.sv" >"$out/core_stub.log" 2>&1 ||
  fail "flow/core_stub.py failed, see $out/core_stub.log"
bash flow/synth_shell.sh "$out/shell" "$out/shell/core_stub.sv" $shell_rtl >"$out/synth_shell.log" 2>&1 &
shell_pid=$!
bash flow/synth_core.sh "$variant" "$out/core" $core_rtl >"$out/synth_core.log" 2>&1
core_status=$?
wait $shell_pid || fail "shell synthesis failed, see $out/synth_shell.log"
[ $core_status -eq 0 ] || fail "core synthesis failed, see $out/synth_core.log"
bash flow/combine.sh "$out/shell/shell.json" "$out/core/core_top.json" "$out/rpc_link_top.json" >"$out/combine.log" 2>&1 ||
  fail "combine failed, see $out/combine.log"
echo "netlist: synthesis done after $((SECONDS - start)) s"

# Write the joined netlist as Verilog, under a name of its own
yosys -q -l "$out/write.log" -p "read_json $out/rpc_link_top.json; rename rpc_link_top rpc_link_netlist;
  write_verilog -noattr $out/rpc_link_netlist.v" || fail "writing the Verilog netlist failed, see $out/write.log"

# Wrap the netlist with the nets the testbench probes, after checking that every cell has a model
models=$(find sim/ecp5 -name '*.v' | sort)
python3 tb/netlist/probe_shim.py --netlist "$out/rpc_link_top.json" --variant "$variant" --out "$out/rpc_link_top.sv" \
  --models "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tb/netlist/dp16kd.v tb/netlist/tbuf.v $models ||
  fail "the netlist cannot be wrapped"

# Drop the DP16KD black box from the yosys cell models
# The second include of cells_ff.vh and cells_io.vh goes too, because common_sim.vh includes them already
# and Icarus refuses a module defined twice.
awk '/^\(\* blackbox \*\)$/ { held = $0; next }
     held != "" { if ($0 ~ /^module DP16KD\(/) skip = 1; else print held; held = "" }
     skip { if ($0 ~ /^endmodule/) skip = 0; next }
     !/`include "cells_(ff|io)\.vh"/ { print }' "$cells/cells_sim.v" >"$out/cells.v"
grep -q '`include "common_sim.vh"' "$out/cells.v" && ! grep -q 'module DP16KD' "$out/cells.v" ||
  fail "$cells/cells_sim.v no longer has the expected layout"

# Check the block RAM model against the way yosys maps each width
echo "netlist: checking the DP16KD model"
mkdir -p "$out/ram_check"
yosys -q -l "$out/ram_check/yosys.log" -p "read_slang --unroll-limit 20000 --top ram_check_memories tb/netlist/ram_check.sv
  synth_ecp5 -nowidelut -top ram_check_memories; rename ram_check_memories ram_check_netlist
  write_verilog -noattr $out/ram_check/netlist.v" || fail "synthesis of the RAM check failed"
iverilog -g2012 -I"$cells" -s ram_check -o "$out/ram_check/ram_check.vvp" "$out/cells.v" tb/netlist/dp16kd.v \
  "$out/ram_check/netlist.v" tb/netlist/ram_check.sv >"$out/ram_check/build.log" 2>&1 ||
  fail "the RAM check does not build, see $out/ram_check/build.log"
vvp -n "$out/ram_check/ram_check.vvp" >"$out/ram_check/run.log" 2>&1
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/ram_check/run.log" | tail -1)
[ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ] ||
  fail "the DP16KD model differs from the mapped memories: ${summary:-no summary}, see $out/ram_check/run.log"
echo "netlist: DP16KD model matches every width, $summary"

# Build the testbench around the netlist
testbench="tb/models/sdram_model.sv tb/top/tb_top_pkg.sv tb/top/fe_board.sv tb/top/out_rx.sv tb/top/rgmii_phy.sv
  tb/top/host_driver.sv tb/top/tb_top.sv"
build_start=$SECONDS
echo "netlist: building the testbench with Verilator, log $out/build.log"
MAKEFLAGS= verilator --binary --timing --top-module tb_top --timescale 1ns/1ps --sched-zero-delay \
  --output-split-cfuncs 2000 -GVARIANT=$number -DNETLIST -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O0 \
  -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I"$cells" tb/top/verilator.vlt \
  -Mdir "$out/obj" -o Vtb_top "$out/cells.v" tb/netlist/dp16kd.v tb/netlist/tbuf.v $models \
  "$out/rpc_link_netlist.v" "$out/rpc_link_top.sv" $testbench >"$out/build.log" 2>&1 ||
  fail "the testbench does not build, see $out/build.log"
echo "netlist: testbench built in $((SECONDS - build_start)) s"

# Run each case with the seed that tb/top/run.sh gives it
passed=0
failed=0
for case in $cases; do
  name=$(basename "$case")
  seed=$(printf '%s' "$name" | cksum | cut -d' ' -f1)
  log=$out/$name.log
  echo "netlist: case $name, variant $variant, seed $seed, log $log"
  case_start=$SECONDS
  timeout "${CASE_TIMEOUT:-10800}" "$out/obj/Vtb_top" +case="$case" +seed="$seed" >"$log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  checks_failed=$(echo "$summary" | sed -n 's/^[0-9]* passed, \([0-9]*\) failed$/\1/p')
  checks_passed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed, [0-9]* failed$/\1/p')
  if [ $status -eq 0 ] && [ "$checks_failed" = "0" ] && [ "${checks_passed:-0}" -gt 0 ]; then
    echo "netlist: case $name PASS, $summary, $((SECONDS - case_start)) s"
    passed=$((passed + 1))
  else
    grep -m 10 -E 'FAIL|ERROR|Error' "$log"
    echo "netlist: case $name FAIL, ${summary:-no summary line}, exit status $status, $((SECONDS - case_start)) s"
    failed=$((failed + 1))
  fi
done

echo "netlist: variant $variant took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
