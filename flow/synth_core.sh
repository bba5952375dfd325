#!/usr/bin/env bash
# Synthesis of the variant core alone
set -euo pipefail
variant=${1:?variant A or B}
out=${2:?output folder}
shift 2
files="$*"
[ -n "$files" ] || { echo "synth_core: no core sources given" >&2; exit 2; }
case "$variant" in
  A) variant_value=0 ;;
  B) variant_value=1 ;;
  *) echo "synth_core: unknown variant $variant" >&2; exit 2 ;;
esac
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# Map the four window builders apart, then flatten
yosys -q -l "$out/yosys.log" -p "
  read_slang --best-effort-hierarchy -DSYNTHESIS --top core_top -G VARIANT=$variant_value -v $cells $files
  hierarchy -top core_top
  setattr -mod -set keep_hierarchy 1 window_builder\$*
  tee -o $out/modules.txt ls
  # Map without wide-function muxes: their clusters keep the static placer above its overlap target
  synth_ecp5 -nowidelut -top core_top
  tee -o $out/hierarchy_stat.txt stat
  setattr -mod -unset keep_hierarchy
  flatten -noscopeinfo
  delete t:\$scopeinfo
  opt_clean
  tee -o $out/utilization.txt stat
  write_json $out/core_top.json
"
echo "synth_core: variant $variant written to $out/core_top.json"
