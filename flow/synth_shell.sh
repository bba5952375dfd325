#!/usr/bin/env bash
# Synthesis of the shell with the variant core as a black box
set -euo pipefail
out=${1:?output folder}
stub=${2:?black box of core_top, from flow/core_stub.py}
shift 2
files="$*"
[ -n "$files" ] || { echo "synth_shell: no shell sources given" >&2; exit 2; }
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
unset_parameters=$(sed -n 's/^\/\/ parameters://p' "$stub" | sed 's/\([A-Za-z_0-9]\+\)/-unset \1/g')
[ -n "$unset_parameters" ] || { echo "synth_shell: $stub lists no parameters" >&2; exit 2; }

# Map each board's receiver and calibration unit, the packet builder, the output lanes and the host
# as modules of their own, then flatten
# Kept apart, no logic is shared between boards, and every cell name starts with its instance path,
# which the region table matches. The shell is always elaborated with VARIANT 0 and the parameters
# of the core instance are dropped, so the netlist is the same for both variants.
yosys -q -l "$out/yosys.log" -p "
  read_slang --best-effort-hierarchy --empty-blackboxes -DSYNTHESIS --top rpc_link_top -G VARIANT=0 \
    -v $cells $stub $files
  hierarchy -top rpc_link_top
  setparam $unset_parameters t:core_top
  setattr -mod -set keep_hierarchy 1 board_rx\$* cal_unit\$* *\$rpc_link_top.u_pkt *\$rpc_link_top.u_lanes \
    *\$rpc_link_top.u_host
  tee -o $out/modules.txt ls
  # Map without wide-function muxes, as the cores: with them the shell missed clk_out and clk_gear
  synth_ecp5 -nowidelut -top rpc_link_top
  tee -o $out/hierarchy_stat.txt stat
  setattr -mod -unset keep_hierarchy
  flatten -noscopeinfo
  delete t:\$scopeinfo
  opt_clean
  delete =core_top
  tee -o $out/utilization.txt stat
  write_json $out/shell.json
"
grep -q '"core_top"' "$out/shell.json" || { echo "synth_shell: no core_top black box in $out/shell.json" >&2; exit 1; }
echo "synth_shell: shell written to $out/shell.json, sha256 $(sha256sum "$out/shell.json" | cut -c1-16)"
