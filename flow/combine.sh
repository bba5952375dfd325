#!/usr/bin/env bash
# Shell and variant core joined into one flat netlist
set -euo pipefail
shell=${1:?shell netlist}
core=${2:?core netlist}
out=${3:?output netlist}
mkdir -p "$(dirname "$out")"

# Flatten the core into the shell
# Both netlists carry the device cell library, so the core's copy is dropped before the shell is read.
# The shell cells are not renamed by the flatten, so their names match the shell netlist.
yosys -q -l "${out%.json}.log" -p "
  read_json $core
  delete =A:blackbox
  read_json $shell
  hierarchy -top rpc_link_top
  flatten -noscopeinfo
  tee -o ${out%.json}_utilization.txt stat
  write_json $out
"
echo "combine: $out from $shell and $core"
